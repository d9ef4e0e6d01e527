import argparse
import os
import random
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

import lanes as lane_model
import schedule as sched
import vectors

RTL = ["oei_fma.sv", "oei_clock_gate.sv", "oei_regfile_64x64.sv", "oei_body_rom.sv", "oei_contract_rom.sv",
       "oei_issue.sv", "oei_scratch.sv", "oei_xbar.sv", "oei_lane.sv", "oei_loader.sv", "oei_contract.sv",
       "oei_lanes.sv"]
MODELS = ["fakeregfile_64x64.sv", "ICGx1_ASAP7_75t_R.sv"]
CLASSES = [(0, 0), (1, 0), (1, 1), (2, 0), (2, 1), (2, 2)]


def hexline(value, digits):
    return "%0*x" % (digits, value)


def make_case(work, lanes, seed, jobs, packet_gap, free_gap):
    rng = random.Random(seed)
    slots = [vectors.random_slot(rng) for _ in range(5)]
    charges = lanes * sched.SLOTS
    job_lines = []
    packet_lines = []
    expect_lines = []
    for number, (la, lb, count) in enumerate(jobs):
        slot = rng.randrange(5)
        padded = -(-count // charges) * charges
        packets = vectors.random_packets(rng, slots[slot], count, padded)
        result = lane_model.block_result(la, lb, slots[slot], packets, lanes=lanes)
        word = (la << 27) | (lb << 25) | (slot << 22) | ((padded // charges) << 16) | (number * 0x101 & 0xFFFF)
        job_lines.append(hexline(word, 8))
        for p in packets:
            packet_lines.append(hexline(sum(w << (32 * i) for i, w in enumerate(p)), 64))
        expect_lines += [hexline(w, 8) for w in result] + ["0" * 8] * (36 - len(result))
    coef_lines = []
    for s in range(5):
        for r in range(12):
            coef_lines.append(hexline(sum(slots[s][8 * r + i] << (32 * i) for i in range(8)), 64))
    coef_lines += ["0" * 64] * 4
    files = {"jobs.hex": job_lines, "packets.hex": packet_lines, "coef.hex": coef_lines,
             "expect.hex": expect_lines,
             "settings.hex": [hexline(len(jobs), 8), hexline(len(packet_lines), 8),
                              hexline(packet_gap, 8), hexline(free_gap, 8)]}
    for name, lines in files.items():
        with open(os.path.join(work, name), "w") as f:
            f.write("\n".join(lines) + "\n")


def build(work, lanes, rtl_dir, pace=False):
    pkg = open(os.path.join(ROOT, "rtl", "oei_pkg.sv")).read()
    pkg = re.sub(r"localparam int LANES = \d+;", "localparam int LANES = %d;" % lanes, pkg)
    with open(os.path.join(work, "oei_pkg.sv"), "w") as f:
        f.write(pkg)
    sources = [os.path.join(work, "oei_pkg.sv")]
    sources += [os.path.join(rtl_dir if name.endswith("_rom.sv") else os.path.join(ROOT, "rtl"), name) for name in RTL]
    sources += [os.path.join(ROOT, "tb", "models", name) for name in MODELS]
    sources.append(os.path.join(HERE, "tb_lanes.sv"))
    if pace:
        sources += [os.path.join(ROOT, "tests", "pace", name)
                    for name in ("oei_pace_monitor.sv", "oei_pace_bind.sv")]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "tb_lanes", "-Mdir", os.path.join(work, "obj")] + sources
    subprocess.run(command, check=True, cwd=work, stdout=subprocess.DEVNULL)


def run(work):
    out = subprocess.run([os.path.join(work, "obj", "Vtb_lanes")], cwd=work, capture_output=True, text=True)
    return out.stdout + out.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "lanes", "sim"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the program ROMs")
    parser.add_argument("--throughput", action="store_true", help="three (d|d) jobs of 128 charges")
    parser.add_argument("--packet-gap", type=int, default=0)
    parser.add_argument("--free-gap", type=int, default=0)
    parser.add_argument("--without-dd", action="store_true", help="leave out (d|d) jobs")
    parser.add_argument("--expect-error", help="pass only if the simulation reports this text")
    parser.add_argument("--pace", action="store_true", help="bind the lane pace monitor")
    args = parser.parse_args()
    work = os.path.abspath(os.path.join(args.work, "lanes%d" % args.lanes))
    os.makedirs(work, exist_ok=True)
    rng = random.Random(args.seed)
    if args.throughput:
        jobs = [(2, 2, 128)] * 3
    else:
        jobs = [(la, lb, rng.choice([1, 6, 7, 17, 30])) for la, lb in CLASSES]
        rng.shuffle(jobs)
        jobs.append((2, 2, 12))
        if args.without_dd:
            jobs = [job for job in jobs if job[:2] != (2, 2)]
    make_case(work, args.lanes, args.seed, jobs, args.packet_gap, args.free_gap)
    build(work, args.lanes, args.rtl, args.pace)
    log = run(work)
    with open(os.path.join(work, "sim.log"), "w") as f:
        f.write(log)
    print("\n".join(line for line in log.splitlines() if "DONE" not in line)[-3000:])
    if args.throughput and len(re.findall(r"DONE job", log)) == 3:
        done = [int(m) for m in re.findall(r"DONE job \d+ cycle (\d+)", log)]
        # the testbench clock toggles every time unit, cycles counted at each edge pair
        cycles = done[2] - done[1]
        print("FIGURE dd_job_cycles %d" % cycles)
        print("FIGURE dd_cycles_per_charge %.3f" % (cycles / 128))
        print("FIGURE lanes %d" % args.lanes)
        print("FIGURE product %.2f" % (cycles / 128 * args.lanes))
    if args.expect_error:
        ok = args.expect_error in log
        print("expected assertion %s" % ("seen: PASS" if ok else "missing: FAIL"))
        return 0 if ok else 1
    return 0 if "TEST PASS" in log and "%Error" not in log else 1


if __name__ == "__main__":
    sys.exit(main())
