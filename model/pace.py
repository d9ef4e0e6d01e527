"""Pace of the charge path against the lanes' bodies, per class, from both schedule generators."""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scalar_programs  # noqa: E402
import schedule  # noqa: E402

# From the last issue of a run to the first issue of the next: six write-back stages, the
# engines' idle test and the registered start, and the program word fetch.
RUN_START = 8
OUTPUT_REGISTER = 1           # the selected packet is registered before it leaves the Boys unit

CLASS_NAMES = {(0, 0): "(s|s)", (1, 0): "(p|s)", (1, 1): "(p|p)", (2, 0): "(d|s)",
               (2, 1): "(d|p)", (2, 2): "(d|d)"}


def charges_per_run():
    return scalar_programs.BODY_CHARGES


def charge_period():
    run, _ = scalar_programs.schedule_charge()
    return run.length, run.length + RUN_START


def cold_start_margin(shift):
    """Cycles to spare at the second body of a (d|d) job that starts with the engine idle.

    The front end has had no time to run ahead, so this is the tightest body start. The loader
    takes a packet in one cycle and writes it in three, each in a cycle that the lanes leave free
    on the base bank. shift moves the lanes' base writes against the loader, to cover the
    pipeline offsets between the units.
    """
    run, _ = scalar_programs.schedule_charge()
    period = run.length + RUN_START
    ready = [max(op.issue for op in run.ops if op.slot == s and op.packet is not None)
             + scalar_programs.WRITE_BACK + 2 + OUTPUT_REGISTER for s in range(charges_per_run())]

    def place(start, offsets, busy):
        time = start
        for offset in offsets:
            time = max(time, offset)
            time += 1
            writes = 0
            while writes < 3:
                if time not in busy:
                    writes += 1
                time += 1
        return time

    body = schedule.compile_body(4)
    loaded = place(0, ready, set())
    body_start = loaded + 1
    busy = {body_start + 1 + op.time + schedule.READ_TO_WRITE + shift
            for op in body["ops"] if op.d_loc[0] == schedule.SIDE_BASE}
    second = place(body_start + 1 + schedule.LOAD_DELAY, [period + r for r in ready], busy)
    return body_start + body["period"] - (second + 1)


def main():
    lanes = 3
    charges = lanes * schedule.SLOTS
    length, period = charge_period()
    path = period / charges
    print(f"charge path: run of {length} cycles, {period} with the next start, "
          f"{path:.1f} cycles per charge")
    print(f"{'class':8} {'L':>2} {'body':>5} {'lanes':>7} {'path':>6}  pace set by")
    slow = {}
    for la, lb in schedule.CLASSES:
        body = schedule.compile_body(la + lb)
        lane_rate = body["period"] / charges
        slow[(la, lb)] = "lanes" if body["period"] > period else "charge path"
        print(f"{CLASS_NAMES[(la, lb)]:8} {la + lb:2d} {body['period']:5d} {lane_rate:7.1f} "
              f"{path:6.1f}  {slow[(la, lb)]}")
    job = schedule.job_cycles(2, 2, lanes, 128)
    print(f"(d|d) job of 128 charges on the lanes: {job} cycles, {job / 128:.1f} per charge")
    margins = [cold_start_margin(shift) for shift in range(-3, 4)]
    print(f"second (d|d) body after idle: {min(margins)} to {max(margins)} cycles to spare")
    return 0 if slow[(2, 2)] == "lanes" and min(margins) > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
