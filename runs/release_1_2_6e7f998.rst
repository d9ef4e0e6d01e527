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
   * - detailed route
     - 12 threads, 1:26:05 (32c8286: 43:26), peak 24,388 MB; 61,696 violations after the first
       pass, 13,221 after the second, 11,765 after the third (most of them end-of-line keep-out
       on M2 and M4 and spacing on M3), 558 after the fourth, 0 at the end
   * - base block's final report
     - written at 06:21, 5:03 after the start; then the first ECO round started, and the run was
       stopped at 07:00 in that round's detailed route, since the routed clock report below
       fails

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

Routed clock
------------

``scripts/clock_report.tcl`` on the base block with its SPEF, one corner a session::

    clk at SS: 19763 sinks (18 macro pins)
      latest     435.5 ps  u_sequencer/u_lanes/u_loader.packet[209]$_DFFE_PP_/CLK
      earliest   299.9 ps  u_result_out/g_word[33].value[26]$_DFF_P_/CLK
      flop       299.9 to   435.5 ps, median   353.5 ps
      macro      320.2 to   412.8 ps, median   366.8 ps
    PORTS SS FAIL: 38 of 413 port registers further than 30 ps from the mean of 322.8 ps
    CLOCK SS FAIL: insertion 435.5 ps (limit 350), skew 135.6 ps (limit 80)
    CLOCK TT FAIL: insertion 366.3 ps (limit 350), skew 120.2 ps (limit 80)
    PORTS TT FAIL: 6 of 413 port registers further than 30 ps from the mean of 267.3 ps
    CLOCK FF FAIL: insertion 333.3 ps (limit 350), skew 117.6 ps (limit 80)
    PORTS FF FAIL: 34 of 413 port registers further than 30 ps from the mean of 239.3 ps

On M2 to M7 (32c8286) the same report read 378.7 ps, skew 79.7 ps and a median of 315.0 ps at SS.
The range made the tree 56.8 ps later at the latest sink and 38.5 ps at the median. The latest
sink's clock path, read at SS with the SPEF (pin, input slew, arrival)::

    clk_root/Y                                   47.6 ps   110.6 ps
    clk_level1_00/A                             246.0 ps   192.0 ps   (81.4 ps of wire)
    clk_level1_00/Y                              59.8 ps   238.3 ps
    clk_tap_11_2/Y                               32.8 ps   286.0 ps
    u_lanes/u_clock_gate.u_icg_copy_68/CLK      109.2 ps   320.7 ps   (34.8 ps of wire)
    u_icg_copy_68/GCLK                           91.3 ps   367.0 ps
    clk_leaf_290/A                              127.5 ps   399.1 ps   (32.1 ps of wire)
    u_loader.packet[209]/CLK                     21.2 ps   435.5 ps

The routed wires on M6 and M7 are slower, not faster: the root's net reaches the south-west
first-level buffer with 246 ps of slew and 81.4 ps of wire delay, and the first-stage net of
the lane clock gate copy 68, now on M6 and M7, brings its leaf 127.5 ps of slew. The earliest
sink's first-level buffer (``clk_level1_01e``) sees 177 ps of slew. Each such net climbs from M1
to M6 at every pin through five vias. Read from the SPEF, ``clk_trunk_1`` has 1,433 ohm and 14.9 fF for its 107 um
on M6 (13.4 ohm/um against the layer's 11.9, vias included), so the resistance per length is as
the layer RC gives. ``clk_level1`` has 6,103 ohm and 63.5 fF in all, and the resistance along it
from the root's output is 1,120 ohm to ``clk_level1_01e``, 1,511 to ``_01``, 1,639 to ``_11``,
2,560 to the register port's clock mux, 2,915 to ``_10`` and 2,980 to ``_00``: the south
branches run about 220 um on M6 and M7 where the buffers stand 106 and 113 um (Manhattan) from the root. Why the
router took that path on two layers (the spacing rule, the M6 and M7 straps) was not found. The range is taken out of the flow again
(``flow/grt_setup.tcl``), and the next layout routes every clock net on M2 to M7 as before.

Not done
--------

The ECO rounds, the views, the sign-off run and the own checks on the final block did not run,
since the run was stopped. The setup miss after global route (-195.4 ps) was not read on the
routed block.
