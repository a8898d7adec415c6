#!/usr/bin/env python3
# ===========================================================================
# congestion_map.py
# Picture of global route overflow over the macros
# ===========================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MARKER = re.compile(
    r"violation type: (\w+) congestion.*?congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
    re.S)

# Overflow bands in tracks, with their colors
BANDS = ((1, 0xf4d03f), (2, 0xe67e22), (4, 0xc0392b))


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    for master, x, y, orient in re.findall(r"- \S+ (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((float(x) / units, float(y) / units, width, height))
    return die, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    if not sizes:
        sys.exit("congestion_map: no macro sizes in the LEF files")
    die, macros = read_def(args.def_path, sizes)
    # The router writes no report when no gcell edge is over capacity.
    text = open(args.report).read() if os.path.exists(args.report) else ""
    markers = MARKER.findall(text)
    if text.count("violation type:") != len(markers):
        sys.exit(f"congestion_map: read {len(markers)} of {text.count('violation type:')} markers in {args.report}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    outline = layout.layer(1, 0)
    blocks = layout.layer(2, 0)
    bands = [layout.layer(10 + index, 0) for index in range(len(BANDS))]
    sources = {outline: "1/0", blocks: "2/0"}
    sources.update({band: f"{10 + index}/0" for index, band in enumerate(bands)})
    top.shapes(outline).insert(db.DBox(*die))
    for x, y, width, height in macros:
        top.shapes(blocks).insert(db.DBox(x, y, x + width, y + height))
    total = 0
    for kind, tracks, x0, y0, x1, y1 in markers:
        tracks = int(tracks)
        total += tracks
        band = max(index for index, (low, _) in enumerate(BANDS) if tracks >= low)
        top.shapes(bands[band]).insert(db.DBox(float(x0), float(y0), float(x1), float(y1)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for layer, color, stipple in [(outline, 0x000000, 1), (blocks, 0xb0b0b0, 0)] + \
            [(band, color, 0) for band, (_, color) in zip(bands, BANDS)]:
        properties = lay.LayerPropertiesNode()
        properties.source = sources[layer]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = stipple
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    width = 1600
    view.save_image(args.out, width, int(width * (die[3] - die[1]) / (die[2] - die[0])))
    print(f"congestion_map: {len(markers)} gcell edges over capacity by {total} tracks, drawn in {args.out}")


if __name__ == "__main__":
    main()
