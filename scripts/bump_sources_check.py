#!/usr/bin/env python3
"""Check that the [power] sources of signoff/oei.toml are those of the routed grid.

scripts/bump_sources.tcl writes the feed points of the bumps from a database. This script runs
it on the given database and compares its output, line for line, with the block of the sign-off
configuration that starts at the line '# N bumps ...' and ends with the second closing bracket.
It fails on any difference, on a missing block and on a failed run.
"""
import argparse
import os
import subprocess
import sys


def block(lines):
    """The lines from the '# N bumps' line to the second line that is ']'."""
    start = None
    for index, line in enumerate(lines):
        if line.startswith("# ") and " bumps on a " in line and "scripts/bump_sources.tcl" in line:
            start = index
            break
    if start is None:
        return None
    closed = 0
    for index in range(start, len(lines)):
        if lines[index].strip() == "]":
            closed += 1
            if closed == 2:
                return [line.rstrip() for line in lines[start:index + 1]]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", default="signoff/oei.toml")
    args = parser.parse_args()
    if not os.path.exists(args.odb):
        print(f"BUMP SOURCES FAIL: no database at {args.odb}")
        return 1
    run = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", "scripts/bump_sources.tcl"],
                         env=dict(os.environ, BUMP_ODB=args.odb), capture_output=True, text=True, timeout=900)
    if run.returncode != 0:
        print(run.stderr.strip()[-2000:])
        print(f"BUMP SOURCES FAIL: scripts/bump_sources.tcl exited with {run.returncode}")
        return 1
    made = block(run.stdout.splitlines())
    with open(args.config) as handle:
        kept = block(handle.read().splitlines())
    if made is None:
        print("BUMP SOURCES FAIL: scripts/bump_sources.tcl wrote no sources block")
        return 1
    if kept is None:
        print(f"BUMP SOURCES FAIL: {args.config} holds no sources block")
        return 1
    if made != kept:
        differ = sum(1 for a, b in zip(made, kept) if a != b) + abs(len(made) - len(kept))
        print(f"BUMP SOURCES FAIL: {differ} of {len(made)} lines differ from the grid of {args.odb}")
        for a, b in zip(made, kept):
            if a != b:
                print(f"  grid:   {a}\n  config: {b}")
                break
        return 1
    points = sum(1 for line in made if line.strip().startswith('["M9"'))
    print(f"BUMP SOURCES PASS: {points} feed points in {args.config} match the grid of {args.odb}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
