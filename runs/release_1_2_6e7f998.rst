Release 1.2: make signoff of 6e7f998 (clock nets on M6 and M7)
==============================================================

``make signoff`` ran in a clean clone of 6e7f998 (RTL freeze 7b42ebe), with an empty build folder
and the locked limits beside the clone, on this project's kind of machine (15 cores, 48 GB), from
01:18. The commit routes every clock net that drives no register clock pin on M6 and M7
(``flow/clock_layers.tcl``), since on 32c8286's routed block the distribution lay on M4 and M5 and
the latest sink came at 378.7 ps at SS against 350 (runs/clock_release_1_2_routed.rst). It also
holds the placed design, not the final block, to the floorplan check's utilization ceiling.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - synthesis and placement
     - 3_3_place_gp.odb at 1:17; floorplan check on it (``CHECK_STAGE=placed``): core 219.24 x
       218.97 um, 20,615 um2 of cells and 9,983 um2 of macros, utilization 63.7% against the
       65% ceiling, SLVT 19.8%, 16 chains of 1,240 or 1,241 flops, FLOORPLAN CHECK PASS
   * - clock tree (placement estimate, SS)
     - leaves 326.4 to 378.0 ps, median 345.0 ps after three sizing passes; every sink seven cells
       deep, none outside 345 +- 40 ps, none over 60 ps of slew; 65% utilization after the tree
   * - global route
     - 1:21:19 in all (the router alone 31:26): 30 extra iterations for overflow, then the NDR of
       ``clk_level2_00`` dropped (GRT-0273) and further iterations; no overflow at the end
       (35.63% used: M2 64.6%, M3 60.4%, M4 41.7%, M5 29.3%, M6 23.4%, M7 9.4%)
   * - repairs after global route
     - setup -230.8 ps before and -195.4 ps after the repair (TNS -390.6 ps on 2 endpoints),
       hold -44.1 and -7.6 ps (442 hold buffers), 787 slew and load violators before and 5 after
   * - detailed route (in progress at the time of writing)
     - 12 threads; 61,696 violations after the first pass (25 min), 13,221 after the second and
       11,765 after the third (18 min each) and 558 after the fourth, peak 23,817 MB so far; most of the third pass's are
       end-of-line keep-out on M2 (3,354) and M4 (1,398) and spacing on M3 (1,680)

Clock nets on M6 and M7
-----------------------

The global route put the distribution on M6 and M7 as asked (guide lengths: ``clk_trunk_0``
4 um on M6 and 104 on M7, ``clk_trunk_1`` 107 on M6, ``clk_level1`` 167 on M6 and 272 on M7,
the level-2 nets 55 to 115 um on each). Most tap and first-stage nets lie on M6 and M7 too;
tap nets that drive flip-flops directly (``clk_tap_net_10_0``, ``13_2``, ``12_0``) keep M4 and
M5, since a register clock pin among its loads makes a net a leaf for the router.

Read with parasitics from the global routes (``estimate_parasitics -global_routing``, the same
reading as the far-channel trial of runs/clock_release_1_2_routed.rst), the sinks come no
earlier than on M4 and M5:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - clk at SS, global-route estimate
     - far-channel trial (e29b493's RTL, M2 to M7)
     - this run (M6 and M7)
   * - sinks
     - 323.7 to 434.7 ps, median 365.1 ps
     - 315.5 to 440.6 ps, median 372.6 ps (flops); macros 338.5 to 430.6 ps
   * - latest sink
     - tap 11_2 and 10_1, south-west quadrant
     - ``u_sequencer/u_lanes/u_loader.packet[209]``

The latest Boys memory path shows where the time goes, at the late derate: pin and pin buffer
35.1 ps, trunk repeater 75.6 ps, root 118.1 ps, first-level buffer ``clk_level1_11`` 234.9 ps
(116.8 ps for the stage), tap 279.2 ps, clock gate copy 328.2 ps and leaf 361.1 ps. The stage
from the root to a first-level buffer's output is the largest, and the wire's resistance is the
smaller part of it: at 12 ohm/um the 110 um from the root to ``clk_level1_11`` is about 1.3 kohm,
about 20 ps of Elmore delay against its roughly 20 fF. The global-route reading was 34 to 63 ps
later than the routed one on 32c8286, so the routed clock report decides.

Setup after global route
------------------------

The worst endpoints after the global route's repair are ``u_boys/row0[92]`` and ``row1[92]``
(-195.4 ps). Their data net ``u_boys/memory_rdata0[92]``, from Boys memory 0's ``rd_out[92]``
at (133.7, 137.1) um to three gates within 35 x 45 um of it, has 509 um of guides (120 um on M2
and 256 um on M3) and 84.7 fF, and its load gate reads 910.6 ps. The repair could not mend it
(RSZ-0062). Why the global router went round is not known yet; the ECO rounds repair from the
routed net.

Not done at the time of writing
-------------------------------

The routed block's final report and its clock report with SPEF, the ECO rounds, the views, the
sign-off run and the own checks on the final block had not reported.
