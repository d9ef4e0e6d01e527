#!/usr/bin/env python3
import argparse
import os
import re
import struct
import zlib
from pathlib import Path

import numpy as np

# Colours by the first level of the hierarchy. Cells without one (tree, repair and tie cells)
# are grey, macros dark grey with their pin edge in yellow.
UNITS = {
    "u_work_in": (230, 160, 40),
    "u_pair_setup": (220, 60, 60),
    "u_charge_front": (150, 90, 200),
    "u_boys/u_engine1": (20, 30, 130),
    "u_boys": (60, 120, 230),
    "u_sequencer/u_lanes": (40, 180, 90),
    "u_sequencer": (160, 200, 60),
    "u_result_out": (240, 120, 200),
    "u_reg_port": (60, 200, 210),
}
OTHER = (150, 150, 150)
MACRO = (70, 70, 70)
PIN_EDGE = (240, 190, 0)


# LEF SIZES
def macro_sizes(platform):
    sizes = {}
    for lef in sorted((platform / "lef").glob("*.lef")):
        name = None
        for line in lef.read_text(errors="replace").splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif name and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


# DEF
def read_def(path):
    text = Path(path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    place = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    cells = [(name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orient)
             for name, master, x, y, orient in place.findall(section)]
    return die, cells


def colour_of(name):
    for prefix, colour in UNITS.items():
        if name.startswith(prefix + "/") or name.startswith(prefix + "."):
            return colour
    return OTHER


# PNG
def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Placement picture of a DEF, cells coloured by unit.")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    sizes = macro_sizes(platform)
    die, cells = read_def(args.def_file)
    width = int(np.ceil(die[2] * args.scale))
    height = int(np.ceil(die[3] * args.scale))

    # Each pixel takes the mean colour of the cells whose origin falls in it, weighted by area,
    # and its brightness follows the local cell density.
    colour_sum = np.zeros((height, width, 3))
    area_sum = np.zeros((height, width))
    macros = []
    for name, master, x, y, orient in cells:
        size = sizes.get(master)
        if size is None:
            continue
        if size[0] > 5 and size[1] > 5:
            macros.append((x, y, size, orient))
            continue
        if master.startswith("TAPCELL"):
            continue
        column = min(width - 1, int((x + size[0] / 2) * args.scale))
        row = min(height - 1, int((y + size[1] / 2) * args.scale))
        area = size[0] * size[1]
        colour_sum[row, column] += area * np.array(colour_of(name))
        area_sum[row, column] += area

    pixel_area = 1.0 / args.scale ** 2
    density = np.clip(area_sum / pixel_area, 0.0, 1.0)
    image = np.full((height, width, 3), 255.0)
    filled = area_sum > 0
    mean = colour_sum[filled] / area_sum[filled][:, None]
    image[filled] = 255.0 - (255.0 - mean) * (0.35 + 0.65 * density[filled][:, None])

    for x, y, (macro_width, macro_height), orient in macros:
        left, bottom = int(x * args.scale), int(y * args.scale)
        right, top = int((x + macro_width) * args.scale), int((y + macro_height) * args.scale)
        image[bottom:top, left:right] = MACRO
        edge = left if orient in ("N", "S") else right - 3
        image[bottom:top, edge:edge + 3] = PIN_EDGE

    image[[0, -1], :] = 0
    image[:, [0, -1]] = 0
    write_png(args.png, np.flipud(image).astype(np.uint8))
    print(f"{args.png}: {width} x {height} pixels, {len(cells)} cells, {len(macros)} macros")


if __name__ == "__main__":
    main()
