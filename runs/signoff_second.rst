Second whole sign-off run
=========================

``make signoff THREADS=12`` ran from a clean clone of commit d0bcbe7 into an empty build folder.
It rebuilt the block to GDS (``route_second.rst``, 2 hours 41 minutes), ran
``signoff run signoff/oei.toml -j 12 --record`` on the routed layout in both modes at SS, TT and
FF (35 minutes), and then the project's own checks, the IR map and the hand-off views. The run
ended ``SIGNOFF FAIL``. Eight checks failed, and seven of them only because the pending list
still held rows from the first pass for checks that now pass (``nothing fails under the pending
row oei:ir: remove the row``). The eighth is ``drc``, which had no row.

Results
-------

====================  ========================================================================
check                 result
====================  ========================================================================
design, bench         pass (16 of 16 items)
coverage              pass (lines 99.685%, branches 99.743%)
mutants               pass (28 of 30, 19 of 20)
gatesim               pass, every run on both netlists from three random starts and all ones
size, structure       pass (128,735 synthesized cells, 114,225 of them logic)
equiv                 pass (15,773 registers, 180 outputs, 1,824 macro inputs)
crossings             pass (2,902 crossings, none unlisted)
placement, macros     pass (legal, taps within 12.4 um)
grid                  pass (both nets fed and whole)
parasitics, corners   pass (no net without parasitics at SS, TT or FF)
sdc, constrained      pass (no unconstrained endpoint, 12 exceptions with reasons)
power                 pass (82.2 mW on the workload at TT, 59.1 mW of it in the macros with
                      their floors)
ir                    pass (1.65% on VDD, 1.57% on VSS against 2.4%)
goals                 pass (111.96 lane-cycles per (d|d) charge against 132)
rtl                   open (4,645 of 15,753 registers, see ``rtl_pairing.rst``)
routing               open (8,420 router violations, 593 shorts)
lvs                   open (276 shorts, no open net)
drc                   fail (756 markers in 14 rules on 111 of 552 windows)
slack                 open (setup -130 ps at SS in func, hold -28 ps at FF)
clocks                open (clock slew 134 ps at TT against 60 on 78 pins)
electrical            open (3,379 pins over the slew limit at SS in func)
====================  ========================================================================

Power and IR drop are estimates, since the macros have a typical view only and count at their
floors of 4 mW and 1.5 mW.

Timing
------

=========  ==========  =========  ===========  ==========
corner     func setup  func hold  shift setup  shift hold
=========  ==========  =========  ===========  ==========
SS (ns)    -0.130      -0.018     0.127        -0.019
TT (ns)    0.162       -0.021     0.345        -0.022
FF (ns)    0.236       -0.027     0.469        -0.028
=========  ==========  =========  ===========  ==========

The worst setup path in func mode ends on a scan input. Hold repair put three HB4xp67 cells on a
long hop of a scan chain, and each drives about 18 fF of routed wire at over 400 ps of slew::

    0.3917 ^ u_sequencer/mem_wdata[163]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.6586 ^ hold18161/Y (HB4xp67_ASAP7_75t_R)
    1.0581 ^ hold15957/Y (HB4xp67_ASAP7_75t_R)
    1.4801 ^ hold18162/Y (HB4xp67_ASAP7_75t_R)
    1.5052 ^ u_pair_setup/cw_data[205]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
   -0.1305   slack (VIOLATED)

The launching flop is clocked at 322 ps through five delay buffers of the register tree, and the
capturing one at 382 ps (1.449 ns less one period) behind the pair setup gate. Of 37 failing
endpoints, all five in the report are fed the same way. The hold misses at FF fall mostly on
paths into the pair setup unit, whose leaves come latest in the tree, and on ``scan_in[8]``.

The worst hold path at FF starts at a scan input. Its input delay counts from the clock of a
lanes register at 232 ps, and the capturing flop in the Boys unit is clocked at 282 ps, so the
port buffer alone cannot cover the hold time::

    0.2319 v input external delay
    0.2536 v input2090/Y (BUFx2_ASAP7_75t_L)
    0.2666 v u_boys/packet[3][140]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
    0.2815 ^ u_boys/packet[3][140]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    0.2935   data required time
   -0.0269   slack (VIOLATED)

Clock tree
----------

``scripts/clock_report.tcl`` read the routed tree one corner per session with the flow's SPEF::

    clk at SS: 15688 sinks (18 macro pins)
      flop       315.2 to   461.0 ps, median   377.8 ps
      macro      333.6 to   420.2 ps, median   409.5 ps
    CLOCK SS FAIL: insertion 461.0 ps (limit 350), skew 145.8 ps (limit 80)
    CLOCK TT FAIL: insertion 392.4 ps (limit 350), skew 141.7 ps (limit 80)
    CLOCK FF FAIL: insertion 359.9 ps (limit 350), skew 142.2 ps (limit 80)

The tree change of ``cts_trial4.rst`` is in the flow for the next pass.

Design rules
------------

The deck found 211 markers of M4.W.3 to M7.W.3 (a width that is an even multiple of the minimum).
Their edges are 48 nm tall on M4, twice the minimum width, which is the clock trunks' double-width
rule of ``flow/cts_finish.tcl``. The rule now doubles the spacing only. The other markers (bends,
spacing, via spacing) cluster around the Boys unit near (160, 180), where the router left most of
its violations. The router's rect-only markers on M4 and M5 lie on clock nets and the ``clk``
pin, and are likely from the same rule.

Own checks
----------

``make signoff`` ran every step to its end, 3 hours 40 minutes in all, and printed::

    step               result last line of build/signoff/steps/STEP.log
    signoff-flow       PASS   Total                           9598          47663
    signoff-run        FAIL   SIGNOFF FAIL oei (not signed off): 13 passed; failed: power, ir, drc, corners, parasitics, sdc, cons
    check-clock-SS     FAIL   CLOCK SS FAIL: insertion 461.0 ps (limit 350), skew 145.8 ps (limit 80)
    check-clock-TT     FAIL   CLOCK TT FAIL: insertion 392.4 ps (limit 350), skew 141.7 ps (limit 80)
    check-clock-FF     FAIL   CLOCK FF FAIL: insertion 359.9 ps (limit 350), skew 142.2 ps (limit 80)
    check-slvt         PASS   SLVT share 24.2% of 126179 cells, ceiling 28%
    check-reset-x      PASS   RESET X CHECK PASS on .../6_final.v
    check-scan-shift   PASS   SCAN SHIFT CHECK PASS: 16 chains, 15771 flops on build/checks/scan_shift/base/6_final.v
    check-floorplan    FAIL   Error: check_floorplan.tcl, 335 invalid command name "odb::dbWireShapeItr"
    check-pace         FAIL   PACE FAIL
    check-bump-sources PASS   BUMP SOURCES PASS: 360 feed points in signoff/oei.toml match the grid of .../6_final.odb
    ir-map             FAIL   IR FAIL: the VDD bumps deliver 93.0 mA, but the cells are given 86.1 mA; the VSS bumps deliver 99.4
    handoff-views      PASS   oei_shift.sdc            1945  cp constraints/oei_shift.sdc

Two of the failures were faults of the project's own scripts on a routed layout, which the first
pass never had:

- ``scripts/check_floorplan.tcl`` used an iterator that has no Tcl binding. It now decodes each
  wire (0466448). Run again on this layout: ``FLOORPLAN CHECK PASS``, utilization 53.7%, 16
  chains of 985 or 986 flops, no signal net above M7. With M6 given as the top signal layer
  the same decoding counted 1,858 nets above it, so the check can fail.
- ``scripts/ir_map.py`` counted nodes under two overlapping feed squares twice
  (``ir_second.rst``). Run again on this layout: ``IR PASS``, 1.07% on VDD and 1.24% on VSS.

The clock checks and the pace check fail on the design, and stand in the pending list.

Pending list
------------

The pending list was rewritten from this run's failures (``signoff/pending``). The rows for
``power``, ``ir``, ``corners``, ``parasitics``, ``sdc``, ``constrained`` and ``exceptions`` are
gone, and ``drc`` has a row. ``signoff run`` on the same layout with the new list
(``--out build/signoff/oei_pending``, 36 minutes) ended::

    SIGNOFF OPEN oei (not signed off): 21 passed; open: rtl, routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

What failed or went unchecked:

- DRC ran on 111 of 552 windows, as the command draws them. The other windows were not checked.
- LVS traced metal and vias to cell pins. ASAP7 has no LVS deck, so no device was extracted.
- The ``rtl`` figure is that of the synthesis before b39c309.
