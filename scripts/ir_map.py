#!/usr/bin/env python3
import argparse
import csv
import os
import re
import resource
import struct
import subprocess
import sys
import time
import tomllib
import zlib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
SUPPLY = 0.7                 # V, both rails
PITCH = 50.0                 # um, bump checkerboard from the southwest corner
FIRST = 25.0                 # um, centre of the first bump
PAD = 16.0                   # um, square bump pad
THREADS = 4
OUTPUTS = ["feeds.txt", "ir_map.log", "macros.tsv", "VDD.vsrc", "VSS.vsrc", "VDD.voltage.csv", "VSS.voltage.csv",
           "VDD.current.csv", "VSS.current.csv", "VDD.errors.rpt", "VSS.errors.rpt", "ir_bumps.csv", "ir_summary.txt", "ir_map.png"]
SIGNOFF_POWER = ROOT / "build/signoff/oei/power/instances.tsv"


class Failure(Exception):
    pass


def percent(millivolts):
    return millivolts / (SUPPLY * 1e3) * 100


# INPUTS
def arguments():
    parser = argparse.ArgumentParser(description="Static IR drop at the bump feed points of oei.")
    parser.add_argument("--odb", default=os.environ.get("IR_ODB", str(ROOT / "build/flow/results/asap7/oei/base/6_final.odb")))
    parser.add_argument("--spef", default=os.environ.get("IR_SPEF"), help="parasitics for the estimated power")
    parser.add_argument("--power", default=os.environ.get("IR_POWER"),
                        help="instance power table of the sign-off power check (instance, cell, internal, switching, leakage, total in W)")
    parser.add_argument("--toggle", type=float, default=float(os.environ.get("IR_TOGGLE", "0.2")),
                        help="toggles per clk cycle of every non-clock pin, where no power table is given")
    parser.add_argument("--scale", type=float, default=float(os.environ.get("IR_SCALE", "1.0")),
                        help="factor on the power of every instance, applied after the macro floors")
    parser.add_argument("--limit-pct", type=float, default=None,
                        help="drop limit in percent of the supply, instead of the limits file's ir_drop_pct")
    parser.add_argument("--sources", default=os.environ.get("IR_SOURCES", str(ROOT / "signoff/oei.toml")))
    parser.add_argument("--limits", default=os.environ.get("IR_LIMITS", str(ROOT / "signoff/oei.limits.toml")))
    parser.add_argument("--sdc", default=os.environ.get("IR_SDC", str(ROOT / "constraints/oei_func.sdc")))
    parser.add_argument("--out", default=os.environ.get("IR_OUT", str(ROOT / "build/irmap/out")))
    args = parser.parse_args()
    if args.power is None and SIGNOFF_POWER.is_file():
        args.power = str(SIGNOFF_POWER)
    return args


def check_inputs(args):
    for label, path in (("database", args.odb), ("source list", args.sources), ("limits", args.limits),
                        ("parasitics", args.spef), ("power table", args.power)):
        if path is not None and not Path(path).is_file():
            raise Failure(f"the {label} {path} does not exist")
    if args.power is None and not Path(args.sdc).is_file():
        raise Failure(f"the constraints {args.sdc} do not exist")
    if not 0 < args.toggle <= 2:
        raise Failure(f"a toggle rate of {args.toggle} per cycle is out of range")
    if not 0 < args.scale <= 4:
        raise Failure(f"a power scale of {args.scale} is out of range")

    limit = args.limit_pct
    if limit is None:
        limit = tomllib.loads(Path(args.limits).read_text()).get("limits", {}).get("ir_drop_pct")
        if not isinstance(limit, (int, float)):
            raise Failure(f"{args.limits} gives no [limits] ir_drop_pct")
    elif not 0 < limit <= 10:
        raise Failure(f"a limit of {limit}% is out of range")

    sources = tomllib.loads(Path(args.sources).read_text()).get("power", {}).get("sources", {})
    feeds = []
    for net in ("VDD", "VSS"):
        points = sources.get(net)
        if not points:
            raise Failure(f"{args.sources} gives no [power] sources.{net}")
        for point in points:
            if not (isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)
                    and all(isinstance(value, (int, float)) for value in point[1:])):
                raise Failure(f'sources.{net} entry {point} is not ["layer", x, y]')
            feeds.append((net, point[0], float(point[1]), float(point[2])))
    return float(limit), feeds


# BUMPS
def bump_of(net, x, y):
    """The bump whose pad covers a feed point, or None."""
    column = round((x - FIRST) / PITCH)
    row = round((y - FIRST) / PITCH)
    centre = (FIRST + PITCH * column, FIRST + PITCH * row)
    owner = "VDD" if (column + row) % 2 == 0 else "VSS"
    if column < 0 or row < 0 or owner != net:
        return None
    if abs(x - centre[0]) > PAD / 2 or abs(y - centre[1]) > PAD / 2:
        return None
    return centre


def all_bumps(width, height):
    bumps = []
    column = 0
    while FIRST + PITCH * column + PAD / 2 <= width:
        row = 0
        while FIRST + PITCH * row + PAD / 2 <= height:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            bumps.append((net, (FIRST + PITCH * column, FIRST + PITCH * row)))
            row += 1
        column += 1
    return bumps


# SOLVER RESULTS
def feed_currents(path, feeds):
    """Current into the grid at each feed point, in A.

    The solver holds the top-layer nodes under each feed square at the rail voltage, or the
    nearest node where none lies under it. Its segment file gives the magnitude of every
    current, and all of them flow away from a held node, so a feed's current is the sum over
    the segments that touch its nodes.
    """
    layers = {layer for _, layer, _, _, _ in feeds}
    touching = []
    with open(path) as stream:
        reader = csv.reader(stream)
        next(reader)
        for row in reader:
            if row[0] in layers or row[3] in layers:
                touching.append(((row[0], round(float(row[1]), 4), round(float(row[2]), 4)),
                                 (row[3], round(float(row[4]), 4), round(float(row[5]), 4)), float(row[6])))
    nodes = {}
    for first, second, _ in touching:
        for node in (first, second):
            if node[0] in layers:
                nodes.setdefault(node[0], set()).add(node[1:])

    held = []
    for _, layer, x, y, size in feeds:
        under = {(layer, nx, ny) for nx, ny in nodes.get(layer, ()) if abs(nx - x) <= size / 2 and abs(ny - y) <= size / 2}
        if not under and nodes.get(layer):
            nx, ny = min(nodes[layer], key=lambda node: (node[0] - x) ** 2 + (node[1] - y) ** 2)
            under = {(layer, nx, ny)}
        held.append(under)
    # Squares of neighbouring points overlap where the points stand closer than the strap is
    # wide, so a node under two of them counts for the nearest point only.
    owner = {}
    for index, under in enumerate(held):
        _, _, x, y, _ = feeds[index]
        for node in under:
            gap = (node[1] - x) ** 2 + (node[2] - y) ** 2
            if node not in owner or gap < owner[node][0]:
                owner[node] = (gap, index)
    held = [{node for node in under if owner[node][1] == index} for index, under in enumerate(held)]
    every = set().union(*held)

    currents = []
    for under in held:
        total = 0.0
        for first, second, amperes in touching:
            if (first in under and second not in every) or (second in under and first not in every):
                total += amperes
        currents.append(total)
    return currents


def instance_drops(path, net):
    names, points, drops = [], [], []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            names.append(row["Instance"].replace("\\", ""))
            points.append((float(row["X location"]), float(row["Y location"])))
            drops.append(SUPPLY - volts if net == "VDD" else volts)
    return names, np.array(points).reshape(-1, 2), np.array(drops)


# PICTURE
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "%": "11001 11010 00010 00100 01000 01011 10011",
    "m": "00000 00000 11010 10101 10101 10101 10101", "V": "10001 10001 10001 10001 10001 01010 00100",
    "A": "01110 10001 10001 11111 10001 10001 10001", "D": "11110 10001 10001 10001 10001 10001 11110",
    "S": "01111 10000 10000 01110 00001 00001 11110", "W": "10001 10001 10001 10101 10101 10101 01010",
    ">": "01000 00100 00010 00001 00010 00100 01000", " ": "00000 00000 00000 00000 00000 00000 00000",
}


def text(image, left, top, words, colour=(0, 0, 0), scale=2):
    for index, char in enumerate(words):
        rows = GLYPHS[char].split()
        for r, bits in enumerate(rows):
            for c, bit in enumerate(bits):
                if bit == "1":
                    y = top + r * scale
                    x = left + (index * 6 + c) * scale
                    image[y:y + scale, x:x + scale] = colour


def colours(share):
    """Twelve bands from blue through green and yellow to red up to the limit, magenta above it."""
    anchors = np.array([[30, 40, 120], [40, 110, 200], [60, 170, 120], [230, 200, 50], [220, 60, 30]], float)
    position = np.minimum(np.floor(np.clip(share, 0, 1) * 12), 11) / 11 * (len(anchors) - 1)
    low = np.minimum(position.astype(int), len(anchors) - 2)
    part = (position - low)[..., None]
    result = anchors[low] * (1 - part) + anchors[low + 1] * part
    result[share > 1] = (200, 0, 170)
    return result


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def picture(path, die, maps, rows, limit_mv):
    scale = 2
    margin, title, legend = 20, 30, 50
    width, height = int(die[0] * scale), int(die[1] * scale)
    image = np.full((title + height + legend + margin, 3 * margin + 2 * width, 3), 255, np.uint8)

    for panel, net in enumerate(("VDD", "VSS")):
        left = margin + panel * (width + margin)
        points, drops = maps[net]
        worst = np.zeros((height, width))
        seen = np.zeros((height, width), bool)
        columns = np.clip((points[:, 0] * scale).astype(int), 0, width - 1)
        lines = np.clip(((die[1] - points[:, 1]) * scale).astype(int), 0, height - 1)
        np.maximum.at(worst, (lines, columns), drops * 1e3)
        seen[lines, columns] = True
        # Neighbouring pixels take each other's worst value, so that the gaps between rows close.
        for shift in ((0, 1), (1, 0), (0, -1), (-1, 0)):
            worst = np.maximum(worst, np.roll(worst, shift, axis=(0, 1)))
            seen = seen | np.roll(seen, shift, axis=(0, 1))
        panel_image = colours(worst / limit_mv)
        panel_image[~seen] = (215, 215, 215)
        image[title:title + height, left:left + width] = panel_image.astype(np.uint8)
        image[title, left:left + width] = image[title + height - 1, left:left + width] = 0
        image[title:title + height, left] = image[title:title + height, left + width - 1] = 0
        text(image, left, 8, net)

        for row in rows:
            x, y = row["bump_x_um"], row["bump_y_um"]
            x0, x1 = int((x - PAD / 2) * scale) + left, int((x + PAD / 2) * scale) + left
            y0, y1 = int((die[1] - y - PAD / 2) * scale) + title, int((die[1] - y + PAD / 2) * scale) + title
            shade = (0, 0, 0) if row["net"] == net else (150, 150, 150)
            image[y0, x0:x1] = image[y1, x0:x1] = shade
            image[y0:y1, x0] = image[y0:y1, x1] = shade
            if row["net"] != net:
                continue
            for point in row["points"]:
                px, py = int(point[0] * scale) + left, int((die[1] - point[1]) * scale) + title
                image[py - 2:py + 3, px - 2:px + 3] = (255, 255, 255)
            label = f"{row['current_ma']:.1f} mA"
            image[y1 + 1:y1 + 11, x0:x0 + 6 * len(label) + 3] = 255
            text(image, x0 + 2, y1 + 3, label, (0, 0, 0), 1)

    # Colour bar up to the limit, then the part above it.
    top = title + height + 12
    left, span = margin, 2 * width
    shares = np.linspace(0, 1.25, span)
    image[top:top + 12, left:left + span] = colours(shares)[None, :, :].astype(np.uint8)
    text(image, left, top + 16, "0 mV", scale=1)
    mark = left + int(span / 1.25)
    image[top - 3:top + 15, mark] = 0
    text(image, mark - 20, top + 16, f"{limit_mv:.1f} mV", scale=1)
    write_png(path, image)


# MAIN
def main():
    args = arguments()
    out = Path(args.out)
    reasons = []
    try:
        limit_pct, feeds = check_inputs(args)
        bumps = {}
        for net, layer, x, y in feeds:
            centre = bump_of(net, x, y)
            if centre is None:
                raise Failure(f"the {net} feed point ({x:g}, {y:g}) lies under no {net} bump pad")
            bumps.setdefault((net, centre), []).append((layer, x, y))

        out.mkdir(parents=True, exist_ok=True)
        for stale in OUTPUTS:
            (out / stale).unlink(missing_ok=True)
        (out / "feeds.txt").write_text("".join(f"{net} {layer} {x} {y}\n" for net, layer, x, y in feeds))

        # Analysis
        platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
        env = dict(os.environ, PLATFORM_DIR=platform, IR_ODB=args.odb, IR_OUT=str(out), IR_FEEDS=str(out / "feeds.txt"),
                   IR_SDC=args.sdc, IR_TOGGLE=str(args.toggle), IR_SCALE=repr(args.scale))
        for key, value in (("IR_SPEF", args.spef), ("IR_POWER", args.power)):
            env.pop(key, None)
            if value:
                env[key] = value
        started = time.time()
        with open(out / "ir_map.log", "w") as log:
            run = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", str(THREADS), str(ROOT / "scripts/ir_map.tcl")],
                                 stdout=log, stderr=subprocess.STDOUT, env=env)
        seconds = time.time() - started
        memory_gb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1e6
        log = (out / "ir_map.log").read_text(errors="replace")

        strays = re.findall(r"^NO STRAP (\S+) (\S+) (\S+) (\S+)$", log, re.M)
        if strays:
            raise Failure("feed points on no strap: " + ", ".join(f"{net} {layer} ({x}, {y})" for net, layer, x, y in strays))
        if run.returncode != 0 or "ANALYSIS DONE" not in log:
            errors = re.findall(r"^\[ERROR .*$", log, re.M)
            raise Failure(f"the analysis stopped (exit {run.returncode}): {errors[0] if errors else 'see ' + str(out / 'ir_map.log')}")
    except Failure as failure:
        print(f"IR FAIL: {failure}")
        return 1

    # Log checks
    loose = int(re.search(r"^LOOSE PINS (\d+)$", log, re.M)[1])
    if loose:
        reasons.append(f"{loose} supply pins are on no supply net, so their cells draw no current")
    unconnected = re.findall(r"^\[WARNING PSM-00(?:38|39|42)\].*$", log, re.M)
    if unconnected:
        reasons.append(f"the solver reports {len(unconnected)} unconnected instances or shapes, first: {unconnected[0]}")
    floorless = re.findall(r"^NO FLOOR (\S+) (\S+)$", log, re.M)
    if floorless:
        reasons.append(f"no power floor is known for the macro {floorless[0][1]}")
    if args.power:
        missing = int(re.search(r"^TABLE MISSING (\d+)$", log, re.M)[1])
        extra = int(re.search(r"^TABLE EXTRA (\d+)$", log, re.M)[1])
        if missing or extra:
            reasons.append(f"the power table does not fit the database ({missing} cells missing, {extra} names unknown)")
    die = tuple(float(value) for value in re.search(r"^DIE (\S+) (\S+)$", log, re.M).groups())
    power = float(re.search(r"^POWER (\S+)$", log, re.M)[1])
    if abs(float(re.search(r"^SCALE (\S+)$", log, re.M)[1]) - args.scale) > 1e-9:
        reasons.append("the analysis ran at another power scale than was asked for")
    sizes = {(net, float(x), float(y)): float(size) for net, _, x, y, size in re.findall(r"^FEED (\S+) (\S+) (\S+) (\S+) (\S+)$", log, re.M)}
    for net, centre in all_bumps(*die):
        if (net, centre) not in bumps:
            reasons.append(f"the {net} bump at ({centre[0]:g}, {centre[1]:g}) has no feed point")

    # Per bump
    limit_mv = limit_pct / 100 * SUPPLY * 1e3
    rows, maps, worst = [], {}, {}
    for net in ("VDD", "VSS"):
        own = [(centre, points) for (bump_net, centre), points in bumps.items() if bump_net == net]
        flat = [(net, layer, x, y, sizes[(net, round(x, 3), round(y, 3))]) for _, points in own for layer, x, y in points]
        amperes = iter(feed_currents(out / f"{net}.current.csv", flat))
        names, points, drops = instance_drops(out / f"{net}.voltage.csv", net)
        maps[net] = (points, drops)
        centres = np.array([centre for centre, _ in own])
        nearest = np.argmin(((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2), axis=1)
        for index, (centre, feed_points) in enumerate(own):
            current = sum(next(amperes) for _ in feed_points)
            mine = np.flatnonzero(nearest == index)
            at = mine[np.argmax(drops[mine])] if len(mine) else None
            rows.append({
                "net": net, "bump_x_um": centre[0], "bump_y_um": centre[1],
                "points": [(x, y) for _, x, y in feed_points], "current_ma": current * 1e3,
                "worst_drop_mv": drops[at] * 1e3 if at is not None else 0.0,
                "worst_at": (names[at], *points[at]) if at is not None else ("", 0.0, 0.0),
            })
        peak = int(np.argmax(drops))
        worst[net] = (drops[peak] * 1e3, names[peak], points[peak])
        drawn = sum(row["current_ma"] for row in rows if row["net"] == net)
        expected = power / SUPPLY * 1e3
        if abs(drawn - expected) > 0.02 * expected:
            reasons.append(f"the {net} bumps deliver {drawn:.1f} mA, but the cells are given {expected:.1f} mA")
        if worst[net][0] > limit_mv:
            reasons.append(f"{net} drops {worst[net][0]:.1f} mV ({percent(worst[net][0]):.2f}%) at {worst[net][1]}, over {limit_pct:g}%")

    # Table
    rows.sort(key=lambda row: (row["net"], row["bump_y_um"], row["bump_x_um"]))
    with open(out / "ir_bumps.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["net", "bump_x_um", "bump_y_um", "feed_points", "current_ma", "worst_drop_mv", "worst_drop_pct",
                         "worst_x_um", "worst_y_um", "worst_instance"])
        for row in rows:
            name, x, y = row["worst_at"]
            writer.writerow([row["net"], f"{row['bump_x_um']:g}", f"{row['bump_y_um']:g}",
                             " ".join(f"{px:.3f}/{py:.3f}" for px, py in row["points"]), f"{row['current_ma']:.2f}",
                             f"{row['worst_drop_mv']:.2f}", f"{percent(row['worst_drop_mv']):.3f}", f"{x:.2f}", f"{y:.2f}", name])

    macros = list(csv.DictReader(open(out / "macros.tsv"), delimiter="\t"))
    raised = sum(float(row["used_mw"]) - float(row["own_mw"]) for row in macros)
    activity = (f"power table {args.power} (macro floors applied)" if args.power else
                f"ESTIMATE: every non-clock pin toggles {args.toggle:g} per clk cycle at TT, clocks ungated")
    lifted = sum(float(row["used_mw"]) > float(row["own_mw"]) for row in macros)
    lines = [
        f"database   {args.odb}",
        f"activity   {activity}",
        f"power      {power * 1e3:.1f} mW, {args.scale:g} times {power / args.scale * 1e3:.1f} mW, of which {raised:.1f} mW"
        f" raise {lifted} of {len(macros)} macros to their floors",
        "estimate   the macros have abstract views with typical power only",
        f"limit      {limit_pct:g}% of {SUPPLY:g} V = {limit_mv:.1f} mV on each rail",
        "",
        "net   bump (um)     points  current mA  worst mV  worst %  at (um)",
    ]
    for row in rows:
        name, x, y = row["worst_at"]
        lines.append(f"{row['net']:<5} {row['bump_x_um']:>5g} {row['bump_y_um']:>5g}  {len(row['points']):>8}  {row['current_ma']:>10.2f}"
                     f"  {row['worst_drop_mv']:>8.2f}  {percent(row['worst_drop_mv']):>7.2f}  {x:.1f}, {y:.1f}")
    lines.append("")
    for net in ("VDD", "VSS"):
        value, name, point = worst[net]
        drawn = sum(row["current_ma"] for row in rows if row["net"] == net)
        lines.append(f"{net} worst {value:.2f} mV ({percent(value):.2f}%) at {name} ({point[0]:.1f}, {point[1]:.1f}),"
                     f" bumps deliver {drawn:.1f} mA")
    lines.append(f"run        {seconds:.0f} s, {memory_gb:.1f} GB peak, {THREADS} threads")
    verdict = "IR PASS" if not reasons else "IR FAIL: " + "; ".join(reasons)
    lines.append(verdict)
    (out / "ir_summary.txt").write_text("\n".join(lines) + "\n")
    picture(out / "ir_map.png", die, maps, rows, limit_mv)
    print("\n".join(lines))
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
