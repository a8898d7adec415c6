#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py
# Flush of every scan chain through a gate netlist
# ===========================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from utilization import CheckError, flow_settings, latest_stage

HARNESS = Path("scripts/scan_shift_tb.sv")
SRAM_MODELS = (Path("tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"),
               Path("tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"))
CELL_MODELS = ("primitives.v", "sky130_fd_sc_hd.v")

# Cycles shifted beyond the longest chain, so at least as many bits of each chain are compared
EXTRA_CYCLES = 256


def chain_lengths(report):
    """Clock and flop count of each chain, by index, from the stitch report."""
    chains = {}
    for line in Path(report).read_text().splitlines():
        found = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+) flops", line)
        if found:
            chains[int(found.group(1))] = (found.group(2), int(found.group(3)))
    return chains


def file_list(path, netlist):
    """The simulator's file list: the kit's functional cell models, the SRAM models, netlist and harness."""
    cell_dir = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    sources = [cell_dir / name for name in CELL_MODELS] + [*SRAM_MODELS, Path(netlist), HARNESS]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")
    # Flops and latches get 1 ns from clock to output. In a zero-delay run, a flop whose clock arrives some
    # buffers after that of the flop before it can take that flop's new value at the same edge.
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=#1", *(str(source.resolve()) for source in sources)]
    path.write_text("\n".join(lines) + "\n")


def delays(log_text):
    """Delay of each chain in cycles, or None where the harness found none."""
    found = {}
    for line in log_text.splitlines():
        match = re.search(r"scan_shift: chain (\d+) delay (\d+|none)$", line)
        if match:
            found[int(match.group(1))] = None if match.group(2) == "none" else int(match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser(description="Shifts a pseudo-random sequence through every scan chain")
    parser.add_argument("--simulator", required=True, help="simulator command, to which the file list is added")
    parser.add_argument("--netlist", help="netlist to simulate (default: that of the latest stage)")
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--stitch", help="stitch report (default: reports/7_scan_stitch.rpt under --flow)")
    parser.add_argument("--work", default="build/own_checks/scan_shift")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("--plusarg", action="append", default=[], help="a plusarg of the harness, without the +")
    args = parser.parse_args()

    # -----------------------------------------------------------------------
    # Chains and files
    # -----------------------------------------------------------------------
    try:
        settings = flow_settings(args.settings)
        netlist = Path(args.netlist) if args.netlist else latest_stage(args.flow, "v")
        stitch = Path(args.stitch or Path(args.flow) / "reports/7_scan_stitch.rpt")
        chains = chain_lengths(stitch)
        count = int(settings["core_chains"]) + int(settings["ring_chains"])
        if sorted(chains) != list(range(count)):
            raise CheckError(f"{stitch} lists chains {sorted(chains)}, not 0 to {count - 1}")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        list_path = work / "files.f"
        file_list(list_path, netlist)
    except (CheckError, OSError, KeyError, ValueError) as error:
        sys.exit(f"scan_shift: cannot run: {error}")

    # -----------------------------------------------------------------------
    # Simulation
    # -----------------------------------------------------------------------
    cycles = max(length for _, length in chains.values()) + EXTRA_CYCLES
    command = shlex.split(args.simulator) + ["-f", str(list_path), f"+cycles={cycles}"]
    command += [f"+{plusarg}" for plusarg in args.plusarg]
    log_path = work / "simulation.log"
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"scan_shift: FAIL the simulation ran past {args.timeout} s (see {log_path})")
    except OSError as error:
        sys.exit(f"scan_shift: cannot run the simulator: {error}")
    seconds = time.monotonic() - start
    text = log_path.read_text(errors="replace")
    if f"scan_shift: {cycles} cycles shifted" not in text:
        sys.exit(f"scan_shift: FAIL the simulation ended with status {result.returncode} before its "
                 f"results (see {log_path})")

    # -----------------------------------------------------------------------
    # Verdict
    # -----------------------------------------------------------------------
    measured = delays(text)
    faults = list(dict.fromkeys(re.findall(r"scan_shift: FAIL (.*\S)", text)))
    if result.returncode != 0 and not faults:
        faults.append(f"the simulation ended with status {result.returncode} (see {log_path})")
    print(f"scan_shift: {netlist}, {cycles} cycles at the shift period in {seconds:.0f} s")
    print(f"{'chain':>5}  {'clock':<9} {'flops':>5}  {'delay':>5}")
    for index, (clock, length) in sorted(chains.items()):
        delay = measured.get(index)
        print(f"{index:>5}  {clock:<9} {length:>5}  {'none' if delay is None else delay:>5}")
        if index not in measured:
            faults.append(f"chain {index} has no result in {log_path}")
        elif delay is None:
            faults.append(f"chain {index} never delivers the sequence sent into scan_in[{index}]")
        elif delay != length:
            faults.append(f"chain {index} delivers its sequence after {delay} cycles, not {length}")
    for fault in faults:
        print(f"scan_shift: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("scan_shift: PASS, every chain delivers its sequence after as many cycles as it has flops, "
          "with both resets held high")


if __name__ == "__main__":
    main()
