#!/usr/bin/env python3
# ===========================================================================
# retarget.py
# Fault patches of the hold change, for both blocks
# ===========================================================================
"""Write the fault patches of the two hold configurations.

The hold configurations read the RTL of the patched copies, so a fault there must patch
build/hold/rtl/ (48 queues) or build_q64/hold/rtl/ (64 queues). Each patch of tests/faults is applied
to rtl/ with eco/hold/rtl.patch and written again against build/hold/rtl/ into tests/faults/hold/.
Every patch of tests/faults/hold/ is then written against build_q64/hold/rtl/ into
tests/faults/hold_q64/. Run from the project's root.
"""
import difflib
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

ORIGINALS = pathlib.Path("tests/faults")
HOLD_48 = pathlib.Path("tests/faults/hold")
HOLD_64 = pathlib.Path("tests/faults/hold_q64")
COPY_48 = "build/hold"
COPY_64 = "build_q64/hold"


def patch(folder, patch_file):
    result = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", str(folder), "-i",
                             str(patch_file.resolve())], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"retarget: {patch_file} does not apply: {result.stdout}{result.stderr}")


def patched_files(patch_file):
    return re.findall(r"^\+\+\+ b/(\S+)", patch_file.read_text(), flags=re.MULTILINE)


def header(patch_file):
    lines = []
    for line in patch_file.read_text().splitlines():
        if line.startswith("--- "):
            break
        lines.append(line)
    while lines and not lines[-1].strip():
        lines.pop()
    return lines


def retarget(original, changed_rtl, target):
    with tempfile.TemporaryDirectory() as scratch:
        faulty = pathlib.Path(scratch) / "faulty"
        shutil.copytree(changed_rtl.parent, faulty)
        patch(faulty, original)
        text = header(original) + [f"Written by tests/faults/hold/retarget.py from {original}.", ""]
        for name in patched_files(original):
            before = (changed_rtl.parent / name).read_text().splitlines(keepends=True)
            after = (faulty / name).read_text().splitlines(keepends=True)
            text.append("".join(difflib.unified_diff(before, after, f"a/{COPY_48}/{name}",
                                                     f"b/{COPY_48}/{name}")).rstrip("\n"))
        target.write_text("\n".join(text) + "\n")


def main():
    HOLD_48.mkdir(exist_ok=True)
    HOLD_64.mkdir(exist_ok=True)

    # RTL of the change
    with tempfile.TemporaryDirectory() as scratch:
        changed = pathlib.Path(scratch) / "copy"
        changed.mkdir()
        shutil.copytree("rtl", changed / "rtl")
        patch(changed, pathlib.Path("eco/hold/rtl.patch"))
        for original in sorted(ORIGINALS.glob("*.patch")):
            retarget(original, changed / "rtl", HOLD_48 / original.name)

    # Same faults at 64 queues
    for source in sorted(HOLD_48.glob("*.patch")):
        text = source.read_text().replace(f" a/{COPY_48}/", f" a/{COPY_64}/").replace(f" b/{COPY_48}/",
                                                                                      f" b/{COPY_64}/")
        (HOLD_64 / source.name).write_text(text)
    print(f"retarget: {len(list(HOLD_48.glob('*.patch')))} patches in {HOLD_48} and {HOLD_64}")


if __name__ == "__main__":
    main()
