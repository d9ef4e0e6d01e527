Release 1.1: make signoff of 0acd6ea in one piece
==================================================

``make signoff`` ran in one piece in a clean clone of commit 0acd6ea, under an empty build
folder, on this project's kind of machine (15 cores, 48,330 MB), from 15:32:05 to 19:13:24
(3:41:19): the flow, both ECO rounds, the hand-off views, the sign-off run, every own check, both
IR maps and both read-backs. The clone was not touched while it ran. Beside it ran only a
four-minute IR map on the earlier run's block during synthesis, and short reads of its results.

0acd6ea differs from ae3bd94, whose one-piece run is recorded in runs/release_1_1.rst, in the
committed Liberty models (that run's, 783d1f1), the order of the last steps (the IR maps after
the sign-off run, b313d2e), the step table and comments. f9ea68f had raised the global-route
hold margin to 15 ps and counted the ECO gate's slew against 320 ps; 0acd6ea puts both back
(8 ps and the flow's 260 ps target), since either gives another layout, whose models would no
longer equal the committed ones, and neither had been run.

Result
------

The run's own table::

    sign-off variant: eco2

    step               result last line of build/signoff/steps/STEP.log
    signoff-flow       PASS   signoff-flow: sign-off judges variant eco2
    handoff-views      PASS   oei_synth.v          16317345  cp .../eco2/1_2_yosys.v
    signoff-run        PASS   SIGNOFF PASS oei: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    check-clock-SS     PASS   CLOCK SS PASS: insertion 332.9 ps (limit 350), skew 49.7 ps (limit 80)
    check-clock-TT     PASS   CLOCK TT PASS: insertion 271.3 ps (limit 350), skew 43.0 ps (limit 80)
    check-clock-FF     PASS   CLOCK FF PASS: insertion 240.4 ps (limit 350), skew 40.8 ps (limit 80)
    check-slvt         PASS   SLVT share 23.2% of 127618 cells, ceiling 28%
    check-reset-x      PASS   RESET X CHECK PASS on .../eco2/6_final.v
    check-scan-shift   PASS   SCAN SHIFT CHECK PASS: 16 chains, 15752 flops on build/checks/scan_shift/eco2/6_final.v
    check-floorplan    PASS   FLOORPLAN CHECK PASS
    check-pace         FAIL   PACE FAIL
    check-bump-sources PASS   BUMP SOURCES PASS: 360 feed points in signoff/oei.toml match the grid of ...
    handoff-readback   PASS   READBACK PASS
    ir-map             PASS   IR PASS
    ir-map-peak        PASS   IR PASS
    netlist-readback   PASS   NETLIST READBACK PASS: .../handoff/oei.v with oei_<corner>.spef and oei_<mode>.sdc, 6 sessions
    make: *** [flow/signoff.mk:120: signoff] Error 1

* The sign-off command passed on the final block: ``SIGNOFF PASS oei: 28 passed``. ``rebuilt``
  passed (4 of 4 items): the abstract and the three models that the run built are equal, byte
  for byte, to the committed ones in ``handoff/``. ``lock`` was not applicable in the clone,
  which has no reference copy of the locked limits; in the working checkout ``signoff run
  --only lock`` passed (2 of 2 items) on the same day.
* ``check-pace`` is R7, the listed miss in ``signoff/pending``::

      FIGURE dd_missed_body_starts 301
      FIGURE dd_lane_wait_cycles 16401
      PACE FAIL

  ``make signoff`` therefore exits 1, on that step alone.
* The run's ``signoff run --record`` rewrote ``runs/signoff.csv`` equal to the committed file
  (the clone's ``git status`` was clean afterwards).

Repeat of the earlier run
-------------------------

Every database of the flow and of both ECO rounds equals that of ae3bd94's run: the SHA-1 of
``6_final.def`` is a61d359f6d32... (base), 97194789b555... (``eco``) and 3caffb2b0469... (``eco2``)
in both, and so are ``6_final.v`` of each variant and the intermediate databases compared
(``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``). The
SPEF files differ only in their date line, and the synthesized netlist only in the source paths
of its attributes. Of the 98 figures in sign-off's ``report.json`` only ``rtl_simulation_s``
differs (7.16 s against 7.23 s). The read-back report is equal line for line.

Flow
----

Stage times (the flow's own ``Elapsed time`` lines; 8 threads, the detailed route 12). The run
was faster than ae3bd94's (4:42), during whose ECO rounds a sign-off run on the base block and
the clock checks had shared the machine::

    synthesis                 4:41   (1_1, 1_2, 1_synth)
    floorplan                 2:27
    placement                16:17   (global placement 8:35, resize 3:51, detailed 3:00)
    clock tree               17:02   (peak 3.2 GB)
    global route             17:43   (with the timing and slew repairs, peak 5.1 GB)
    detailed route           26:15   (12 threads, jemalloc, peak 21,168,032 KB)
    fill, final report, GDS   8:19

Global route, as in ae3bd94's run::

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

Routes
------

Each detailed route at its pinned thread count, by the router's own lines and the files' times::

    route                    threads  session        detailed route  peak (router)   passes  left
    base                     12       26:15          22:58           20,672 MB       6       0
    first ECO round          6        17:08-17:38    24:22           19,447 MB       10      0
    second ECO round         6        17:49-18:18    23:15           19,447 MB       12      0

Every route left more than 28 GB of the machine's 48,330 MB. The machine had a 16 GB swap file,
which held 8 KB before and after the run. Neither ECO route met DRT-1231,
and each routed in its own session from the ECO's saved global route.

First ECO round (repair session 17:05 to 17:08)::

    eco: before, setup 15.6, hold 0.5
    eco: before, 1302 slew and capacitance violators
    eco: 644 cells new, moved or resized; 1564 nets of their neighbours added
    eco: 15 nets with a wire cut on one of their own pins
    eco: 2934 nets touched, 1578 of them unrouted

Second ECO round (repair session 17:46 to 17:49)::

    eco: before, setup 15.7, hold 5.1
    eco: before, 52 slew and capacitance violators
    eco: 562 cells new, moved or resized; 2045 nets of their neighbours added
    eco: 0 nets with a wire cut on one of their own pins
    eco: 3196 nets touched, 2044 of them unrouted

The step ``signoff-flow`` ended at 18:26:31 (2:54 after the start), the views at 18:29:23.

Sign-off run
------------

``signoff run signoff/oei.toml -j 8 --record -D variant=eco2`` (the step ``signoff-run``),
18:29 to 19:03::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  placement    4 of 4 items passed, 46 s
    PASS  structure    6 of 6 items passed, 47 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  grid         7 of 7 items passed, 76 s
    PASS  bench        16 of 16 items passed, 114 s
    PASS  crossings    5 of 5 items passed, 126 s
    PASS  coverage     9 of 9 items passed, 170 s
    PASS  lvs          7 of 7 items passed, 331 s
    PASS  electrical   13 of 13 items passed, 581 s
    PASS  parasitics   3 of 3 items passed, 583 s
    PASS  slack        36 of 36 items passed, 585 s
    PASS  corners      11 of 11 items passed, 585 s
    PASS  equiv        6 of 6 items passed, 1036 s
    PASS  macros       15 of 15 items passed, 1208 s
    PASS  exceptions   3 of 3 items passed, 1363 s
    PASS  constrained  19 of 19 items passed, 1363 s
    PASS  clocks       13 of 13 items passed, 1363 s
    PASS  sdc          23 of 23 items passed, 1363 s
    PASS  rtl          6 of 6 items passed, 1427 s
    PASS  gatesim      24 of 24 items passed, 1613 s
    PASS  power        4 of 4 items passed, 1661 s
    PASS  ir           2 of 2 items passed, 1889 s
    PASS  drc          3 of 3 items passed, 1939 s
    PASS  routing      6 of 6 items passed, 1949 s
    PASS  mutants      2 of 2 items passed, 2018 s
    SIGNOFF PASS oei: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Its figures: setup +13.4 ps at SS in mode ``func`` (+164.4 ps at TT, +246.6 ps at FF), +191.5 ps
at SS in mode ``shift``; hold +12.0 ps at FF in both modes, +30.1 ps (func) and +27.8 ps (shift)
at SS, +18.5 and +16.4 ps at TT; clock pin slew 26.7 ps at TT (0 of 15,752 pins over 60 ps); port
skew at SS 20.9 ps on ``clk`` (limit 53.3) and 25.9 ps on ``reg_clk``; 127,618 placed cells,
utilization 56.9%; 0 router violations, 0 DRC violations, no short and no open; power 123.5 mW
at TT (79.8 mW in macros with their floors, 11.4 mW in the clock); IR drop 1.73% on VDD and
1.77% on VSS against 2.4%. Power and IR are estimates on the macros' typical-only views.

Release run
-----------

After ``make signoff`` had ended, the release bars ran on the same block from the same clone,
into a folder of their own, from 19:16 to 19:50::

    signoff run signoff/oei.toml --release -j 8 -D variant=eco2 --out build/signoff/release

Every group passed as in the sign-off run, with the record check added::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS oei: 29 passed; not applicable: lock, frozen, antenna, levels, faults

IR maps
-------

Both maps read the sign-off run's power table, now that they run after it::

    ir-map       power 98.6 mW, 1 times 98.6 mW, of which 8.1 mW raise 6 of 12 macros to their floors
                 VDD worst 8.81 mV (1.26%), VSS worst 9.02 mV (1.29%), bumps deliver 140.9 mA; IR PASS
    ir-map-peak  power 123.3 mW, 1.25 times 98.6 mW, of which 8.1 mW raise 6 of 12 macros to their floors
                 VDD worst 11.02 mV (1.57%), VSS worst 11.27 mV (1.61%), bumps deliver 176.1 mA; IR PASS

In ae3bd94's run the map at 1.0 times, run beside the sign-off run, had read 117.3 mW and
167.5 mA from a table still being written (1.27% and 1.31%), and the map at 1.25 times had
stopped. The picture of the map at 1.25 times is ``ir_map_release_1_1_peak.png``.

Read-backs
----------

The hand-off read-back report equals that of ae3bd94's run line for line (runs/release_1_1.rst,
section Hand-off read-back; least flat margins: setup +13.4 ps at SS on ``rs_ready``, hold
+13.2 ps at FF on the scan inputs). The netlist read-back::

    mode   corner     setup  sign-off      hold  sign-off  (ps)
    func   SS         12.94     13.36     30.06     30.06  unannotated 0, unconstrained 2
    func   TT        164.71    164.41     18.47     18.47  unannotated 0, unconstrained 2
    func   FF        247.18    246.63     11.98     11.98  unannotated 0, unconstrained 2
    shift  SS        191.49    191.49     29.17     27.80  unannotated 0, unconstrained 26729 (not compared: OpenSTA leaves gated registers untimed)
    shift  TT        393.97    393.97     20.43     16.38  unannotated 0, unconstrained 26729 (not compared: OpenSTA leaves gated registers untimed)
    shift  FF        509.07    509.07     12.31     11.98  unannotated 0, unconstrained 26729 (not compared: OpenSTA leaves gated registers untimed)
    NETLIST READBACK PASS: .../handoff/oei.v with oei_<corner>.spef and oei_<mode>.sdc, 6 sessions

The layout picture ``layout_release_1_1.png`` (``scripts/layout_picture.py`` on the final
``eco2`` DEF) shows the final block, cells coloured by unit.

CI
--

``.ci/run`` ran from a clean clone of 91e50b2 with an empty HOME on the idle machine and passed
in 1,118 seconds (``CI rc=0``), ending with the bench's early sign-off::

    SIGNOFF PARTIAL oei (not signed off): 4 passed; not applicable: lock; not run: ...
