#!/usr/bin/env python3
# ===========================================================================
# check_no_512x32.py
# No withdrawn 512x32 in netlists, views, layouts or kit
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

from utilization import CheckError, flow_settings, lef_files

WITHDRAWN = "sky130_sram_2kbyte_1rw1r_32x512_8"
TEXT_KINDS = {".v": "netlists", ".lef": "LEF", ".def": "DEF"}


def gds_cells(path):
    """Every cell name in a GDS."""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    return [cell.name for cell in layout.each_cell()]


def main():
    parser = argparse.ArgumentParser(description="No file of the flow or the kit copy names the 512x32")
    parser.add_argument("files", nargs="*", type=Path, help="further netlists, LEF, DEF or GDS to check")
    parser.add_argument("--flow", type=Path, default=Path("build/flow"))
    parser.add_argument("--kit", type=Path, default=Path("build/kit"))
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    # -----------------------------------------------------------------------
    # Files to read
    # -----------------------------------------------------------------------
    # Every netlist, LEF, DEF and GDS that the flow has written, the LEF views that it reads, and the
    # files given.
    faults = []
    try:
        settings = flow_settings(args.settings)
        read_views = [Path(path) for path in lef_files(settings)]
        synth_netlist = Path(settings["synth_netlist"])
    except (CheckError, KeyError) as error:
        sys.exit(f"check_no_512x32: cannot read the flow settings: {error}")
    if not args.flow.is_dir():
        sys.exit(f"check_no_512x32: cannot run: no flow folder {args.flow}")

    files = {kind: [] for kind in ("netlists", "LEF", "DEF", "GDS")}
    for path in [*sorted(args.flow.rglob("*")), *read_views, *args.files]:
        kind = "GDS" if path.suffix == ".gds" else TEXT_KINDS.get(path.suffix)
        if kind and path not in files[kind]:
            files[kind].append(path)

    stage = re.compile(r"\d+_[a-z_]+")
    missing = [path for path in [synth_netlist, *read_views, *args.files] if not path.is_file()]
    if missing:
        faults.append(f"missing {', '.join(map(str, missing))}")
    if not any(stage.fullmatch(path.stem) for path in files["netlists"]):
        faults.append(f"no stage netlist in {args.flow}")
    if not any(stage.fullmatch(path.stem) for path in files["DEF"]):
        faults.append(f"no stage DEF in {args.flow}")
    if any(path.stem.endswith("_final") for path in files["DEF"]) and not files["GDS"]:
        faults.append(f"the final stage has a DEF but {args.flow} has no GDS")

    # -----------------------------------------------------------------------
    # Netlists, LEF and DEF
    # -----------------------------------------------------------------------
    name = WITHDRAWN.encode()
    for kind in TEXT_KINDS.values():
        for path in files[kind]:
            if path.is_file() and name in path.read_bytes():
                faults.append(f"{path} names the 512x32")

    # -----------------------------------------------------------------------
    # Layouts
    # -----------------------------------------------------------------------
    for path in files["GDS"]:
        try:
            cells = [cell for cell in gds_cells(path) if WITHDRAWN in cell]
        except (ImportError, RuntimeError, OSError) as error:
            faults.append(f"cannot read the GDS {path}: {error}")
            continue
        if cells:
            faults.append(f"GDS {path} holds cells of the 512x32: {', '.join(cells[:3])}")

    # -----------------------------------------------------------------------
    # Kit copy
    # -----------------------------------------------------------------------
    # Only file names are read here. The Magic views of the bit cells that every SRAM uses keep the 512x32's
    # GDS path in a property, which the flow never reads.
    kit_files = [path for path in args.kit.rglob("*") if path.is_file()] if args.kit.is_dir() else []
    if not kit_files:
        faults.append(f"no kit copy in {args.kit}")
    for path in kit_files:
        if WITHDRAWN in path.name:
            faults.append(f"kit {path} is a file of the 512x32")

    # -----------------------------------------------------------------------
    # Verdict
    # -----------------------------------------------------------------------
    counts = ", ".join(f"{len(paths)} {kind}" for kind, paths in files.items())
    print(f"check_no_512x32: read {counts} and the names of {len(kit_files)} kit files")
    if not files["GDS"]:
        print("check_no_512x32: note: no GDS of the block has been written yet")
    for fault in faults:
        print(f"check_no_512x32: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("check_no_512x32: PASS")


if __name__ == "__main__":
    main()
