Release 1.1: make signoff from a clean clone
============================================

``make signoff`` ran in one piece in a clean clone of commit ae3bd94, under an empty build
folder, on this project's kind of machine (15 cores, 48,330 MB), from 10:21:23 to 15:03:24
(4:42:01): the flow, both ECO rounds, the views, the sign-off run, every own check and both
read-backs. The clone was not touched while it ran. Two earlier starts of the same target were
stopped and their causes mended before this one began: 6a5b54f stopped in the global-route
repair with EST-0104 (runs/grt_repair_trial.rst), and 391bdc8 died of signal 11 in the
global-route stage under jemalloc (runs/route_memory.rst).

Result
------

The run's own table::

    signoff-flow       PASS   signoff-flow: sign-off judges variant eco2
    handoff-views      PASS
    signoff-run        FAIL   SIGNOFF FAIL oei (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna
    check-clock-SS     PASS   CLOCK SS PASS: insertion 332.9 ps (limit 350), skew 49.7 ps (limit 80)
    check-clock-TT     PASS   CLOCK TT PASS: insertion 271.3 ps (limit 350), skew 43.0 ps (limit 80)
    check-clock-FF     PASS   CLOCK FF PASS: insertion 240.4 ps (limit 350), skew 40.8 ps (limit 80)
    check-slvt         PASS   SLVT share 23.2% of 127618 cells, ceiling 28%
    check-reset-x      PASS   RESET X CHECK PASS on .../eco2/6_final.v
    check-scan-shift   PASS   SCAN SHIFT CHECK PASS: 16 chains, 15752 flops on build/checks/scan_shift/eco2/6_final.v
    check-floorplan    PASS   FLOORPLAN CHECK PASS
    check-pace         FAIL   PACE FAIL
    check-bump-sources PASS   BUMP SOURCES PASS: 360 feed points in signoff/oei.toml match the grid of ...
    ir-map             PASS   IR PASS
    ir-map-peak        FAIL   IR FAIL: the analysis stopped (exit 1): [ERROR PSM-0029] Cannot find instance u_boys/u_engine/g_misc...
    handoff-readback   PASS   READBACK PASS
    netlist-readback   PASS   NETLIST READBACK PASS: .../handoff/oei.v with oei_<corner>.spef and oei_<mode>.sdc, 6 sessions

* Sign-off failed only ``rebuilt``: the committed Liberty models were release 1.0's, and the
  new tree changes every clock arc (for example the capacitance of pin ``clk`` at SS, 5.07 fF in
  the committed model against 2.61 fF in the rebuilt one). The abstract was equal. 783d1f1 commits the run's models; ``signoff run
  --only rebuilt -D variant=eco2`` on the same build folder then passed (4 of 4 items). A run of
  ``make signoff`` from a clean clone of that commit has not been made, so SIGNOFF PASS from one
  piece is still to be shown.
* Every other group passed: slack 36 of 36 (setup +13.4 ps at SS, ``rs_ready`` into
  ``u_result_out/rs_data[44]``; hold +12.0 ps at FF in both modes, +30.1 at SS, +18.5 at TT),
  electrical 13 of 13 (worst slew 265.9 ps at SS against 320, worst load 22.56 fF against
  23.04), clocks 13 of 13, equiv and rtl 6 of 6 each, DRC, LVS, routing (0 violations), IR
  (1.77%), gate-level bench, bench, coverage and mutants. ``record`` wrote 18 figures
  (runs/signoff.csv).
* ``check-pace`` is R7, the listed miss.
* ``ir-map-peak`` ran beside the sign-off run before the sign-off power table existed and
  stopped; ``ir-map`` at 1.0 times passed two minutes later. b313d2e runs both IR maps after the
  sign-off run. ``make ir-map-peak FLOW_VARIANT=eco2``, run afterwards in the same clone with
  the run's power table (216 s, 3.5 GB, 4 threads), passed::

      VDD worst 11.02 mV (1.57%) at u_sequencer/u_lanes/u_scratch.u_scratch_mem[0].u_bank/u_macro (92.6, 16.1), bumps deliver 176.1 mA
      VSS worst 11.27 mV (1.61%) at u_sequencer/u_lanes/u_scratch.u_scratch_mem[3].u_bank/u_macro (131.0, 16.1), bumps deliver 176.1 mA
      IR PASS

  The figures are estimates: the macros have abstract views with typical power only.
* The netlist read-back in functional mode agreed with sign-off within 0.55 ps::

      func   SS         12.94     13.36     30.06     30.06  unannotated 0, unconstrained 2
      func   TT        164.71    164.41     18.47     18.47  unannotated 0, unconstrained 2
      func   FF        247.18    246.63     11.98     11.98  unannotated 0, unconstrained 2
      shift  SS        191.49    191.49     29.17     27.80  (not compared)
      shift  TT        393.97    393.97     20.43     16.38  (not compared)
      shift  FF        509.07    509.07     12.31     11.98  (not compared)

* The step table printed ``sign-off variant: none``, read before the flow had written the file;
  783d1f1 reads it when the table is printed.

Memory: every detailed route of the run left more than 8 GiB free. The peaks were 21.2 GB (base,
12 threads), 19.4 GB (first ECO round, 6 threads) and 19.4 GB (second round, 6 threads).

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
Counted against sign-off's 320 ps, as the gate did in f9ea68f, they may not have; that count was
not made on this block. 0acd6ea puts the gate back on the 260 ps target, so that the release's
block keeps both rounds and the hand-off models that came from it.

Hand-off read-back
------------------

``make handoff-readback`` (``scripts/handoff_readback.py``) read the views of the final block
(``eco2``) beside the platform: the abstract and each model in a top of one instance, one corner a
session, the flat layout with its SPEF and the functional SDC, and the GDS in KLayout. Its
report, less the first line (the views' folder)::

    ABSTRACT (oei.lef)
    outline    223.56 x 223.29 um, class BLOCK
    north      407 signal pins on M5, 43.212 to 149.196 um along the edge
    south       34 signal pins on M5, 12.012 to 184.812 um along the edge
    west        87 signal pins on M4, 7.884 to 133.260 um along the edge
    VDD         34 M9 pin shapes, 1.92 to 1.92 um wide
    VSS         35 M9 pin shapes, 1.92 to 1.92 um wide
    bumps      16 pads wholly on the outline, each over 2 to 3 pin shapes of its own net
    blocked    whole outline on M1, M2, M3, M4, M5, M6, M7, M8, M9, LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP

    GDS (oei.gds)
    top cell   oei, bounding box 0 0 223.56 223.29 um
    labels     530 of 530 abstract pins labelled in the GDS on their own layer and shape
    empty      3 cells without shapes: fakeram7_64x256, fakeram_256x128, fakeregfile_64x64

    PORT SLACK (ps) against the budgets, from the models in a top of one instance, and the model
    less the flat layout's slack at the same ports (worst and best port of each group)
    corner group             clock    budget ns ports    setup     hold  flat setup  flat hold   setup vs flat    hold vs flat
    SS     work input        clk           0.48   259    179.8    111.1       119.1       68.9      +51 to +61      +40 to +49
    SS     rs_ready          clk           0.48     1     81.3    124.6        13.4       85.6      +68 to +68      +39 to +39
    SS     router outputs    clk           0.48   147    244.7    151.3       263.9      111.9      -27 to -19      +38 to +65
    SS     register inputs   reg_clk          5    50   4482.9     72.3      4445.0       46.8      +23 to +38      +18 to +32
    SS     register outputs  reg_clk          5    33   4792.9    140.2      4809.3      107.0      -17 to -16      +31 to +35
    SS     scan inputs       clk         0.5333    16    230.1     69.9       173.0       34.4      +48 to +65      +28 to +46
    SS     scan outputs      clk         0.5333    16    135.4    171.2       140.5      137.2       -17 to -5      +34 to +60
    SS     mean arrival clk 271.9 ps, reg_clk 137.4 ps; not budgeted: reg_rst_n, rst_n
    TT     work input        clk           0.48   259    276.3     70.8       228.9       37.3      +39 to +47      +34 to +38
    TT     rs_ready          clk           0.48     1    215.0     80.4       164.4       47.0      +51 to +51      +33 to +33
    TT     router outputs    clk           0.48   147    343.4    108.6       356.6       80.1      -18 to -13      +28 to +49
    TT     register inputs   reg_clk          5    50   4627.7     44.4      4600.0       26.3      +17 to +28      +15 to +23
    TT     register outputs  reg_clk          5    33   4849.4     95.1      4860.1       71.8      -11 to -11      +22 to +25
    TT     scan inputs       clk         0.5333    16    288.8     50.1       244.9       25.6      +37 to +45      +25 to +38
    TT     scan outputs      clk         0.5333    16    222.1    119.7       225.1       95.8       -12 to -3      +24 to +43
    TT     mean arrival clk 223.1 ps, reg_clk 105.5 ps; not budgeted: reg_rst_n, rst_n
    FF     work input        clk           0.48   259    324.7     49.7       284.3       20.1      +33 to +40      +30 to +32
    FF     rs_ready          clk           0.48     1    288.4     52.2       246.6       22.0      +42 to +42      +30 to +30
    FF     router outputs    clk           0.48   147    394.7     84.3       405.3       62.0      -14 to -10      +21 to +40
    FF     register inputs   reg_clk          5    50   4703.4     28.0      4680.9       13.8      +14 to +23      +14 to +18
    FF     register outputs  reg_clk          5    33   4881.5     68.7      4889.3       51.2        -8 to -8      +17 to +19
    FF     scan inputs       clk         0.5333    16    322.4     37.4       284.8       13.2      +31 to +38      +24 to +34
    FF     scan outputs      clk         0.5333    16    274.6     89.9       277.0       71.5        -9 to -2      +18 to +33
    FF     mean arrival clk 198.4 ps, reg_clk 88.3 ps; not budgeted: reg_rst_n, rst_n


    READBACK PASS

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

The second round's route session took 34 minutes (13:39 to 14:13 by its files; detailed route
27:46, peak 19,441 MB) to no violation, and the step ``signoff-flow`` ended at 14:22:24, 4:01
after the start.
