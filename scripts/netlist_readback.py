#!/usr/bin/env python3
"""Reads the final netlist and the SDC copies of the hand-off views back in OpenSTA.

Each mode and corner runs in a session of its own (scripts/netlist_readback.tcl): the netlist
oei.v linked against that corner's Liberty, that corner's SPEF, and the mode's SDC copy. The worst
setup and hold slack of each is set beside the sign-off run's figures of the same mode and corner
(report.json). The read-back fails when a session stops or prints no result, when a net has no
parasitics, when a slack is negative, when a sign-off figure is missing, and in functional mode
when an endpoint beyond those listed below has no constraint or a slack differs from sign-off's
by more than TOLERANCE_PS.

Shift mode is read and printed but not compared. With scan_en held at 1 by case analysis,
OpenSTA passes no clock edge through a clock gate (ICGx*), so every register behind a gate is
untimed there, and the mean clock arrival that the port budgets count from is taken over the
other registers alone. Sign-off times those registers. On release 1.0's views this left 26,729
endpoints untimed and moved the worst shift hold at FF from sign-off's +3.49 ps to +1.00 ps
(wk_data[44] into u_work_in/beat_data[44]).
"""
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
TOLERANCE_PS = 2.0
# Endpoints that functional mode leaves unconstrained: the D inputs of the two reset
# synchronizers' first stages (u_core_reset_sync and u_reg_reset_sync), which are tied high.
UNCONSTRAINED_ALLOWED = 2
COMPARED = ("func",)


def session(views, out, mode, corner):
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7"))
    env = dict(os.environ, READBACK_CORNER=corner, READBACK_MODE=mode, READBACK_VIEWS=str(views),
               PLATFORM_DIR=platform)
    log = out / f"netlist_{mode}_{corner}.log"
    with open(log, "w") as stream:
        run = subprocess.run(["sta", "-no_splash", "-exit", str(ROOT / "scripts" / "netlist_readback.tcl")],
                             stdout=stream, stderr=subprocess.STDOUT, env=env, timeout=3600)
    text = log.read_text(errors="replace")
    found = re.search(rf"^NETLIST READBACK {mode} {corner} setup (\S+) hold (\S+) unannotated (\d+) "
                      rf"unconstrained (\d+)$", text, re.M)
    if run.returncode != 0 or not found or f"NETLIST DONE {mode} {corner}" not in text:
        errors = re.findall(r"^(?:Error.*|\[ERROR .*)$", text, re.M)
        return None, f"the {mode} session at {corner} stopped (exit {run.returncode}): " \
                     f"{errors[0] if errors else 'see ' + str(log)}"
    return (float(found[1]), float(found[2]), int(found[3]), int(found[4])), None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path, help="the sign-off run's report.json")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    problems = []
    if not args.report.is_file():
        print(f"NETLIST READBACK FAIL: no sign-off report {args.report}")
        return 1
    figures = json.loads(args.report.read_text()).get("figures", {})

    jobs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = dict(zip(jobs, pool.map(lambda job: session(args.views, args.out, *job), jobs)))

    lines = [f"{'mode':6} {'corner':6} {'setup':>9} {'sign-off':>9} {'hold':>9} {'sign-off':>9}  (ps)"]
    for mode, corner in jobs:
        result, error = results[(mode, corner)]
        if error:
            problems.append(error)
            lines.append(f"{mode:6} {corner:6} {'-':>9} {'-':>9} {'-':>9} {'-':>9}  {error}")
            continue
        setup, hold, unannotated, unconstrained = result
        signoff = []
        for kind, value in (("setup", setup), ("hold", hold)):
            key = f"{kind}_slack_{mode}_{corner}_ns"
            if key not in figures:
                problems.append(f"sign-off report has no {key}")
                signoff.append(None)
                continue
            reference = figures[key] * 1000.0
            signoff.append(reference)
            if value < 0:
                problems.append(f"{kind} {mode} {corner}: {value:.2f} ps is negative")
            if mode in COMPARED and abs(value - reference) > TOLERANCE_PS:
                problems.append(f"{kind} {mode} {corner}: {value:.2f} ps against sign-off's {reference:.2f} ps "
                                f"(more than {TOLERANCE_PS} ps apart)")
        if unannotated:
            problems.append(f"{mode} {corner}: {unannotated} nets without parasitics")
        if mode in COMPARED and unconstrained > UNCONSTRAINED_ALLOWED:
            problems.append(f"{mode} {corner}: {unconstrained} unconstrained endpoints")
        text = lambda value: "-" if value is None else f"{value:.2f}"
        lines.append(f"{mode:6} {corner:6} {setup:9.2f} {text(signoff[0]):>9} {hold:9.2f} {text(signoff[1]):>9}"
                     f"  unannotated {unannotated}, unconstrained {unconstrained}"
                     f"{'' if mode in COMPARED else ' (not compared: OpenSTA leaves gated registers untimed)'}")
    print("\n".join(lines))
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"NETLIST READBACK {'FAIL' if problems else 'PASS'}: {args.views}/oei.v with oei_<corner>.spef and "
          f"oei_<mode>.sdc, {len(jobs)} sessions")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
