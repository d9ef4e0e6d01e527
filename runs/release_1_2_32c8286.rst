Release 1.2: make signoff of 32c8286
====================================

``make signoff`` ran in a clean clone of 32c8286 (RTL of e29b493, ECO stage of ed50ba8), with an
empty build folder and the locked limits beside the clone, on this project's kind of machine (15
cores, 48 GB). It started at 15:13. This machine routed more slowly than the one of
runs/release_1_2_eco.rst: the base detailed route took 43:26 (36:47 there).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - clock tree
     - sinks at SS 335.5 to 380.8 ps against 345 +- 40 ps, as on 603f87e
   * - base block, final report
     - written about 3:06 after the start; detailed route 0 violations, 43:26, peak 23,810 MB on
       12 threads
   * - first ECO round
     - read setup +11.8 ps, hold -3.8 ps, one slow clock leaf net and 212 slew and capacitance
       violators; 59 cells and 411 nets, as by hand on 603f87e's block; route clean after 4
       passes (25:35 on 6 threads, peak 22,419 MB)
   * - second ECO round
     - read setup +11.7 ps, hold -0.0 ps and 15 violators; 525 cells and 3,079 nets, as by hand
       on 603f87e's block

Each ECO round touched the same cells and nets as the rounds run by hand on 603f87e's block, so
the run repeats that layout.

RTL check on the second round's netlist
---------------------------------------

Sign-off's rtl check failed on the second ECO block of 603f87e (151 register points, 14 scratch
macro clock inputs, 12 netlist registers without a partner, among them ``u_boys.predicate1`` and
eight clock gate copies; runs/release_1_2_eco.rst), and passed on the first. The second round's
netlist is complete once its repair session has written ``5_3_eco_grt.odb``, since the route that
follows changes wires and fill only. That database of this run, copied as ``6_final.odb`` of a
variant of its own, was checked alone::

    signoff run signoff/oei.toml --only rtl -D variant=eco2grt --out build/signoff/rtl_eco2grt -j 4
    PASS  rtl          7 of 7 items passed, 653 s
            note: not a full proof: 1 of 62023 compare points rest on 20000 random cycles
                  (u_boys.u_engine1.g_misc.u_misc.s2_seed_product[22])

The clock gates and the predicate registers have the same connections in the first and the
second block: every clock gate's CLK, ENA and SE traced back four cells, and the fan-in of
``u_boys.predicate1`` and ``u_boys.u_engine.stage_predicate[0]`` four cells deep, are equal in
both. The failure of the earlier run was therefore not repeated on the same netlist, and its
cause is still not known. That run shared the machine with other sign-off work; whether the
check's time-outs differ with load has not been tested.

Own checks on the final block
-----------------------------

The run went on to the second ECO block (``eco2``), built the hand-off views from it, and started
the sign-off run and the own checks side by side. At the time of this record these steps had
reported (``build/signoff/steps/STEP.log``)::

    check-clock-SS     FAIL   CLOCK SS FAIL: insertion 378.7 ps (limit 350), skew 79.4 ps (limit 80)
                              PORTS SS FAIL: 104 of 413 port registers further than 30 ps from the mean of 297.3 ps
    check-clock-TT     FAIL   CLOCK TT PASS: insertion 319.2 ps (limit 350), skew 78.7 ps (limit 80)
                              PORTS TT FAIL: 115 of 413 port registers further than 30 ps from the mean of 243.6 ps
    check-clock-FF     FAIL   CLOCK FF FAIL: insertion 290.7 ps (limit 350), skew 80.3 ps (limit 80)
                              PORTS FF FAIL: 115 of 413 port registers further than 30 ps from the mean of 216.7 ps
    check-slvt         PASS   SLVT share 19.6% of 159602 cells, ceiling 28%
    check-reset-x      PASS   RESET X CHECK PASS on .../eco2/6_final.v
    check-scan-shift   PASS   SCAN SHIFT CHECK PASS: 16 chains, 19822 flops on build/checks/scan_shift/eco2/6_final.v
    check-floorplan    FAIL   FAIL utilization 65.9% over 65%
    check-pace         PASS   PACE PASS (dd_missed_body_starts 0, dd_lane_wait_cycles 0)
    check-bump-sources PASS   BUMP SOURCES PASS: 360 feed points in signoff/oei.toml match the grid of .../eco2/6_final.odb
    handoff-readback   PASS   READBACK PASS

The clock steps fail on the tree (runs/clock_release_1_2_routed.rst): at FF the skew is 0.3 ps
over its limit as well. The floorplan check holds the final block to the project's own ceiling of
65% utilization (scripts/check_floorplan.tcl), which release 1.2's final block exceeds by 0.9 points (61.1%
at the start, against the specification's 53%); that ceiling has not been revisited. The pace
check passes, so R7 is met on release 1.2's layout and its row has left ``signoff/pending``. 

The sign-off run (``signoff run --record -D variant=eco2``) had by then passed 28 checks: rebuilt
(4 of 4: the views built from this block equal, byte for byte, those committed in ``handoff/``),
lock (3 of 3, with the locked limits beside the clone), size, placement, design, structure,
bench, grid, coverage, crossings, LVS, electrical (13 of 13), parasitics, slack (36 of 36),
corners, macros, power, exceptions, constrained, clocks, SDC, equiv, IR and gate simulation.
DRC (3 of 3), mutants (2 of 2) and rtl (7 of 7, 2,741 s into the run) passed next, so the rtl
failure of the earlier run on the same layout did not repeat on the final block either. Routing
and record had not reported, nor had the IR maps and the netlist read-back, and they are not
recorded here.
