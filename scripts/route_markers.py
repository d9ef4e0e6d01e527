#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_picture import MACRO, PIN_EDGE, colour_of, macro_sizes, read_def, write_png  # noqa: E402

# Marker colours by class. Classes not named here are black.
CLASSES = {
    "EolKeepOut": (230, 30, 30),
    "SpacingEndOfLine": (240, 140, 0),
    "Short": (150, 0, 200),
    "Metal Spacing": (0, 90, 230),
    "Rect Only": (0, 170, 170),
    "CutSpacing": (120, 80, 20),
    "Recheck": (120, 120, 120),
}
CONGESTION = (255, 215, 0)
MARKER = re.compile(r"violation type: (.*?)\n\s*srcs:(.*?)\n(?:\s*comment:(.*?)\n)?\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)"
                    r" - \(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)")


def read_markers(path):
    text = Path(path).read_text()
    found = MARKER.findall(text)
    if text.count("violation type:") != len(found):
        raise SystemExit(f"{path}: {text.count('violation type:')} markers, {len(found)} parsed")
    markers = []
    for kind, sources, comment, x0, y0, x1, y1, layer in found:
        markers.append((kind.strip(), layer, (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2,
                        sources.split(), comment.strip()))
    return markers


def class_of(kind):
    for name, colour in CLASSES.items():
        if name in kind:
            return name, colour
    return kind, (0, 0, 0)


def main():
    parser = argparse.ArgumentParser(description="Detailed-route markers and global-route congestion over the placement.")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--drc", help="detailed route marker report (5_route_drc.rpt)")
    parser.add_argument("--congestion", help="global route congestion report")
    parser.add_argument("--scale", type=float, default=1.5, help="pixels per um")
    parser.add_argument("--tile", type=float, default=20.0, help="tile of the count table, um")
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    sizes = macro_sizes(platform)
    die, cells = read_def(args.def_file)
    width = int(np.ceil(die[2] * args.scale))
    height = int(np.ceil(die[3] * args.scale))

    # PLACEMENT, FADED
    colour_sum = np.zeros((height, width, 3))
    area_sum = np.zeros((height, width))
    macros = []
    for name, master, x, y, orient in cells:
        size = sizes.get(master)
        if size is None or master.startswith(("TAPCELL", "FILL", "DECAP")):
            continue
        if size[0] > 5 and size[1] > 5:
            macros.append((x, y, size, orient))
            continue
        column = min(width - 1, int((x + size[0] / 2) * args.scale))
        row = min(height - 1, int((y + size[1] / 2) * args.scale))
        colour_sum[row, column] += size[0] * size[1] * np.array(colour_of(name))
        area_sum[row, column] += size[0] * size[1]
    image = np.full((height, width, 3), 255.0)
    filled = area_sum > 0
    image[filled] = 255.0 - (255.0 - colour_sum[filled] / area_sum[filled][:, None]) * 0.25
    for x, y, (macro_width, macro_height), orient in macros:
        left, bottom = int(x * args.scale), int(y * args.scale)
        right, top = int((x + macro_width) * args.scale), int((y + macro_height) * args.scale)
        image[bottom:top, left:right] = MACRO
        edge = left if orient in ("N", "S") else right - 3
        image[bottom:top, edge:edge + 3] = PIN_EDGE

    # CONGESTION
    if args.congestion:
        congested = read_markers(args.congestion)
        for kind, layer, x, y, sources, comment in congested:
            column, row = int(x * args.scale), int(y * args.scale)
            image[max(0, row - 1):row + 2, max(0, column - 1):column + 2] = CONGESTION
        print(f"congestion: {len(congested)} overflowing edges in {args.congestion}")

    # MARKERS
    tiles = collections.Counter()
    if args.drc:
        markers = read_markers(args.drc)
        by_class = collections.Counter()
        for kind, layer, x, y, sources, comment in markers:
            name, colour = class_of(kind)
            by_class[(name, layer)] += 1
            tiles[(int(x // args.tile), int(y // args.tile))] += 1
            column = min(width - 1, int(x * args.scale))
            row = min(height - 1, int(y * args.scale))
            image[row, column] = colour
        print(f"markers: {len(markers)} in {args.drc}")
        for (name, layer), count in by_class.most_common(12):
            print(f"  {count:6d}  {name} on {layer}")
        print(f"densest {args.tile:.0f} um tiles (lower left corner, um):")
        for (column, row), count in tiles.most_common(8):
            print(f"  {count:6d}  ({column * args.tile:.0f}, {row * args.tile:.0f})")

    image[[0, -1], :] = 0
    image[:, [0, -1]] = 0
    write_png(args.png, np.flipud(image).astype(np.uint8))
    print(f"{args.png}: {width} x {height} pixels")


if __name__ == "__main__":
    main()
