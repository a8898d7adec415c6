#!/usr/bin/env python3
# ===========================================================================
# eqcheck_job.py
# eqcheck job for the placed netlist against the RTL
# ===========================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path


def without_scan_outputs(text, top):
    """The netlist with scan_out taken off the port list and kept as an inner wire."""
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"eqcheck_job: no {top} module in the netlist")
    ports = [p.strip() for p in header.group(1).split(",") if p.strip() != "scan_out"]
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output\s+\[9:0\]\s+scan_out\s*;", r"\1wire [9:0] scan_out;", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("eqcheck_job: no scan_out declaration in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="valance_sched")
    parser.add_argument("--stages", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    folder = Path(args.folder).resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    (inputs / "netlist.v").write_text(without_scan_outputs(Path(args.netlist).read_text(), args.top))
    shutil.copytree(args.stages, inputs / "stages", dirs_exist_ok=True)
    libs = []
    for lib in args.libs:
        shutil.copy(lib, inputs / Path(lib).name)
        libs.append(f"'in/{Path(lib).name}'")

    # Two clocks need control_rule off, so glitches and crossings are left to the crossing check.
    job = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{', '.join(libs)}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk', 'ring_clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        "budget_wall_s: 1800",
        f"threads: 8",
        "report_json: 'report.json'",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")
    print(f"eqcheck_job: {folder / 'job.yaml'}")


if __name__ == "__main__":
    main()
