#!/usr/bin/env python3
# ===========================================================================
# compare_timing.py
# Final timing of the flow against sign-off
# ===========================================================================

import argparse
import json
import pathlib
import sys

MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
TOLERANCE_NS = 0.025


def read_report(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split(None, 1)
        if len(fields) != 2:
            sys.exit(f"compare_timing: {path}:{number}: cannot read '{line}'")
        figures[fields[0]] = fields[1]
    for key in ("setup_wns_ns", "hold_wns_ns"):
        if key not in figures:
            sys.exit(f"compare_timing: {path} has no {key}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="folder of the flow's reports")
    parser.add_argument("--signoff", help="report.json of a sign-off run")
    parser.add_argument("--stage", default="12_final")
    args = parser.parse_args()

    signoff = None
    if args.signoff:
        path = pathlib.Path(args.signoff)
        if not path.is_file():
            sys.exit(f"compare_timing: no sign-off report {path}")
        signoff = json.loads(path.read_text()).get("figures", {})

    header = f"{'mode':6s} {'corner':13s} {'setup':>8s} {'hold':>8s}"
    if signoff is not None:
        header += f" {'so_setup':>8s} {'so_hold':>8s} {'d_setup':>8s} {'d_hold':>8s}"
    print(header)
    misses = 0
    for mode in MODES:
        for corner in CORNERS:
            report = pathlib.Path(args.flow) / f"{args.stage}.{mode}.{corner}.rpt"
            if not report.is_file():
                sys.exit(f"compare_timing: no report {report}")
            figures = read_report(report)
            setup = float(figures["setup_wns_ns"])
            hold = float(figures["hold_wns_ns"])
            line = f"{mode:6s} {corner:13s} {setup:8.3f} {hold:8.3f}"
            if signoff is not None:
                keys = [f"{check}_slack_{mode}_{corner}_ns" for check in ("setup", "hold")]
                missing = [key for key in keys if key not in signoff]
                if missing:
                    sys.exit(f"compare_timing: the sign-off report has no {', '.join(missing)}")
                signoff_setup, signoff_hold = (float(signoff[key]) for key in keys)
                setup_gap = setup - signoff_setup
                hold_gap = hold - signoff_hold
                line += f" {signoff_setup:8.3f} {signoff_hold:8.3f} {setup_gap:+8.3f} {hold_gap:+8.3f}"
                if max(abs(setup_gap), abs(hold_gap)) > TOLERANCE_NS:
                    line += "  over tolerance"
                    misses += 1
            print(line)
    if signoff is not None:
        print(f"{misses} of {len(MODES) * len(CORNERS)} sessions differ from sign-off by more than {TOLERANCE_NS * 1000:.0f} ps")
        if misses:
            sys.exit(1)


if __name__ == "__main__":
    main()
