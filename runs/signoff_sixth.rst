Sixth pass: sign-off on the ECO block
=====================================

The flow and the first ECO round of this pass are in runs/route_sixth.rst. This record covers the
steps of ``make signoff`` after them, in the same clean clone.

First sign-off run, on variant ``eco``
--------------------------------------

The steps ran one by one in ``make signoff``'s order (flow files of 029eb29), from a script
outside the repository, as on the fifth pass: the rebuilt abstract and timing models were copied
into the clone's ``handoff/`` (``make handoff-commit``) between the views step and the sign-off
run, and the pending list was set before the sign-off run (commit 6058c7f) from STA of the ECO
block with the flow's SPEF (no slew or capacitance violator, 56.6 ps at the worst clock pin at
TT). The hold figures of that STA were not used (runs/route_sixth.rst).

The step table::

    step               result last line of build/signoff/steps/STEP.log
    signoff-flow       PASS   (the first ECO round, routed to 0 violations)
    handoff-views      PASS   oei_synth.v          16350603  cp .../eco/1_2_yosys.v
    signoff-run        FAIL   SIGNOFF FAIL oei (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna,
    check-clock-SS     FAIL   CLOCK SS FAIL: insertion 367.5 ps (limit 350), skew 92.6 ps (limit 80)
    check-clock-TT     FAIL   CLOCK TT FAIL: insertion 305.7 ps (limit 350), skew 93.2 ps (limit 80)
    check-clock-FF     FAIL   CLOCK FF FAIL: insertion 275.7 ps (limit 350), skew 95.2 ps (limit 80)
    check-slvt         PASS   SLVT share 22.9% of 127538 cells, ceiling 28%
    check-reset-x      PASS   RESET X CHECK PASS on .../eco/6_final.v
    check-scan-shift   PASS   SCAN SHIFT CHECK PASS: 16 chains, 15752 flops on build/checks/scan_shift/eco/6_final.v
    check-floorplan    PASS   FLOORPLAN CHECK PASS
    check-pace         FAIL   PACE FAIL
    check-bump-sources PASS   BUMP SOURCES PASS: 360 feed points in signoff/oei.toml match the grid of .../eco/6_final.odb

    ir-map             PASS   IR PASS
    ir-map-peak        PASS   IR PASS

The own IR map read 1.27% on VDD and 1.30% on VSS at the workload's power, and 1.59% and 1.62%
at 1.25 times (estimates).

The verdict::

    SIGNOFF FAIL oei (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, levels, faults, record

What passed that was open on the fifth pass:

- ``electrical`` (13 of 13): no pin over the slew limit at any corner, the worst
  ``u_boys/u_engine/_14355_/A2`` at 308 ps at SS (320); no pin over its capacitance, the worst
  ``u_boys/u_engine/_16437_/Y`` at 22.61 fF at FF (23.04).
- ``clocks`` (13 of 13): clock pin slew 56.593 ps at TT at ``u_contract.rw_index[13]``
  (60); port skew 41.2 ps at SS against 53.3.

What failed: ``slack``, 34 of 36 items::

    fail hold/func/FF -0.000735 ns (at least 0), wk_valid to u_work_in/beat_data[145]$_DFFE_PP_/D; 1 of 33318 endpoints miss, by 0.000735 ns in all
    fail hold/shift/FF -0.000821 ns (at least 0), wk_valid to u_work_in/beat_data[145]$_DFFE_PP_/D; 1 of 33332 endpoints miss, by 0.000821 ns in all

One input port path misses hold at FF by 0.7 ps in both modes. The ECO round had repaired hold to
+5.0 ps with the parasitics of the block before its reroute; the flow's reading of the rerouted
block put this block's worst hold at +3.7 ps, sign-off's own extraction at -0.7 ps. Setup met at
every corner in both modes: +9.4 ps at SS in func mode (``rs_ready`` into
``u_result_out/rs_data[9]``), +163.6 ps at TT, +232.8 ps at FF; +219.1 ps at SS in shift mode.

Other figures of this run: routing 0 violations and no open net, drc and lvs pass, rtl passes
(6 of 6), IR drop 1.74% on VDD and 1.77% on VSS (an estimate), power 126.3 mW at TT (an
estimate), utilization 57.0%, die 49,919 um2, 127,538 placed cells.

The fix: a second ECO round
---------------------------

Commit 960cb18 adds a second ECO round to ``make signoff``: ``make flow-eco ECO_FROM=eco
ECO_VARIANT=eco2 HOLD_SLACK_MARGIN=12``, which reads the rerouted block with its own extracted
parasitics and repairs hold to 12 ps in that reading, more than twice the 4.4 ps by which the
flow's reading of this block was above sign-off's. Sign-off and the own checks judge ``eco2``.
The round started in the clone from the same ``eco`` block, with its output appended to the
step's log::

    eco: before, setup 1.5, hold 3.7
        final |  0 |  5 |  0 |  0 |  0 | +0.0% | 10.816 | 0.0 | 0.0 | 0 | u_result_out/rs_data\[8\]$_DFFE_PP_/D
    slew repair at the slow corner, round 1: 7 drivers over the limit, 18 upsized or buffered
    slew repair at the slow corner: 0 drivers left over the limit
    [INFO RSZ-0046] Found 789 endpoints with hold violations.
        final |  1 | 50 |  0 | +0.3% | 12.010 | 0.000 | u_charge_front/u_engine/registers[2][11]$_DFFE_PP_/SI
    [INFO RSZ-0032] Inserted 50 hold buffers.
    scan: 12 hold cells moved next to the scan inputs that they feed
    eco: 931 cells new, moved or resized; 3326 nets of their neighbours added
    eco: 5181 nets touched, 3324 of them unrouted

The round's detailed route, in the same session, went from 14,252 violations to 1,462 in two
passes and stopped in its third on a pin without access::

    [ERROR DRT-1231] Pin u_boys/packet\[1\]\[23\]$_DFFE_PP_/SI does not have access point
    eco: detailed route stopped on a pin of u_boys/packet\[1\]\[23\]$_DFFE_PP_ without access

The flop was not moved by the round. ``make flow-eco-route`` then routed again from the round's
saved global route in a new session, with that flop's 5 nets unrouted (``flow/eco_route.tcl``)::

    eco_route: 1 cells without pin access, 0 of them moved, 5 nets unrouted
    [INFO DRT-0199]   Number of violations = 14276.
    [INFO DRT-0199]   Number of violations = 1456.
    [INFO DRT-0199]   Number of violations = 900.
    [INFO DRT-0199]   Number of violations = 58.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

Seven passes, 0 violations, in 53 minutes at 12 threads (peak 47.7 GB).

Second sign-off run, on variant ``eco2``
----------------------------------------

The clone was pulled to 6d3468f (``SIGNOFF_VARIANT`` is ``eco2`` since 960cb18). The views
step and ``make handoff-commit`` ran on ``eco2``, and the pending list was set without the
``oei:slack`` row, from STA of the ``eco2`` block with its SPEF (no slew or capacitance violator
at SS, TT or FF, 56.6 ps at the worst clock pin at TT; its hold figures were not used). The
sign-off run ran with ``-j 8``, beside the release run below (``-j 6``). The step table::

    signoff-flow       PASS   cp .../eco2/6_1_merged.gds ...
    handoff-views      PASS   oei_synth.v          16350603  cp .../eco2/1_2_yosys.v
    signoff-run        PASS   SIGNOFF PASS oei: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    check-clock-SS     FAIL   CLOCK SS FAIL: insertion 367.6 ps (limit 350), skew 92.6 ps (limit 80)
    check-clock-TT     FAIL   CLOCK TT FAIL: insertion 305.7 ps (limit 350), skew 93.2 ps (limit 80)
    check-clock-FF     FAIL   CLOCK FF FAIL: insertion 275.7 ps (limit 350), skew 95.3 ps (limit 80)
    check-slvt         PASS   SLVT share 22.7% of 128344 cells, ceiling 28%
    check-reset-x      PASS   RESET X CHECK PASS on .../eco2/6_final.v
    check-scan-shift   PASS   SCAN SHIFT CHECK PASS: 16 chains, 15752 flops on build/checks/scan_shift/eco2/6_final.v
    check-floorplan    PASS   FLOORPLAN CHECK PASS
    check-pace         FAIL   PACE FAIL
    check-bump-sources PASS   BUMP SOURCES PASS: 360 feed points in signoff/oei.toml match the grid of ...

The verdict::

    SIGNOFF PASS oei: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Figures of this run (report.json of the run):

- slack, 36 of 36 items: setup +6.7 ps at SS in func mode (inside lane 1's FMA,
  ``addend_q2[36]`` to ``magnitude_q3[8]``), +166.5 ps at TT, +235.3 ps at FF, +223.0 ps at SS in
  shift mode; hold +2.5 ps at FF (``wk_data[44]`` into ``u_work_in/beat_data[44]``, +3.5 ps in
  shift mode), +24.2 ps at SS, +14.0 ps at TT. The path that missed by 0.7 ps on ``eco`` meets.
- electrical, 13 of 13: worst slew 258.5 ps at SS (``u_boys/u_engine/_14537_/B2``), worst load
  22.38 fF at FF against 23.04.
- clocks, 13 of 13: clock pin slew 56.595 ps at TT (``u_contract.rw_index[13]``).
- IR drop 1.74% on VDD and 1.77% on VSS (estimates), power 126.3 mW at TT (an estimate), 128,344
  placed cells, utilization 57.2%, wirelength 914,231 um, routing 0 violations and no open net,
  drc, lvs and rtl pass.
- Own checks: insertion 367.6 / 305.7 / 275.7 ps and skew 92.6 / 93.2 / 95.3 ps at SS / TT / FF
  (listed misses), SLVT 22.7%, reset X, scan shift, floorplan and bump feed points pass, lane pace
  fails (R7, listed).

Release run
-----------

``signoff run signoff/oei.toml --release -j 6 -D variant=eco2 --out build/signoff/release``, in
the same clone beside the sign-off run, on the same block and pending list::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS oei: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The IR map steps of the second run, after both runs::

    ir-map             PASS   IR PASS
    ir-map-peak        PASS   IR PASS

The own IR map of the ``eco2`` block read 1.27% on VDD and 1.30% on VSS at the workload's power
(144.9 mA through the bumps), and 1.59% and 1.62% at 1.25 times (181.1 mA), against 2.4% and 3%
(estimates).
