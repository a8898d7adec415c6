#!/usr/bin/env bash
# ===========================================================================
# setup_kit.sh
# Copies the SRAM views without the withdrawn 512x32
# ===========================================================================
set -euo pipefail

withdrawn=sky130_sram_2kbyte_1rw1r_32x512_8
source_dir=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros
target_dir=${1:-build/kit}/sky130_sram_macros

if [[ ! -d $source_dir ]]; then
    echo "setup_kit: no SRAM views in $source_dir" >&2
    exit 1
fi

# Copy
staging=$(mktemp -d "${target_dir}.XXXXXX" 2>/dev/null || { mkdir -p "$(dirname "$target_dir")"; mktemp -d "${target_dir}.XXXXXX"; })
trap 'rm -rf "$staging"' EXIT
tar -C "$source_dir" --exclude="*${withdrawn}*" -cf - . | tar -C "$staging" -xf -

# Verify
left=$(find "$staging" -name "*${withdrawn}*" | wc -l)
named=$(grep -rl --binary-files=text "$withdrawn" "$staging"/lef "$staging"/lib "$staging"/gds "$staging"/verilog "$staging"/spice || true)
if (( left > 0 )) || [[ -n $named ]]; then
    echo "setup_kit: the 512x32 is still in the copy: $named" >&2
    exit 1
fi
expected=$(find "$source_dir" -type f ! -name "*${withdrawn}*" | wc -l)
copied=$(find "$staging" -type f | wc -l)
if (( expected != copied )); then
    echo "setup_kit: copied $copied files of $expected" >&2
    exit 1
fi

rm -rf "$target_dir"
mv "$staging" "$target_dir"
trap - EXIT
echo "setup_kit: $copied files in $target_dir, $(find "$source_dir" -name "*${withdrawn}*" | wc -l) files of the 512x32 left out"
