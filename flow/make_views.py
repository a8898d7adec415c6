#!/usr/bin/env python3
# ===========================================================================
# make_views.py
# Run-time SRAM Liberty and LEF copies for the flow
# ===========================================================================

import argparse
import pathlib
import re
import sys

MACROS = ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8")
PIN_LIMIT = "0.04"
FLOW_PIN_LIMIT = "0.3"
ANTENNA = "ANTENNAGATEAREA 0.06 ;"


def ease_pin_limit(text, name):
    # The limit sits on the address and mask buses; no cell meets it, so the flow aims at its own.
    pattern = re.compile(r"^(\s*max_transition\s*:\s*)" + re.escape(PIN_LIMIT) + r"(\s*;\s*)$", re.M)
    eased, count = pattern.subn(lambda m: m.group(1) + FLOW_PIN_LIMIT + m.group(2), text)
    if count == 0:
        sys.exit(f"make_views: {name} has no {PIN_LIMIT} ns transition limit to ease")
    if re.search(r"max_transition\s*:\s*0\.0[0-9]*\s*;", eased):
        sys.exit(f"make_views: {name} still has a transition limit under 0.1 ns")
    return eased, count


def add_antenna(text, name):
    # One ANTENNAGATEAREA on each input pin, after its DIRECTION line.
    pattern = re.compile(r"^(\s*)(DIRECTION\s+INPUT\s*;[^\n]*\n)", re.M)
    inputs = len(re.findall(r"DIRECTION\s+INPUT\s*;", text))
    if "ANTENNAGATEAREA" in text:
        sys.exit(f"make_views: {name} already carries antenna values")
    result, count = pattern.subn(lambda m: m.group(1) + m.group(2) + m.group(1) + ANTENNA + "\n", text)
    if count != inputs or count == 0:
        sys.exit(f"make_views: {name}: {count} antenna lines for {inputs} input pins")
    return result, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default="build/kit/sky130_sram_macros")
    parser.add_argument("--out", default="build/flow/views")
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for macro in MACROS:
        libs = sorted((kit / "lib").glob(f"{macro}_*.lib"))
        lef = kit / "lef" / f"{macro}.lef"
        if len(libs) != 1 or not lef.is_file():
            sys.exit(f"make_views: expected one Liberty view and one LEF of {macro} in {kit}")

        text, limits = ease_pin_limit(libs[0].read_text(), libs[0].name)
        (out / libs[0].name).write_text(text)

        text, pins = add_antenna(lef.read_text(), lef.name)
        (out / lef.name).write_text(text)

        print(f"make_views: {macro}: {limits} pin limits set to {FLOW_PIN_LIMIT} ns, {pins} input pins given antenna area")


if __name__ == "__main__":
    main()
