#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("SS", "TT", "FF")
SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
PITCH, FIRST, PAD = 50.0, 25.0, 16.0          # um, bump checkerboard from the southwest corner

# Port groups with their clock and budget, as in the functional SDC
GROUPS = [
    ("work input", r"(wk_valid|wk_kind|wk_data)(\[|$)", "clk", 0.48),
    ("rs_ready", r"rs_ready$", "clk", 0.48),
    ("router outputs", r"(wk_ready|rs_valid|rs_last|rs_tag|rs_data)(\[|$)", "clk", 0.48),
    ("register inputs", r"(rp_req|rp_write|rp_addr|rp_wdata)(\[|$)", "reg_clk", 5.0),
    ("register outputs", r"(rp_ack|rp_rdata)(\[|$)", "reg_clk", 5.0),
    ("scan inputs", r"scan_in\[", "clk", 0.5333),
    ("scan outputs", r"scan_out\[", "clk", 0.5333),
]

# Pin sides of the specification, section Pins: north and south as shares of the width, west in um
SIDES = [
    (r"wk_", "north", 0.0, 0.6),
    (r"rs_", "north", 0.6, 1.0),
    (r"scan_", "south", 0.0, 1.0),
    (r"rp_", "west", 60.0, None),
    (r"(reg_clk|reg_rst_n)$", "west", 40.0, 50.0),
    (r"(clk|rst_n)$", "west", 3.0, 8.0),
]


class Failure(Exception):
    pass


def group_of(name):
    for label, pattern, _, _ in GROUPS:
        if re.match(pattern, name):
            return label
    return None


# OPENROAD SESSIONS
def session(script, out, corner, label, extra):
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    env = dict(os.environ, READBACK_CORNER=corner, READBACK_OUT=str(out), PLATFORM_DIR=platform, **extra)
    log = out / f"{label}_{corner}.log"
    with open(log, "w") as stream:
        run = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", str(ROOT / "scripts" / script)],
                             stdout=stream, stderr=subprocess.STDOUT, env=env)
    text = log.read_text(errors="replace")
    done = "READBACK DONE" if label == "readback" else "FLAT DONE"
    if run.returncode != 0 or f"{done} {corner}" not in text:
        errors = re.findall(r"^(?:\[ERROR .*|Error: .*)$", text, re.M)
        raise Failure(f"the {label} session at {corner} stopped (exit {run.returncode}): "
                      f"{errors[0] if errors else 'see ' + str(log)}")
    return text


# ABSTRACT
def abstract(text, problems):
    size = re.search(r"^SIZE (\S+) (\S+) (\S+)$", text, re.M)
    width, height = float(size[1]), float(size[2])
    pins = {}
    for name, direction, use, layer, *box in re.findall(r"^PIN (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        pins.setdefault(name, []).append((direction, use, layer, tuple(float(value) for value in box)))
    obstructions = {}
    for layer, *box in re.findall(r"^OBS (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        obstructions.setdefault(layer, []).append(tuple(float(value) for value in box))

    lines = [f"outline    {width:g} x {height:g} um, class {size[3]}"]
    if size[3] != "BLOCK":
        problems.append(f"the abstract is of class {size[3]}, not BLOCK")

    # Signal pins on their edges
    edges, layers = {}, {}
    for name, shapes in pins.items():
        direction, use, layer, (x0, y0, x1, y1) = shapes[0]
        if use in ("POWER", "GROUND"):
            continue
        if len(shapes) != 1:
            problems.append(f"{name} has {len(shapes)} shapes")
        touching = [side for side, hit in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0),
                                            ("north", y1 >= height)) if hit]
        if len(touching) != 1:
            problems.append(f"{name} touches {touching or 'no edge'}")
            continue
        side = touching[0]
        along = (x0 + x1) / 2 if side in ("north", "south") else (y0 + y1) / 2
        edges.setdefault(side, []).append((name, along))
        layers.setdefault(side, set()).add(layer)
        for pattern, wanted, low, high in SIDES:
            if not re.match(pattern, name):
                continue
            if wanted in ("north", "south"):
                low_um, high_um = low * width, high * width
            else:
                low_um, high_um = low, height if high is None else high
            if side != wanted or not low_um <= along <= high_um:
                problems.append(f"{name} at {along:.2f} um on the {side} edge, the specification puts it {wanted} "
                                f"between {low_um:.1f} and {high_um:.1f} um")
            break
        else:
            problems.append(f"{name} belongs to no port group of the specification")
    for side in ("north", "east", "south", "west"):
        placed = sorted(edges.get(side, []), key=lambda item: item[1])
        if placed:
            lines.append(f"{side:<10} {len(placed):>3} signal pins on {', '.join(sorted(layers[side]))}, "
                         f"{placed[0][1]:.3f} to {placed[-1][1]:.3f} um along the edge")

    # Supply pins under the bumps
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        shapes = pins.get(net, [])
        wrong = [shape for shape in shapes if shape[2] != "M9" or shape[1] != use]
        if not shapes or wrong:
            problems.append(f"{net} has {len(shapes)} shapes, {len(wrong)} of them off M9 or not {use}")
            continue
        straps = [shape[3] for shape in shapes]
        lines.append(f"{net:<10} {len(straps):>3} M9 pin shapes, {min(b[2] - b[0] for b in straps):.2f} to "
                     f"{max(b[2] - b[0] for b in straps):.2f} um wide")
    column = 0
    covered = []
    while FIRST + PITCH * column + PAD / 2 <= width:
        row = 0
        while FIRST + PITCH * row + PAD / 2 <= height:
            x, y = FIRST + PITCH * column, FIRST + PITCH * row
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            under = [box for _, _, _, box in pins.get(net, [])
                     if box[0] >= x - PAD / 2 and box[2] <= x + PAD / 2 and box[1] <= y - PAD / 2 and box[3] >= y + PAD / 2]
            covered.append(len(under))
            if not under:
                problems.append(f"the {net} bump at ({x:g}, {y:g}) covers no {net} pin shape wholly")
            row += 1
        column += 1
    lines.append(f"bumps      {len(covered)} pads wholly on the outline, each over {min(covered)} to {max(covered)} "
                 f"pin shapes of its own net")

    # Obstructions
    whole = {layer for layer, boxes in obstructions.items()
             if any(b[0] <= 0 and b[1] <= 0 and b[2] >= width and b[3] >= height for b in boxes)}
    missing = [layer for layer in SIGNAL_LAYERS if layer not in whole]
    if missing:
        problems.append(f"no obstruction over the whole outline on {', '.join(missing)}")
    lines.append(f"blocked    whole outline on {', '.join(sorted(whole, key=lambda name: (len(name), name)))}")
    return (width, height), pins, lines


# TIMING
def slacks(text):
    found = {}
    for name, direction, setup, hold in re.findall(r"^SLACK (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        found[name] = (direction, None if setup == "INF" else float(setup), None if hold == "INF" else float(hold))
    return found


def worst(values):
    present = [value for value in values if value is not None]
    return min(present) if present else None


def show(value):
    return "-" if value is None else f"{value:.1f}"


# GDS
def gds(path, size, pins, problems):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "oei":
        raise Failure(f"{path} has top cells {[cell.name for cell in tops]}, not oei alone")
    top = tops[0]
    box = top.dbbox()
    lines = [f"top cell   oei, bounding box {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} um"]
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - size[0]) > 1e-3 or abs(box.top - size[1]) > 1e-3:
        problems.append(f"the GDS bounding box {box} is not the abstract outline {size[0]:g} x {size[1]:g}")

    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append((info.layer, text.x * layout.dbu, text.y * layout.dbu))
    matched = 0
    for name, shapes in pins.items():
        found = labels.get(name, [])
        inside = [label for label in found for _, _, layer, (x0, y0, x1, y1) in shapes
                  if label[0] == GDS_LAYERS.get(layer) and x0 - 1e-3 <= label[1] <= x1 + 1e-3 and y0 - 1e-3 <= label[2] <= y1 + 1e-3]
        if inside:
            matched += 1
        else:
            problems.append(f"no GDS label {name} on the layer and inside a shape of its abstract pin")
    extra = sorted(set(labels) - set(pins))
    if extra:
        problems.append(f"GDS labels without an abstract pin: {', '.join(extra[:5])}")
    lines.append(f"labels     {matched} of {len(pins)} abstract pins labelled in the GDS on their own layer and shape")
    empty = sorted({layout.cell(child).name for child in top.each_child_cell() if layout.cell(child).is_empty()})
    lines.append(f"empty      {len(empty)} cells without shapes: {', '.join(empty) if empty else 'none'}")
    return lines


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views of oei back beside the platform.")
    parser.add_argument("--views", default=str(ROOT / "build/flow/handoff"))
    parser.add_argument("--odb", help="routed database, for the port slack of the flat layout beside the models")
    parser.add_argument("--spef", help="parasitics of that database; {corner} in the path stands for SS, TT or FF")
    parser.add_argument("--out", default=str(ROOT / "build/flow/handoff_readback"))
    args = parser.parse_args()
    views, out = Path(args.views), Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []
    report = [f"views      {views}"]
    try:
        for view in ["oei.lef", "oei.gds"] + [f"oei_{corner}.lib" for corner in CORNERS]:
            if not (views / view).is_file():
                raise Failure(f"no {view} in {views}")
        texts = {corner: session("handoff_readback.tcl", out, corner, "readback", {"READBACK_VIEWS": str(views)})
                 for corner in CORNERS}
        flats = {}
        if args.odb and args.spef:
            flats = {corner: slacks(session("handoff_flat_ports.tcl", out, corner, "flat",
                                            {"READBACK_ODB": args.odb, "READBACK_SPEF": args.spef.replace("{corner}", corner)}))
                     for corner in CORNERS}
        size, pins, lines = abstract(texts["SS"], problems)
        report += ["", "ABSTRACT (oei.lef)"] + lines
        report += ["", "GDS (oei.gds)"] + gds(views / "oei.gds", size, pins, problems)

        report += ["", "PORT SLACK (ps) against the budgets, from the models in a top of one instance, and the model",
                   "less the flat layout's slack at the same ports (worst and best port of each group)",
                   f"{'corner':<7}{'group':<18}{'clock':<8}{'budget ns':>10}{'ports':>6}{'setup':>9}{'hold':>9}"
                   f"{'flat setup':>12}{'flat hold':>11}{'setup vs flat':>16}{'hold vs flat':>16}"]
        notes = []
        for corner in CORNERS:
            text = texts[corner]
            arrival = re.search(r"^ARRIVAL clk (\S+) reg_clk (\S+)$", text, re.M)
            found = slacks(text)
            flat = flats.get(corner)
            named = set()
            for label, _, clock, budget in GROUPS:
                members = {name: value for name, value in found.items() if group_of(name) == label}
                named |= set(members)
                setup = worst(value[1] for value in members.values())
                hold = worst(value[2] for value in members.values())
                # A side that the block's own constraints leave untimed on the flat layout, such as
                # hold across the clock crossing, may be missing from the model too. Any other gap fails.
                untimed, excused = [], []
                for name, value in members.items():
                    for index in (1, 2):
                        if value[index] is not None:
                            continue
                        if flat and name in flat and flat[name][index] is None:
                            excused.append(f"{name} {'setup' if index == 1 else 'hold'}")
                        else:
                            untimed.append(name)
                if not members or untimed:
                    problems.append(f"{corner} {label}: {len(set(untimed))} of {len(members)} ports without setup or hold slack")
                if excused:
                    notes.append(f"{corner} {label}: untimed in the model and on the flat layout alike: {', '.join(excused)}")
                for side, value in (("setup", setup), ("hold", hold)):
                    if value is not None and value < 0:
                        problems.append(f"{corner} {label}: {side} slack {value:.1f} ps")
                spans, flat_worst = [], []
                for index in (1, 2):
                    gaps = [value[index] - flat[name][index] for name, value in members.items()
                            if flat and name in flat and value[index] is not None and flat[name][index] is not None]
                    spans.append(f"{min(gaps):+.0f} to {max(gaps):+.0f}" if gaps else "-")
                    flat_worst.append(worst(flat[name][index] for name in members if flat and name in flat))
                report.append(f"{corner:<7}{label:<18}{clock:<8}{budget:>10g}{len(members):>6}{show(setup):>9}{show(hold):>9}"
                              f"{show(flat_worst[0]):>12}{show(flat_worst[1]):>11}{spans[0]:>16}{spans[1]:>16}")
            others = sorted(set(found) - named)
            report.append(f"{corner:<7}mean arrival clk {arrival[1]} ps, reg_clk {arrival[2]} ps; not budgeted: {', '.join(others)}")
        report += [f"note: {note}" for note in notes]
        if not flats:
            report.append("no database and SPEF given, so the flat layout was not compared")
    except Failure as failure:
        print(f"READBACK FAIL: {failure}")
        return 1

    report += [""] + [f"problem: {problem}" for problem in problems]
    report.append("READBACK PASS" if not problems else f"READBACK FAIL: {len(problems)} problems")
    (out / "readback.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
