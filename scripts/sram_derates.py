#!/usr/bin/env python3
# ===========================================================================
# sram_derates.py
# SRAM corner derates from standard-cell delay ratios
# ===========================================================================
"""Prints the ss/tt and ff/tt delay ratios of a few standard cells at the
middle point of the typical tables, and the SRAM derates taken from them."""

import argparse
import os
import re
import sys

CELLS = (
    ("sky130_fd_sc_hd__inv_2", "A", "Y"),
    ("sky130_fd_sc_hd__nand2_1", "A", "Y"),
    ("sky130_fd_sc_hd__nor2_1", "A", "Y"),
    ("sky130_fd_sc_hd__buf_4", "A", "X"),
    ("sky130_fd_sc_hd__mux2_1", "A0", "X"),
    ("sky130_fd_sc_hd__dfxtp_1", "CLK", "Q"),
)
CORNERS = ("tt_025C_1v80", "ss_100C_1v60", "ff_n40C_1v95")
POINT = (3, 3)
OCV = 0.05
TYPICAL_FLOOR = 0.10


def cell_block(text, cell):
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        sys.exit(f"sram_derates: no cell {cell}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index]
    sys.exit(f"sram_derates: cell {cell} does not end")


def arc_tables(block, related, output):
    pin_start = block.find(f'pin ("{output}")')
    if pin_start < 0:
        sys.exit(f"sram_derates: no pin {output}")
    pin = block[pin_start:]
    for timing in re.finditer(r'timing \(\) \{(.*?)\n\s{12}\}', pin, re.S):
        body = timing.group(1)
        if f'related_pin : "{related}"' not in body:
            continue
        tables = {}
        for kind in ("cell_rise", "cell_fall"):
            found = re.search(kind + r' \("[^"]+"\) \{\s*index_1\("([^"]+)"\);\s*index_2\("([^"]+)"\);\s*values\((.*?)\);', body, re.S)
            if not found:
                sys.exit(f"sram_derates: no {kind} table on {related} to {output}")
            rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', found.group(3))]
            tables[kind] = (found.group(1), found.group(2), rows)
        return tables
    sys.exit(f"sram_derates: no arc {related} to {output}")


def lookup(table, slew, load):
    # Bilinear between the grid points around (slew, load); the corners' tables have indices of their own.
    slews = [float(v) for v in table[0].split(",")]
    loads = [float(v) for v in table[1].split(",")]
    rows = table[2]

    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if axis[index] <= value <= axis[index + 1]:
                return index, (value - axis[index]) / (axis[index + 1] - axis[index])
        sys.exit(f"sram_derates: {value} lies outside the table")

    row, row_share = bracket(slews, slew)
    column, column_share = bracket(loads, load)
    low = rows[row][column] * (1 - column_share) + rows[row][column + 1] * column_share
    high = rows[row + 1][column] * (1 - column_share) + rows[row + 1][column + 1] * column_share
    return low * (1 - row_share) + high * row_share


def main():
    parser = argparse.ArgumentParser()
    default_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/lib")
    parser.add_argument("--lib-dir", default=default_dir)
    args = parser.parse_args()

    texts = {}
    for corner in CORNERS:
        path = os.path.join(args.lib_dir, f"sky130_fd_sc_hd__{corner}.lib")
        with open(path) as handle:
            texts[corner] = handle.read()

    print(f"{'cell':28s} {'arc':8s} {'edge':5s} {'slew_ns':>8s} {'load_pf':>8s} {'tt_ns':>8s} {'ss/tt':>7s} {'ff/tt':>7s}")
    slow_ratios, fast_ratios = [], []
    for cell, related, output in CELLS:
        tables = {corner: arc_tables(cell_block(texts[corner], cell), related, output) for corner in CORNERS}
        for kind in ("cell_rise", "cell_fall"):
            typical = tables["tt_025C_1v80"][kind]
            slew = float(typical[0].split(",")[POINT[0]])
            load = float(typical[1].split(",")[POINT[1]])
            values = {corner: lookup(tables[corner][kind], slew, load) for corner in CORNERS}
            slow = values["ss_100C_1v60"] / values["tt_025C_1v80"]
            fast = values["ff_n40C_1v95"] / values["tt_025C_1v80"]
            slow_ratios.append(slow)
            fast_ratios.append(fast)
            edge = "rise" if kind == "cell_rise" else "fall"
            print(f"{cell:28s} {related + '-' + output:8s} {edge:5s} {slew:8.4f} {load:8.4f} {values['tt_025C_1v80']:8.4f} {slow:7.3f} {fast:7.3f}")

    late = max(slow_ratios) * (1 + OCV)
    early = min(fast_ratios) * (1 - OCV)
    print(f"ss/tt ratio {min(slow_ratios):.3f} to {max(slow_ratios):.3f}, ff/tt ratio {min(fast_ratios):.3f} to {max(fast_ratios):.3f}")
    print(f"sram_late_ss   {late:.3f}")
    print(f"sram_early_ff  {early:.3f}")
    print(f"sram_typical   {1 - TYPICAL_FLOOR:.2f} {1 + TYPICAL_FLOOR:.2f}")


if __name__ == "__main__":
    main()
