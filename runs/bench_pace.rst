Bench on the full RTL and the lane pace check
=============================================

The first full-engine runs of the testbench stopped in eight of twelve runs on an RTL
assertion in oei_issue, which fired whenever the lanes reached the end of a (d|d) body
before the next body's charge packets were loaded (design-review finding R7)::

    %Error: rtl/oei_issue.sv:84: lanes wait for a charge packet inside a (d|d) job

Every (d|d) job therefore ended at its first wait, and neither the (d|d) results nor the
throughput figure were ever checked. With the check made non-fatal in a private copy, all
twelve runs passed bit for bit against the model, so the fault is the pace and not the
function.

Cause: the lanes need 76 operations per (d|d) charge, so three lanes run a 6-charge body in
152 cycles. The charge front end and Boys unit deliver six charges per 209 cycles, because
the Boys unit issues 33 operations a charge on one FMA. The engine runs at the Boys unit's
pace.

Fix of the check, not of the cause: the lane-wait property moved out of the RTL into the
project's own script scripts/pace_check.sh, which binds a monitor (tests/pace/) into
oei_issue, runs the workload and fails while the lanes miss any body start. The bench then
checks every result again. The cause stays open, with the fix that was studied: let the joint
front-end and Boys program issue Boys operations on the front end's FMA (about 24.5
operations per charge on each), which needs a register-aware scheduler, a second packet
buffer half and about 50 Boys registers.

=============================  ===================  ====================
figure                         before               after
=============================  ===================  ====================
bench runs passing             4 of 12              12 of 12
dd_cycles_per_charge           not reached          37.32
lane-cycles per charge (goal)  not reached          112 (at most 132)
missed (d|d) body starts       not counted          301 (pace check)
lane wait cycles in workload   not counted          16,401 of 71,654
=============================  ===================  ====================

Lines from the runs (signoff run --only lock,design,bench, and scripts/pace_check.sh)::

    PASS  bench        16 of 16 items passed, 106 s
    figures: bench_dd_cycles_per_charge=37.32 bench_lanes=3
    FIGURE dd_missed_body_starts 301
    FIGURE dd_lane_wait_cycles 16401
    PACE FAIL

Not run here: gate-level runs, coverage.

Release 1.2
-----------

The release 1.2 RTL (ecee94b) gives the Boys unit a second engine, a second packet buffer half
and two-word loader writes (Bengbu-OEI specification, section Charge path). The same script was
run on it and, from a worktree of 0acd6ea, on release 1.1's RTL, with the same testbench, monitor
and script:

=============================  ===================  ====================
figure                         release 1.1 RTL      release 1.2 RTL
=============================  ===================  ====================
dd_cycles_per_charge           37.320               28.556
workload end (ns)              184,744.7            166,807.1
missed (d|d) body starts       301                  0
lane wait cycles in workload   16,401               0
pace check                     PACE FAIL            PACE PASS
=============================  ===================  ====================

Two intermediate builds of release 1.2 missed body starts and are why the design has its last
two parts. With the second engine and one packet buffer half the run reached 30.378 cycles per
charge and 259 missed starts, since the next run waited for the lanes to take every packet. With
both halves and five single-word loader writes a packet, it reached 28.568 and one missed start,
at the second body of the first job, by 10 cycles. The workload run passed bit for bit in all
three builds, and the whole locked bench on the last. ``signoff run --only lock,design,bench``
on ecee94b::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 22 s
    PASS  bench        16 of 16 items passed, 41 s
    figures: bench_dd_cycles_per_charge=28.556 bench_lanes=3
