Release 1.1: make signoff from a clean clone
============================================

``make signoff`` ran in one piece in a clean clone of commit ae3bd94, under an empty build
folder, on this project's kind of machine (15 cores, 48,330 MB). The clone was not touched while
it ran. Two earlier starts of the same target are listed at the end; each was stopped and the
cause mended before this one began.

Flow
----

Stage times (the flow's own ``Elapsed time`` lines; 8 threads, the detailed route 12)::

    synthesis                 6:13   (1_1, 1_2, 1_synth)
    floorplan                 4:07
    placement                20:09   (global placement 9:51, resize 4:39, detailed 4:36)
    clock tree               27:40   (flow/cts_setup.tcl and flow/cts_finish.tcl, peak 3.2 GB)
    global route             27:55   (with the timing and slew repairs, peak 5.2 GB)
    detailed route           35:53   (12 threads, jemalloc, peak 21,181,108 KB)
    fill, final report, GDS  12:12

The placement and clock databases equal those of the earlier trials bit for bit (SHA-1 of
``3_place.odb`` d03ffbcd..., of ``4_cts.odb`` af238ff1...), so the flow repeats at its pinned
thread counts.

Clock tree (the hook's checks, placement parasitics)::

    cts: sinks by cells above them (after the repairs): 7 15770
    cts: sinks at SS 318.4 to 367.1 ps against a target of 345.0 +- 40 ps (after the repairs), 0 outside, 0 over 60 ps of slew
    cts: register port flops behind the test clock mux at SS 298.5 to 345.5 ps (shift)

Global route (runs/grt_repair_trial.rst gives the trials of this stage)::

    grt: before the timing repair
    worst slack max -52.99
    worst slack min -7.38
    [INFO RSZ-0094] Found 54 endpoints with setup violations.
    [INFO RSZ-0046] Found 278 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 16 hold buffers.
    grt: slew and load violators after pass 1: 16
    grt: slew and load violators after pass 2: 0
    grt: after the repairs
    worst slack max 11.51
    worst slack min 6.99

Detailed route, six passes to no violation, on 12 threads with jemalloc::

    [INFO DRT-0199]   Number of violations = 45524.
    [INFO DRT-0267] cpu time = 01:43:17, elapsed time = 00:09:13, memory = 4619.24 (MB), peak = 20637.05 (MB)
    [INFO DRT-0199]   Number of violations = 9033.
    [INFO DRT-0199]   Number of violations = 7616.
    [INFO DRT-0199]   Number of violations = 262.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 35:53.46[h:]min:sec. CPU time: user 22855.84 sys 489.88 (1084%). Peak memory: 21181108KB.

The peak (20.2 GiB) leaves 27.6 GB of the machine. Release 1.0's base route on the same
placement took 2:03:09 at the same thread count under glibc with a peak of 48,733,972 KB
(47,604 violations after pass 0, eight passes).

The flow's final report read setup +15.63 ps and no negative slack.

Routed clock tree
-----------------

``scripts/clock_report.tcl`` (the clock steps of ``make signoff``) on the routed base block with
its SPEF, each corner in a session of its own, run beside the ECO round from the same build
folder::

    CLOCK SS PASS: insertion 332.8 ps (limit 350), skew 49.8 ps (limit 80)
    CLOCK TT PASS: insertion 271.3 ps (limit 350), skew 43.1 ps (limit 80)
    CLOCK FF PASS: insertion 240.3 ps (limit 350), skew 40.9 ps (limit 80)
    PORTS SS PASS: 0 of 413 port registers further than 30 ps from the mean of 285.5 ps, worst -6.2 ps at u_result_out/rs_data[66]$_DFFE_PP_/CLK
    PORTS TT PASS: 0 of 413 port registers further than 30 ps from the mean of 232.0 ps, worst +4.8 ps at u_result_out/rs_tag[11]$_SDFFE_PP0P_/CLK
    PORTS FF PASS: 0 of 413 port registers further than 30 ps from the mean of 204.9 ps, worst +8.0 ps at u_result_out/rs_tag[11]$_SDFFE_PP0P_/CLK

At SS the latest sink is the write clock of scratch bank 2 (332.8 ps) and the earliest a staging
flop of the register port (283.1 ps); flops span 283.1 to 332.7 ps and the 18 macro pins 305.2
to 332.8 ps. Clock pin slew is at most 32.1 ps at TT (0 pins over 60 ps). The tree has 1,548
cells (1,304 buffers, 243 clock gates) and 12.3 / 14.0 / 19.0 mW of clock power at SS / TT /
FF. With placement parasitics the hook read 318.4 to 367.1 ps at SS, 34.3 ps more insertion
than routed; on release 1.0 the placement estimate had read about 28 ps more than routed. Release
1.0's routed tree read 367.6 / 305.7 / 275.7 ps of insertion and 92.6 / 93.2 / 95.3 ps of skew
(runs/signoff_sixth.rst).

ECO stage
---------

The ECO's repair session read the routed block with its own parasitics::

    eco: before, setup 15.6, hold 0.5
    eco: before, 1302 slew and capacitance violators

Hold (0.5 ps against ``ECO_SKIP_HOLD`` = 5) and the 1,302 pins over a slew or capacitance limit
called for a round. After global routing the same checks had found no violator, so the routed
wires, not the repair's reach, set them::

    slew repair at the slow corner, round 1: 88 drivers over the limit, 264 upsized or buffered
    slew repair at the slow corner, round 2: 1 drivers over the limit, 1 upsized or buffered
    [INFO RSZ-0046] Found 17 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 14 hold buffers.
    eco: 644 cells new, moved or resized; 1564 nets of their neighbours added
    eco: 15 nets with a wire cut on one of their own pins
    eco: 2934 nets touched, 1578 of them unrouted

The repair session took 4:24 (12:36:06 to 12:40:30 by its files). Its route session, a new one
from the saved global route on 6 threads with jemalloc, found no wire cut on its own pin
(``SPLIT PIN WIRES: 0``), met no DRT-1231 and routed in ten passes to no violation::

    [INFO DRT-0199]   Number of violations = 23382.
    [INFO DRT-0267] cpu time = 01:23:14, elapsed time = 00:14:45, memory = 4253.49 (MB), peak = 19435.39 (MB)
    [INFO DRT-0199]   Number of violations = 4968.
    [INFO DRT-0199]   Number of violations = 3833.
    [INFO DRT-0199]   Number of violations = 734.
    [INFO DRT-0199]   Number of violations = 179.
    [INFO DRT-0199]   Number of violations = 40.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:04:29, elapsed time = 00:34:47, memory = 4254.40 (MB), peak = 19435.39 (MB)

The session took 43 minutes (12:41:14 to 13:24:15) with a peak of 19.4 GB, which leaves 28.9 GB
of the machine; release 1.0's rounds had peaked at 39.7 to 41.1 GB. On the first ECO block the
clock report reads as on the base block (the ECO keeps the clock nets' wires)::

    CLOCK SS PASS: insertion 333.0 ps (limit 350), skew 49.9 ps (limit 80)
    CLOCK TT PASS: insertion 271.4 ps (limit 350), skew 43.2 ps (limit 80)
    CLOCK FF PASS: insertion 240.4 ps (limit 350), skew 41.0 ps (limit 80)

Second ECO round
----------------

The second round's repair session read the first ECO block with its own parasitics::

    eco: before, setup 15.7, hold 5.1
    eco: before, 52 slew and capacitance violators
    eco: 562 cells new, moved or resized; 2045 nets of their neighbours added
    eco: 0 nets with a wire cut on one of their own pins
    eco: 3196 nets touched, 2044 of them unrouted

Setup and hold met the gate; the 52 pins over the flow's 260 ps slew target called for the round.
Counted against sign-off's 320 ps, as the gate does since f9ea68f, they may not have; that count
was not made on this block.

Sign-off on the routed base block
---------------------------------

Beside the ECO rounds, the sign-off command ran on the base block, routed without any ECO
(``signoff run signoff/oei.toml -j 8 -D variant=base`` from the same clone, into a folder of its
own, without the hand-off views)::

    SIGNOFF FAIL oei (not signed off): 26 passed; failed: electrical, rebuilt, record; not applicable: lock, frozen, antenna, levels, faults
    FAIL  electrical   5 of 13 items passed, 715 s
            fail slew/func/SS: 45 pins over; worst u_boys/u_engine/_14173_/B1 0.3555 ns (at most 0.32), u_boys/u_engine/_13625_/A2 0.3554 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst u_boys/u_engine/_16437_/Y 23.66 fF (at most 23.04)
    PASS  slack        36 of 36 items passed, 720 s
    PASS  clocks       13 of 13 items passed, 1524 s
    PASS  equiv        6 of 6 items passed, 950 s
    PASS  rtl          6 of 6 items passed, 1826 s
    PASS  drc          3 of 3 items passed, 2338 s
    PASS  routing      6 of 6 items passed, 2418 s
    FAIL  record       18 of 20 items passed, 0 s
            fail excepted_endpoints: 3926, recorded as 3516 (within 0.02)
            fail power_mw: 123.47, recorded as 126.31 (within 2.53)

Setup meets by +14.8 ps at SS (``rs_ready`` into ``u_result_out/rs_data[44]``) and hold by
+0.47 ps at FF (``u_work_in/charge_ce`` into the charge memory's ``ce_in``), in both modes; hold
reads +21.2 ps at SS and +12.6 ps at TT. So with timing repaired after global routing the
routed block meets timing without an ECO, and what is left for the ECO is 45 pins over the
library's 320 ps slew and one over its capacitance, all in the Boys engine. The equivalence and
RTL checks pass on the routed netlist with the cloned clock gates. ``rebuilt`` failed because
this run had no hand-off views, and ``record`` because the recorded figures are release 1.0's
(a sign-off run with ``--record`` on the final block rewrites them). Power reads 123.47 mW at
TT, 11.40 mW of it in the clock, against 126.31 mW on release 1.0. IR drop reads 1.76%.
