#!/usr/bin/env python3
# ===========================================================================
# check_views.py
# Block timing views against flat timing, port by port
# ===========================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

from utilization import CheckError, flow_settings

TOP = os.environ.get("FLOW_TOP", "valance_sched")

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
MODES = ("func", "shift")
CHECKS = ("input_setup", "input_hold", "output_setup", "output_hold", "through_setup", "through_hold",
          "reset_setup")

# The views are written without a driving cell, so they are judged with ideal drivers on both sides.
# The same budgets with the driving cell of the constraints are timed too, and only reported: the
# view holds each input's net as one capacitance, which the top's driver then sees whole.
JUDGED = "ideal"
DRIVES = ("ideal", "driven")

# The tables of a view are sampled at eight slews and three to five loads, and the top interpolates
# them where flat timing calculates each arc. A port path crosses a clock arc and a data arc of the
# view, so each can add a few picoseconds. 10 ps holds that and still catches the 25 ps that a clock
# driving cell adds when it is counted into every arc.
TOLERANCE_PS = 10.0

# Rows that no view can match. The resets are bounded by a delay that leaves out clock latency,
# while the view's recovery arc includes it. They are compared as reset_setup instead.
NOT_COMPARED = {
    ("rst_n", "input_setup"): "bounded without clock latency, compared as reset_setup",
    ("ring_rst_n", "input_setup"): "bounded without clock latency, compared as reset_setup",
}

# Commands of the flat constraints that a top holding the view takes over. Lines that name the
# block's own cells are left out, and every other command stops the check.
TOP_COMMANDS = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_max_delay",
                "set_false_path", "set_case_analysis", "set_timing_derate", "set_max_transition",
                "set_input_delay", "set_output_delay", "set_load", "set_driving_cell")


def run_timer(script, environment, threads, log, timeout):
    """Runs one session of the static timer, with its log in the file."""
    command = ["sta", "-no_init", "-threads", str(threads), "-exit", script]
    try:
        with open(log, "w") as channel:
            result = subprocess.run(command, env={**os.environ, **environment}, stdout=channel,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("the static timer (sta) is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{script} took over {timeout} s (log {log})")
    errors = [line for line in Path(log).read_text().splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors:
        raise CheckError(f"{script} failed (log {log}): {errors[0] if errors else result.returncode}")


def digest(paths, extra):
    total = hashlib.sha256(extra.encode())
    for path in paths:
        total.update(str(path).encode())
        total.update(Path(path).read_bytes())
    return total.hexdigest()


# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
def port_declarations(netlist):
    """Port declarations of the block's module, as the netlist writes them."""
    declarations = []
    with open(netlist) as channel:
        for line in channel:
            if re.match(r"\s*(input|output|inout)\b", line):
                declarations.append(line.strip())
            elif declarations:
                break
    if not declarations:
        raise CheckError(f"no port declarations in {netlist}")
    return declarations


def write_top(path, declarations):
    names = [declaration.rstrip(";").split()[-1] for declaration in declarations]
    lines = [f"module views_top ({', '.join(names)});", *(f"  {declaration}" for declaration in declarations)]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {TOP} u_block (\n    {connections});", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def read_references(path):
    """Clock: (reference pin, late arrival, early arrival, mean arrival) in ns."""
    references = {}
    for line in Path(path).read_text().splitlines():
        clock, pin, late, early, mean = line.split("\t")
        references[clock] = (pin, float(late), float(early), float(mean))
    if not references:
        raise CheckError(f"no budget references in {path}")
    return references


def sdc_commands(text):
    """The commands of a written SDC, with continued lines joined and comments left out."""
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line for line in joined.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def top_constraints(flat_sdc, references):
    """The flat constraints as the top reads them. A budget that counts from a register of the block
    counts from the clock's edge instead, moved by that register's arrival in flat timing: the late
    arrival for -max, the early one for -min."""
    lines = []
    for command in sdc_commands(Path(flat_sdc).read_text()):
        name = command.split()[0]
        if name == "current_design":
            continue
        if name not in TOP_COMMANDS:
            raise CheckError(f"no rule for this flat constraint: {command}")
        if "get_lib_cells" in command:
            continue
        found = re.match(r"(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\]( -min| -max)? "
                         r"-add_delay -reference_pin \[get_pins \{[^}]+\}\] (.*)$", command)
        if found:
            kind, direction, value, clock, side, target = found.groups()
            if clock not in references:
                raise CheckError(f"no reference arrival for clock {clock}")
            for side in [side.strip()] if side else ["-min", "-max"]:
                arrival = references[clock][1 if side == "-max" else 2]
                moved = float(value) + arrival if direction == "input" else float(value) - arrival
                lines.append(f"{kind} {moved:.6f} -clock [get_clocks {{{clock}}}] {side} -add_delay {target}")
            continue
        if "get_pins" in command or "get_cells" in command:
            raise CheckError(f"no rule for this flat constraint: {command}")
        lines.append(command)
    return lines


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
def read_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        port, check, value = line.split("\t")
        if check not in CHECKS:
            raise CheckError(f"unknown check in {path}: {line}")
        slacks[(port, check)] = None if value == "none" else float(value)
    if not slacks:
        raise CheckError(f"no slacks in {path}")
    return slacks


def compare(flat, top, tolerance_ns):
    """Rows of (port, check, flat, top, difference, verdict), the difference being top minus flat."""
    rows = []
    for key in sorted(set(flat) | set(top)):
        flat_slack, top_slack = flat.get(key), top.get(key)
        if key not in flat or key not in top:
            rows.append((*key, flat_slack, top_slack, None, "FAIL port missing on one side"))
        elif key in NOT_COMPARED:
            difference = None if None in (flat_slack, top_slack) else top_slack - flat_slack
            rows.append((*key, flat_slack, top_slack, difference, f"not compared: {NOT_COMPARED[key]}"))
        elif flat_slack is None and top_slack is None:
            rows.append((*key, None, None, None, "no path"))
        elif flat_slack is None or top_slack is None:
            rows.append((*key, flat_slack, top_slack, None, "FAIL path on one side only"))
        else:
            difference = top_slack - flat_slack
            verdict = "ok" if abs(difference) <= tolerance_ns else "FAIL over tolerance"
            rows.append((*key, flat_slack, top_slack, difference, verdict))
    return rows


def summary(rows):
    """Worst compared difference by group of ports and check: (group, check, ports, worst, port)."""
    groups = {}
    for port, check, _, _, difference, verdict in rows:
        if difference is None or verdict.startswith("not compared"):
            continue
        key = (re.sub(r"\[\d+\]", "[*]", port), check)
        count, worst, worst_port = groups.get(key, (0, 0.0, port))
        if abs(difference) >= abs(worst):
            worst, worst_port = difference, port
        groups[key] = (count + 1, worst, worst_port)
    return [(group, check, *values) for (group, check), values in sorted(groups.items())]


def number(value, digits=3):
    return "none" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Times the block's Liberty views in a top and compares "
                                                 "each port's slack with flat timing of the routed block")
    parser.add_argument("--views", default="build/flow/handoff", help="folder of the Liberty views")
    parser.add_argument("--view", action="append", default=[], metavar="MODE:CORNER=FILE",
                        help="time this Liberty file for one mode and corner instead")
    parser.add_argument("--label", default="views", help="name of the comparison, a folder in each case")
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--work", default="build/views_check")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--drives", nargs="+", default=list(DRIVES), choices=DRIVES)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds a session")
    args = parser.parse_args()

    replaced = {}
    for entry in args.view:
        key, _, path = entry.partition("=")
        replaced[key] = Path(path)

    failures = 0
    report = []
    try:
        settings = flow_settings(args.settings)
        cell_lib_dir = Path(settings["cell_lib_dir"])
        sram_libs = settings["sram_libs"].split()
        netlist = Path(args.flow) / "12_final.v"
        declarations = port_declarations(netlist)
        if JUDGED not in args.drives:
            raise CheckError(f"the views are judged with {JUDGED} drivers, which --drives leaves out")

        for mode in args.modes:
            for corner in args.corners:
                libraries = [str(cell_lib_dir / f"sky130_fd_sc_hd__{corner}.lib"), *sram_libs]
                spef = Path(args.flow) / f"12_final.{corner}.spef"
                view = replaced.get(f"{mode}:{corner}", Path(args.views) / f"{TOP}.{mode}.{corner}.lib")
                inputs = [*libraries, netlist, spef, *sorted(Path("constraints").glob("*.sdc")),
                          Path("scripts/views_flat.tcl"), Path("scripts/views_slacks.tcl")]
                for path in [*inputs, view]:
                    if not Path(path).is_file():
                        raise CheckError(f"no file {path}")

                for drive in args.drives:
                    # -------------------------------------------------------
                    # Flat timing of the routed block
                    # -------------------------------------------------------
                    # Its results are kept while its inputs stay the same.
                    flat = Path(args.work) / f"{mode}.{corner}.{drive}"
                    flat.mkdir(parents=True, exist_ok=True)
                    stamp = flat / "flat.stamp"
                    if not (stamp.is_file() and stamp.read_text() == digest(inputs, drive)):
                        stamp.unlink(missing_ok=True)
                        run_timer("scripts/views_flat.tcl", {
                            "VIEWS_CORNER": corner, "VIEWS_MODE": mode, "VIEWS_DRIVE": drive, "VIEWS_OUT": str(flat),
                            "VIEWS_LIBS": " ".join(libraries), "VIEWS_NETLIST": str(netlist), "VIEWS_SPEF": str(spef)},
                            args.threads, flat / "flat.log", args.timeout)
                        stamp.write_text(digest(inputs, drive))

                    # -------------------------------------------------------
                    # The view in a top
                    # -------------------------------------------------------
                    work = flat / args.label
                    work.mkdir(exist_ok=True)
                    references = read_references(flat / "flat.references")
                    write_top(work / "top.v", declarations)
                    constraints = top_constraints(flat / "flat.sdc", references)
                    (work / "top.sdc").write_text("\n".join(constraints) + "\n")
                    (work / "top.slacks").unlink(missing_ok=True)
                    run_timer("scripts/views_top.tcl", {"VIEWS_OUT": str(work), "VIEWS_VIEW": str(view),
                                                        "VIEWS_LIBS": libraries[0]},
                              args.threads, work / "top.log", args.timeout)

                    # -------------------------------------------------------
                    # Comparison
                    # -------------------------------------------------------
                    rows = compare(read_slacks(flat / "flat.slacks"), read_slacks(work / "top.slacks"),
                                   TOLERANCE_PS / 1000.0)
                    failed = [row for row in rows if row[5].startswith("FAIL")]
                    judged = drive == JUDGED
                    if judged:
                        failures += len(failed)
                    with open(work / "comparison.tsv", "w") as channel:
                        channel.write("port\tcheck\tflat_ns\ttop_ns\ttop_minus_flat_ns\tverdict\n")
                        for row in rows:
                            channel.write("\t".join([row[0], row[1], number(row[2], 4), number(row[3], 4),
                                                     number(row[4], 4), row[5]]) + "\n")
                    compared = sum(1 for row in rows if row[4] is not None and not row[5].startswith("not"))
                    report.append(f"{mode} {corner} {drive} drivers ({'judged' if judged else 'reported only'}): "
                                  f"{compared} slacks compared, {len(failed)} over {TOLERANCE_PS:g} ps, view {view}")
                    for clock, (pin, late, early, mean) in sorted(references.items()):
                        report.append(f"  budgets of {clock} count from {pin}: late {late:.3f}, early {early:.3f}, "
                                      f"mean of all registers {mean:.3f} ns")
                    for group, check, count, worst, worst_port in summary(rows):
                        report.append(f"  {group:<17} {check:<13} {count:>3} ports  worst {worst * 1000:+7.1f} ps"
                                      f"  ({worst_port})")
                    for row in rows:
                        if row[5].startswith("not compared"):
                            report.append(f"  {row[0]} {row[1]}: {row[5]} (flat {number(row[2])}, top {number(row[3])} ns)")
                    for row in failed:
                        marker = "FAIL" if judged else "over"
                        report.append(f"  {marker} {row[0]} {row[1]}: flat {number(row[2])}, top {number(row[3])} ns, "
                                      f"{row[5][5:]}")
    except CheckError as error:
        print("\n".join(report))
        print(f"check_views: FAIL {error}")
        return 1

    print("\n".join(report))
    if failures:
        print(f"check_views: FAIL {failures} slacks with {JUDGED} drivers differ by more than {TOLERANCE_PS:g} ps, "
              "or have a path on one side only")
        return 1
    print(f"check_views: PASS every compared slack with {JUDGED} drivers within {TOLERANCE_PS:g} ps of flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
