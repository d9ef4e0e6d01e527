Fourth pass: ECO and sign-off
=============================

The flow of this pass through routing is in runs/route_fourth.rst. This record covers the ECO
stage and the sign-off run on its result.

ECO stage
---------

The ECO stage repairs the routed block in a variant of its own (``flow/eco.tcl``). It ran three
times on the same routed block in the clone of runs/route_fourth.rst.

1. With ``repair_design`` after the setup repair (commit cc2a22e). Setup repair mended all 57
   endpoints (-101.2 ps to +0.4 ps, 13 cells resized). ``repair_design`` then stopped the stage::

       [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place15889/Y' and net 'net15888' ...

   ``repair_design`` was taken out; the slow-corner slew repair stays (b7585fc).
2. Without it (b7585fc). The slew repair found 128 drivers over the limit and upsized or
   buffered 342 times, the hold repair stopped with RSZ-0064 after 16 cells, and the hold shift
   put 7 delay cells on the launch side of rs_data paths (-14.4 ps the worst before). The
   detailed route of the 1,148 touched nets then stopped 7 minutes into its first pass::

       [ERROR DRT-1231] Pin u_boys/packet\[1\]\[12\]$_DFFE_PP_/SE does not have access point

   This is a flop of the Boys unit beside the cells that the slew repair had put in. A version
   that also rerouted the signal nets of every cell within 1 um of a changed one (12,780 more
   nets) and, on the error, the nets around that flop, stopped at the same pin twice (a85abca).
3. With the flop moved two sites along its row and legalized before the router runs again, and
   the neighbours' nets limited to the same row within 0.5 um (4fb70c6). The repairs took the
   same course as in run 2; 4,402 nets were touched and 2,647 unrouted. The router stopped on the
   same pin after 9 minutes, the flop moved (``it moved two sites, 4 cells moved, 17 nets
   unrouted``), and the second attempt passed that pin. It did not converge::

       [INFO DRT-0199]   Number of violations = 58538.
       [INFO DRT-0199]   Number of violations = 19254.
       [INFO DRT-0199]   Number of violations = 18100.
       [INFO DRT-0199]   Number of violations = 8705.
       [INFO DRT-0199]   Number of violations = 8101.
       [INFO DRT-0199]   Number of violations = 8012.
       ...
       [INFO DRT-0199]   Number of violations = 8002.

   The last passes left 3,265 shorts and 3,401 end-of-line keep-outs, on M2 to M6, and each pass
   changed almost nothing; the run was stopped after 17 passes, 90 minutes after the second attempt began. The ECO of the
   third pass had started from 12,432 violations and ended with one. Why the second attempt
   started from 58,538, as if much more than the 2,647 nets and the 17 around the flop had lost
   their wires, was not found: the router's state after a stopped attempt, and the incremental
   global route run between the attempts, are both candidates. Retrying the router inside one
   session is therefore not a fix, and the pin without access remains open: the next step is to
   keep the slew repair's new buffers off the rows of the flops that they feed, or to check pin
   access before the router starts.

Sign-off on the routed block without its ECO
--------------------------------------------

Since the ECO gave no routed block, the steps after the flow ran on variant ``base``: the routed
and finished block of runs/route_fourth.rst, in the same clone, with ``SIGNOFF_VARIANT=base``.
The rebuilt views were copied into the clone's ``handoff/`` between the views step and the
sign-off run, and committed from there.

The step table, as ``make signoff`` prints it (the first two rows are the flow and its ECO in the
clone; the ECO row is the third run)::

    step               result last line of build/signoff/steps/STEP.log
    signoff-flow       FAIL   Error: eco.tcl, 31 RSZ-0074
    flow-eco           FAIL       elapsed time = 00:00:00, memory = 39636.23 (MB).
    handoff-views      PASS   oei_synth.v          16350603  cp .../base/1_2_yosys.v
    signoff-run        PASS   SIGNOFF OPEN oei (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen,
    check-clock-SS     FAIL   CLOCK SS FAIL: insertion 373.5 ps (limit 350), skew 130.2 ps (limit 80)
    check-clock-TT     FAIL   CLOCK TT FAIL: insertion 309.8 ps (limit 350), skew 115.3 ps (limit 80)
    check-clock-FF     FAIL   CLOCK FF FAIL: insertion 279.4 ps (limit 350), skew 109.6 ps (limit 80)
    check-slvt         PASS   SLVT share 23.1% of 126140 cells, ceiling 28%
    check-reset-x      PASS   RESET X CHECK PASS on .../base/6_final.v
    check-scan-shift   PASS   SCAN SHIFT CHECK PASS: 16 chains, 15752 flops on build/checks/scan_shift/base/6_final.v
    check-floorplan    PASS   FLOORPLAN CHECK PASS
    check-pace         FAIL   PACE FAIL
    check-bump-sources PASS   BUMP SOURCES PASS: 360 feed points in signoff/oei.toml match the grid of .../base/6_final.odb
    ir-map             PASS   IR PASS
    ir-map-peak        PASS   IR PASS

Sign-off
--------

``signoff run signoff/oei.toml --record -D variant=base -j 11`` ended::

    SIGNOFF OPEN oei (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, antenna, levels, faults, record

against ``25 passed; open: routing, ir, slack, clocks, electrical`` on the third pass. Every
check passed but these two, under the pending list of commit 6c0bbd3:

- routing: 0 router violations, 0 opens, 0 shorts, no net above M7.
- drc (on the windows that the command draws) and lvs: pass; rtl: every register paired and
  proved; rebuilt: the committed views equal the rebuilt ones.
- clocks: 13 of 13 items, clock pin slew at TT among them (82 ps on 14 pins before).
- ir: 1.7406% on VDD at ``u_scratch_mem[0]`` and 1.7721% on VSS at ``u_scratch_mem[3]``, against
  2.4%, at 126.0 mW of workload power (estimate; 79.8 mW of it in the macros at their floors).
  The third pass read 4.28% and 4.06%.
- slack (open): setup -101.2 ps at SS on 44 endpoints (1.335 ns in all), the worst from
  ``g_lane[1].u_fma/product_q2[36]`` to ``magnitude_q3[8]``; hold -21.5 ps at FF on 72 endpoints,
  the worst from ``u_sequencer/mem_ce`` into the coefficient memory's ``ce_in``, -8.6 ps at SS
  and -7.9 ps at TT on one and four scan inputs. This block had no ECO.
- electrical (open): slew over 320 ps on 210 pins at SS, 84 at TT and 67 at FF, and one pin over
  its capacitance (23.83 fF against 23.04 at SS), all in ``u_boys/u_engine``: the select lines
  that the flow's repairs had left at no violation at global routing (runs/route_fourth.rst).

Own checks on the same layout
-----------------------------

- Clock tree, routed, with the SPEF: insertion 373.5 / 309.8 / 279.4 ps and skew 130.2 / 115.3 /
  109.6 ps at SS / TT / FF (limits 350 and 80); worst clock pin slew 58.0 ps at TT. The earliest
  sink is ``u_reg_port.u_req_sync.stage1`` (runs/route_fourth.rst).
- SLVT 23.1% of 126,140 cells. Reset X check, scan shift through all 16 chains (15,752 flops),
  floorplan check, bump feed points: pass.
- Lane pace (R7): 301 missed (d|d) body starts, as before; a listed miss.
- IR map of ``scripts/ir_map.py`` with this run's power table, fed only at the 16 bumps
  (estimates): 1.27% on VDD and 1.29% on VSS at 1.0 times (limit 2.4%), and at 1.25 times the
  workload's power (126.4 mW) 1.59% on VDD and 1.62% on VSS against the specification's 3%
  (``IR PASS``), the worst at scratch banks 0 and 3. The bumps at (125, 25) carry the most,
  32.8 mA on VDD at 1.0 times.

.. image:: ir_map_fourth_peak.png

The map at 1.25 times the workload's power, from ``make ir-map-peak``.

What was not run or not checked
-------------------------------

- No ECO variant exists for this pass, so its setup repair (+0.4 ps), slew repair and hold shift
  are not in the signed layout. The hand-off views are those of variant ``base``, and
  ``make handoff-readback`` was not run on them.
- DRC ran on 106 of 529 windows, as the command draws them. LVS traced metal and vias to cell
  pins; ASAP7 has no LVS deck.
- The run is not one uninterrupted ``make signoff``: the flow ran under it, the ECO step was
  run again by hand after each fix, and the steps after the flow ran one by one on variant
  ``base``, as listed above.
