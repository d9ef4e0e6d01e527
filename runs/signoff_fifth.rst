Fifth pass: sign-off on the ECO block
=====================================

The flow and ECO stage of this pass are in runs/route_fifth.rst. This record covers the steps of
``make signoff`` after them, in the same clean clone, on variant ``eco``: the hand-off views,
the sign-off run, the own checks and the IR maps.

How the steps ran
-----------------

The steps ran one by one in ``make signoff``'s order, from a script outside the repository, so
that two things could happen between them:

- The rebuilt abstract and timing models were copied into the clone's ``handoff/`` (``make
  handoff-commit``) between the views step and the sign-off run, so that ``rebuilt`` compares
  the committed views with those of this layout. They are committed from there.
- The pending list was set before the sign-off run from STA of the ECO block with the flow's
  SPEF (one corner and mode a session): setup +11.0 ps at SS, hold -11.5 ps at FF in func and
  -9.7 ps in shift, and 5 pins over the slew limit at SS.

The first sign-off run (``-j 10``) showed that the STA's hold figure was wrong for sign-off:
its ``slack`` check failed only on the pending row (``nothing fails under the pending row
oei:slack: remove the row``), since sign-off's own extraction met hold at every corner. Its
``clocks`` check failed on clock pin slew (61.243 ps at TT on 4 pins), which the pending list
did not name; a row added after the run had started did not apply to it. That run was stopped after 1,141 s, with every check up to ``macros`` done, and the
sign-off run was started again (``-j 13``) with the pending list of this commit: ``oei:slack``
out, ``oei:electrical`` and ``oei:clocks`` in. The IR maps ran on the first run's power table,
before it was stopped.

The step table (the second sign-off run)::

    step               result last line of build/signoff/steps/STEP.log
    signoff-flow       PASS   cp .../eco/6_1_merged.gds .../eco/6_final.gds
    handoff-views      PASS   oei_synth.v          16350603  cp .../eco/1_2_yosys.v
    signoff-run        PASS   SIGNOFF OPEN oei (not signed off): 26 passed; open: clocks, electrical; not applicable: lock, frozen
    check-clock-SS     FAIL   CLOCK SS FAIL: insertion 366.1 ps (limit 350), skew 106.3 ps (limit 80)
    check-clock-TT     FAIL   CLOCK TT FAIL: insertion 303.0 ps (limit 350), skew 95.6 ps (limit 80)
    check-clock-FF     FAIL   CLOCK FF FAIL: insertion 275.6 ps (limit 350), skew 94.2 ps (limit 80)
    check-slvt         PASS   SLVT share 23.0% of 126669 cells, ceiling 28%
    check-reset-x      PASS   RESET X CHECK PASS on .../eco/6_final.v
    check-scan-shift   PASS   SCAN SHIFT CHECK PASS: 16 chains, 15752 flops on build/checks/scan_shift/eco/6_final.v
    check-floorplan    PASS   FLOORPLAN CHECK PASS
    check-pace         FAIL   PACE FAIL
    check-bump-sources PASS   BUMP SOURCES PASS: 360 feed points in signoff/oei.toml match the grid of .../eco/6_final.odb
    ir-map             PASS   IR PASS
    ir-map-peak        PASS   IR PASS

Sign-off
--------

``signoff run signoff/oei.toml --record -D variant=eco -j 13`` ended::

    SIGNOFF OPEN oei (not signed off): 26 passed; open: clocks, electrical; not applicable: lock, frozen, antenna, levels, faults, record

against ``26 passed; open: slack, electrical`` on the fourth pass (without ECO). The figures of
sign-off, from its report:

- slack: pass in both modes at SS, TT and FF. Setup +9.6 ps at SS (``rs_ready`` into
  ``u_result_out/rs_data[14]``), +165.2 ps at TT, +242.8 ps at FF; shift +213.4 ps at SS. Hold
  +0.091 ps at FF, from ``u_sequencer/mem_ce`` into the coefficient memory's ``ce_in`` (a path
  that touches a macro with a typical-only view, so an estimate), +13.3 ps at SS and +10.6 ps at
  TT. The fourth pass read -101.2 ps of setup and -21.5 ps of hold.
- routing: 0 violations, 0 opens, 0 shorts of 127,939 signal nets, no net above M7. drc: pass on
  the 106 of 529 windows that the command draws, 0 judged markers. lvs: no short, no open. rtl:
  every register paired and proved. rebuilt: the committed views equal the rebuilt ones.
- ir: 1.7404% on VDD at ``u_scratch_mem[0]`` and 1.772% on VSS at ``u_scratch_mem[3]``, against
  2.4%, at 126.0 mW of workload power (estimate; 79.8 mW of it in the macros at their floors).
- clocks (open): 11 of 13 items. Port skew passes at every corner (35.8 ps at SS against
  53.3); clock pin slew at TT is 61.243 ps on 4 of 15,752 pins, all of
  ``u_sequencer/u_lanes/u_contract.rw_index``, against 60.
- electrical (open): 7 of 13 items. Slew over 320 ps on 5 pins at SS (339.5 ps worst) and 3 at TT
  (323.4 ps), all loads of ``u_boys/u_engine/_08843_``, a select line that an AND3x4 drives to 18
  loads over 51 x 36 um; 319.0 ps at FF. ``u_boys/u_engine/_16437_/Y`` (AOI21x1) drives 23.32 fF
  at FF against 23.04 (22.03 fF at SS). Every other slew and load item passes.
- goals: 111.96 lane-cycles per (d|d) charge (at most 132), die 49,919 um2 (at most 49,925).
- cells: 127,819 synthesized, 126,669 placed, 56.9% utilization.

Own checks on the same layout
-----------------------------

- Clock tree, routed, with the flow's SPEF (``scripts/clock_report.tcl``): insertion 366.1 /
  303.0 / 275.6 ps and skew 106.3 / 95.6 / 94.2 ps at SS / TT / FF (limits 350 and 80). The
  earliest sink is ``u_reg_port.u_core/tb_sel`` (259.8 ps at SS) and the latest the pair setup
  unit's ``stage_tag[5][0]`` (366.1 ps); at FF the latest is ``u_work_in/beat_data[139]``. Worst
  clock pin slew 61.2 ps at TT on 4 pins of ``u_sequencer/u_lanes/u_contract.rw_index``, 73.6 ps
  at SS, 55.7 ps at FF. The fourth pass read 373.5 / 309.8 / 279.4 ps and 130.2 / 115.3 /
  109.6 ps.
- SLVT 23.0% of 126,669 cells. Reset X check, scan shift through all 16 chains (15,752 flops),
  floorplan check and bump feed points (360 points): pass.
- Lane pace (R7): 301 missed (d|d) body starts, as before; a listed miss.
- IR map of ``scripts/ir_map.py`` with the first run's power table, fed only at the 16 bumps
  (estimates): 1.27% on VDD and 1.29% on VSS at 1.0 times (limit 2.4%), and at 1.25 times the
  workload's power (126.4 mW, 180.6 mA a rail) 1.59% on VDD and 1.62% on VSS against the
  specification's 3% (``IR PASS``), the worst at scratch banks 0 and 3. The bump at (125, 25)
  carries the most, 41.0 mA on VDD at 1.25 times.

Hand-off views
--------------

``make handoff-views`` wrote the eleven views from the ECO block, and ``make handoff-readback``
read them back (``READBACK PASS``): the abstract's outline, 528 signal pins on M4 and M5 and the
M9 supply pins, the GDS with 530 of 530 pins labelled, and the three models in a top of one
instance, where every port group meets its budget at SS, TT and FF, from the models and on the
flat layout. The least margins on the flat layout are hold at FF: 4.8 ps on the scan inputs and
5.2 ps on the work input. The models read hold 10 to 76 ps and input setup 14 to 162 ps better
than the flat layout. ``scan_in[11]`` has no hold check in either, since the clock crossing rules
remove it. The table is in doc/integration.rst, section Port timing.

What stays open
---------------

- electrical: the Boys engine's select lines (``u_boys/u_engine``, inputs A3 and B1 of a few
  AO/OA cells) at up to 339.5 ps at SS, and one driver there at 23.32 fF against 23.04 at FF. The
  ECO's slew repair, judged with the parasitics of the block before the ECO against its 260 ps
  target, had left none; the ECO's reroute made these nets slower.
- clocks: four flop clock pins of ``u_contract.rw_index`` at 61.2 ps against 60 at TT, on one
  leaf net; the far-pin split of the tree step, whose 68 ps bound at SS was set for 60 ps at TT,
  left them at 73.6 ps at SS on the routed tree.
- Own checks: clock insertion at SS and skew at every corner (runs/clock_attempts.rst), and R7.

The next step for both sign-off items is a second ECO round on this block: the slew repair and
the far clock pins judged with this block's own extracted parasitics, and a margin for the
reroute.
