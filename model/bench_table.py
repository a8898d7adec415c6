# ===========================================================================
# bench_table.py
# Model results for the testbench's model run
# ===========================================================================

import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

from frames import parse_beats
from registers import ADDR_INGRESS, ADDR_TERMINAL, RELEASE_1_4, RELEASE_1_5, RELEASES, terminal_entry
from timing import CLEAR_CYCLES
from valance_sched_model import Descriptor, Scheduler

# CLASSES of the RTL, which the bench checks before it compares. The
# 48-queue block has 3 and the 64-queue block 4.
CLASSES = 3
TABLES  = {3: "model_table.svh", 4: "model_table_q64.svh"}
BASE    = 1200
LIMIT   = 40000


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
# The framer is ready in a cycle when (offset - start) mod period < high for
# the last segment that has started. It is ready before the first segment,
# and the last segment must leave it ready for the next case.
@dataclass
class Case:
    name: str
    descriptors: list
    ready: list
    sample: tuple = None

    def framer_ready(self, offset):
        ready = True
        for start, period, high in self.ready:
            if offset >= start:
                ready = (offset - start) % period < high
        return ready


def terminal_of(modcod, service_class):
    return (modcod << 6) | (service_class << 3)


def entries_case(classes):
    # One MODCOD of full frames behind a framer held low
    descriptors = [(2 * index, 15, 0, 1769) for index in range(8)]
    return Case("entries", descriptors, [(0, 1, 0), (1000, 1, 1)], (100, 1000))


def blocks_case(classes):
    # Two open frames take all 64 blocks, a list-full close follows the
    # 40-byte packet, and the framer is held low throughout
    descriptors = []
    for index in range(369 + 129):
        modcod = index % 2 if index < 2 * 129 else 0
        descriptors.append((2 * index, modcod, 0, 1))
    descriptors.append((2700, 0, 0, 40))
    return Case("blocks", descriptors, [(0, 1, 0), (4000, 1, 1)], (2800, 4000))


def pattern_case(classes):
    # Frames of several packets on three MODCODs and every class, while the
    # framer takes a beat in three cycles, stops, and then takes one in two
    generator = random.Random(7)
    descriptors = []
    offset = 0
    for _ in range(160):
        modcod = generator.choice((2, 3, 6))
        service_class = generator.randrange(classes)
        length = generator.choice((40, 60, 90, 150, 300))
        descriptors.append((offset, modcod, service_class, length))
        offset += generator.choice((2, 3, 5, 8))
    ready = [(0, 3, 1), (300, 1, 0), (700, 2, 1), (1200, 1, 1)]
    return Case("pattern", descriptors, ready)


CASES = (entries_case, blocks_case, pattern_case)


# ---------------------------------------------------------------------------
# Model runs
# ---------------------------------------------------------------------------
def run_case(case, classes, release=RELEASE_1_4):
    if case.ready[-1][1:] != (1, 1):
        raise SystemExit(f"{case.name}: the last segment leaves the framer stalled")
    sched = Scheduler(classes, lambda cycle: case.framer_ready(cycle - BASE), release)
    sched.run(until=CLEAR_CYCLES)
    for _, modcod, service_class, _ in case.descriptors:
        sched.write(ADDR_TERMINAL + terminal_of(modcod, service_class), terminal_entry(modcod, service_class))

    # Bring-up of release 1.5: the terminal map first, then HOLD cleared
    if release == RELEASE_1_5:
        sched.write(ADDR_INGRESS, 0)

    stimulus = [(BASE + offset, Descriptor(index, length, terminal_of(modcod, service_class)))
                for index, (offset, modcod, service_class, length) in enumerate(case.descriptors)]
    sched.schedule(stimulus, (), ())
    status = {"PICKS": -1, "FREE_ROWS": -1}
    if case.sample:
        first, last = case.sample
        sched.run(until=BASE + first)
        status = dict(sched.registers.status)
        sched.run(until=BASE + last)
        for name in ("PICKS", "FREE_ROWS"):
            if sched.registers.status[name] != status[name]:
                raise SystemExit(f"{case.name}: {name} changes within the sample window")
    sched.run(limit=LIMIT)

    headers = [cycle - BASE for cycle, beat in sched.frames.offered if beat >> 47]
    frames = parse_beats(sched.beats())
    rows = []
    for frame, header in zip(frames, headers):
        pick = (frame["pick_time"] - BASE) & 0xFFFF
        rows.append((frame["modcod"], frame["reason"], frame["length"], pick, header, frame["handles"]))
    return status["PICKS"], status["FREE_ROWS"], rows


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
def sv_list(values, indent):
    rows = [", ".join(str(value) for value in values[start:start + 16]) for start in range(0, len(values), 16)]
    return "'{" + (",\n" + " " * indent).join(rows) + "}"


def table(classes=CLASSES, release=RELEASE_1_4):
    descriptors = []
    ready = []
    frames = []
    handles = []
    cases = []
    for make in CASES:
        case = make(classes)
        picks, free_rows, rows = run_case(case, classes, release)
        cases.append((case.name, len(descriptors), len(case.descriptors), len(ready), len(case.ready),
                      len(frames), len(rows), case.sample, picks, free_rows))
        descriptors += case.descriptors
        ready += case.ready
        for modcod, reason, length, pick, header, frame_handles in rows:
            frames.append((modcod, reason, len(frame_handles), length, pick, header, len(handles)))
            handles += frame_handles

    lines = [
        "// " + "=" * 75,
        f"// {TABLES[classes]}",
        "// Reference model results for the model run",
        "// " + "=" * 75,
        "// Generated by model/bench_table.py from the reference model. Do not edit.",
        "",
        f"    localparam int MODEL_CLASSES = {classes};",
        f"    localparam int MODEL_CASES = {len(cases)};",
        f"    localparam int MODEL_DESCRIPTORS = {len(descriptors)};",
        f"    localparam int MODEL_SEGMENTS = {len(ready)};",
        f"    localparam int MODEL_FRAMES = {len(frames)};",
        f"    localparam int MODEL_HANDLES = {len(handles)};",
        "",
    ]

    def emit(name, values):
        head = f"    localparam int {name} [{len(values)}] = "
        lines.append(head + sv_list(values, len(head) + 2) + ";")

    lines.append("    function automatic string model_case_name(int index);")
    lines.append("        case (index)")
    for index, case in enumerate(cases):
        lines.append(f'            {index}: return "{case[0]}";')
    lines.append('            default: return "";')
    lines.append("        endcase")
    lines.append("    endfunction")
    lines.append("")

    lines.append("    // Cases")
    for index, column in enumerate(("FIRST_DESCRIPTOR", "DESCRIPTOR_COUNT", "FIRST_SEGMENT", "SEGMENT_COUNT",
                                    "FIRST_FRAME", "FRAME_COUNT"), start=1):
        emit(f"MODEL_CASE_{column}", [case[index] for case in cases])
    emit("MODEL_CASE_SAMPLE_FROM", [case[7][0] if case[7] else -1 for case in cases])
    emit("MODEL_CASE_SAMPLE_TO", [case[7][1] if case[7] else -1 for case in cases])
    emit("MODEL_CASE_PICKS", [case[8] for case in cases])
    emit("MODEL_CASE_FREE_ROWS", [case[9] for case in cases])
    lines.append("")

    lines.append("    // Descriptors: offset, MODCOD, class, length")
    for index, column in enumerate(("OFFSET", "MODCOD", "CLASS", "LENGTH")):
        emit(f"MODEL_DESCRIPTOR_{column}", [row[index] for row in descriptors])
    lines.append("")

    lines.append("    // Framer ready segments: start offset, period, ready cycles in a period")
    for index, column in enumerate(("START", "PERIOD", "HIGH")):
        emit(f"MODEL_SEGMENT_{column}", [row[index] for row in ready])
    lines.append("")

    lines.append("    // Frames in the order they leave, with header and pick times as offsets")
    for index, column in enumerate(("MODCOD", "REASON", "COUNT", "LENGTH", "PICK", "HEADER", "FIRST_HANDLE")):
        emit(f"MODEL_FRAME_{column}", [row[index] for row in frames])
    lines.append("")

    lines.append("    // Handles of the frames, as indexes into the case's descriptors")
    emit("MODEL_HANDLE", handles)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the model run's table for the testbench")
    parser.add_argument("--classes", type=int, choices=sorted(TABLES), default=CLASSES,
                        help="CLASSES of the block, 3 by default")
    parser.add_argument("--release", choices=RELEASES, default=RELEASE_1_4,
                        help="behaviour of the model, 1.4 for the frozen bench and 1.5 for the bench of the ingress hold")
    parser.add_argument("--out", type=Path, help="file to write, else standard output")
    arguments = parser.parse_args()
    text = table(arguments.classes, arguments.release)
    if arguments.out:
        arguments.out.write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
