#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
START = ".. pin table: scripts/handoff_pin_table.py"
END = ".. end of pin table"
EDGES = ("north", "west", "south", "east")


def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    width, height = float(size[1]), float(size[2])
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = re.search(r"LAYER (\S+) ;", body)[1]
        x0, y0, x1, y1 = (float(value) for value in re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body).groups())
        direction = re.search(r"DIRECTION (\S+) ;", body)[1].lower()
        if x0 <= 0:
            edge, along = "west", (y0 + y1) / 2
        elif x1 >= width:
            edge, along = "east", (y0 + y1) / 2
        elif y0 <= 0:
            edge, along = "south", (x0 + x1) / 2
        elif y1 >= height:
            edge, along = "north", (x0 + x1) / 2
        else:
            raise SystemExit(f"pin {name} lies on no edge of the {width} x {height} um outline")
        pins.append((name, direction, layer, edge, along))
    return width, height, pins


def rows(pins):
    ports = {}
    for name, direction, layer, edge, along in pins:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match[1], int(match[2])) if match else (name, None)
        ports.setdefault((edge, base), []).append((bit, along, layer, direction))
    table = []
    for (edge, base), bits in ports.items():
        layers = ", ".join(sorted({layer for _, _, layer, _ in bits}))
        places = sorted(along for _, along, _, _ in bits)
        numbered = sorted(bit for bit, _, _, _ in bits if bit is not None)
        label = f"{base}[{numbered[-1]}:{numbered[0]}]" if numbered else base
        last = f"{places[-1]:.3f}" if len(places) > 1 else ""
        table.append((EDGES.index(edge), places[0], edge, label, bits[0][3], len(bits), layers, f"{places[0]:.3f}", last))
    table.sort()
    return [row[2:] for row in table]


def render(table):
    lines = [
        START,
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 10 24 12 8 10 18 18",
        "",
        "   * - Edge",
        "     - Port",
        "     - Direction",
        "     - Pins",
        "     - Layer",
        "     - From (um)",
        "     - To (um)",
    ]
    for edge, label, direction, count, layers, first, last in table:
        lines += [f"   * - {edge}", f"     - ``{label}``", f"     - {direction}", f"     - {count}", f"     - {layers}",
                  f"     - {first}", f"     - {last}"]
    lines += ["", END]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Pin table of oei by edge, from its LEF abstract.")
    parser.add_argument("lef", nargs="?", default=str(ROOT / "handoff/oei.lef"))
    parser.add_argument("--update", help="reStructuredText file whose pin table is replaced")
    args = parser.parse_args()
    width, height, pins = read_lef(args.lef)
    block = render(rows(pins))
    if not args.update:
        print(block)
        return 0
    path = Path(args.update)
    text = path.read_text()
    pattern = re.compile(re.escape(START) + r".*?" + re.escape(END), re.S)
    if len(pattern.findall(text)) != 1:
        print(f"{path} has no single pin table between '{START}' and '{END}'")
        return 1
    path.write_text(pattern.sub(lambda _: block, text))
    print(f"{path}: {len(pins)} signal pins of a {width:g} x {height:g} um outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
