Clock tree of release 1.2 on the routed block
=============================================

``make signoff`` of 32c8286 ran from a clean clone (out of the working checkout, with the locked
limits beside it) and wrote the routed block's final report (variant ``base``) about 3:06 after its start: synthesis
and placement as in runs/release_1_2_eco.rst, the same clock tree stage figures (sinks at SS
335.5 to 380.8 ps against 345 +- 40 ps with the placement estimate), and a detailed route of
43:26 on 12 threads. The clock report (``scripts/clock_report.tcl``, the step ``check-clock-SS``
of ``make signoff``) was run on that block with its SPEF at SS, ahead of the ECO rounds::

    clk at SS: 19739 sinks (18 macro pins)
      latest     378.7 ps  u_boys/u_engine/g_misc.u_misc/s2_seed_base[15]$_DFF_P_/CLK
      earliest   299.1 ps  u_sequencer/u_lanes/g_lane[2].u_lane/b_q[25]$_DFF_P_/CLK
      flop       299.1 to   378.7 ps, median   315.0 ps
      macro      312.5 to   371.9 ps, median   337.8 ps
    PORTS SS FAIL: 104 of 413 port registers further than 30 ps from the mean of 297.3 ps, worst +33.3 ps at u_result_out/rs_data[30]$_DFFE_PP_/CLK
    CLOCK SS FAIL: insertion 378.7 ps (limit 350), skew 79.7 ps (limit 80)

The specification's insertion limit of 350 ps is missed by 28.7 ps at SS, skew is 0.3 ps inside
its limit, and 104 port registers lie further than 30 ps from the mean. The ECO rounds touch no
distribution cell, so release 1.2's layout cannot pass ``make signoff`` with this tree. Release
1.1's routed tree read 332.9 ps at SS.

Where the late sinks are
------------------------

1,469 sinks are later than 350 ps. 1,192 of them hang on the taps of regions 12 and 13, 207 on
the other taps of the north-west quadrant (02, 03, 12s) and 70 on two taps of region 11 and 10.
The table sets the arrival at each tap's output, routed (SPEF) and estimated at the tree stage
(placement parasitics, the reading that the tree's sizing uses), for the taps of the
north-west quadrant and one tap of each other quadrant:

==============  ===============  ===================  ==================  =====================
tap             sinks            tap output, routed   tap output, estimate  latest sink, routed
==============  ===============  ===================  ==================  =====================
clk_tap_13_1    267              296.0 ps             295.9 ps            378.7 ps
clk_tap_12_0    331              282.7 ps             294.7 ps            360.8 ps
clk_tap_12s_0   354              275.3 ps             294.9 ps            347.4 ps
clk_tap_02_0    518              260.8 ps             297.0 ps            364.7 ps
clk_tap_03_0    340              261.9 ps             295.7 ps            330.1 ps
clk_tap_11_2    430              240.9 ps             268.8 ps            371.9 ps
clk_tap_22s_0   446              244.2 ps             277.5 ps            328.6 ps
clk_tap_31_0    416              235.6 ps             265.7 ps            315.6 ps
==============  ===============  ===================  ==================  =====================

Every other tap, and every first-level buffer, comes 27.5 to 36.2 ps before its estimate once
routed, as in release 1.1 (34 ps at the latest sink). The four taps of region 13 come as late as
estimated (within 0.4 ps), region 12's 12.0 ps and those of 12s 19.7 ps sooner. All taps of the north-west quadrant hang on one level-2 net,
``clk_level2_01``, driven by ``clk_level1_01`` at (63.0, 165.8) um west of pair memory 1. Its
routed output comes at 208.1 ps, 21 ps after the other first-level buffers (185.8 to 194.6 ps),
and from it the taps of regions 02 and 03 take 53 ps, those of 12s 67 ps, 12 75 ps and 13 88 ps,
where the estimate gives 56 ps to each. Regions 12 and 13 have their centres at x = 102.9 um, in
the channel east of the charge memory, so their branch of the net crosses pair memory 1 and the
charge memory (66.4 to 99.8 um), whose obstructions cover M1 to M4. The routed net is 230.8 um
long (146.8 um of it on M5), against 171 um for the south-west quadrant's.

The 70 sinks in the south-west are behind leaves whose routed stage is up to 28 ps slower than
estimated: ``clk_leaf_1465`` (BUFx8, four flops of the Boys packet store) reads 64 ps from its
clock gate copy's output, against 28 ps estimated, and the leaves of lane clock gate copy 69
read 14 ps over their estimate. Scratch bank 1's write clock comes at 371.9 ps.

Global-route estimate
---------------------

The same sink arrivals read on the globally routed block (``5_1_grt.odb``, parasitics from the
global routes, ``estimate_parasitics -global_routing``) are 34 to 63 ps later than routed (median
50 ps: 350.1 to 437.4 ps, median 363.7 ps), but they keep the pattern: region 13's tap reads
39 ps after region 02's (35 ps routed), where the placement estimate shows none. A tree can
therefore be judged at global route by its spread, not by its insertion.

Far-channel trial
-----------------

``flow/cts_setup.tcl`` now gives a region of the north row whose centre stands in another channel
than its quadrant's first-level point a first-level buffer of its own, at the centre of such
regions. On this floorplan that is one buffer, ``clk_level1_01e`` at (102.9, 166.4) um, for the
taps of regions 12 and 13; the other quadrants keep theirs, and the root stays where it was.

The tree stage and the global-route stage of the flow ran with it (variant ``clktrial``, 8
threads) from the placed block of the same run (``3_place.odb``), and the sink arrivals were read
at SS as above:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - routed block's tree
     - far-channel tree
   * - tree stage, placement estimate: sinks
     - 335.5 to 380.8 ps, median 344.8 ps
     - 310.1 to 378.0 ps, median 344.7 ps
   * - global route, estimate from the global routes: sinks
     - 350.1 to 437.4 ps, median 363.7 ps
     - 323.7 to 434.7 ps, median 365.1 ps
   * - same, 99.5th percentile
     - 426.3 ps
     - 406.4 ps
   * - same, first-level buffer outputs (01, 01e, 00)
     - 256.3, -, 228.3 ps
     - 248.8, 233.7, 241.1 ps
   * - global route: overflow, setup and hold after the repairs
     - none (36.65%), +11.2 ps, +6.9 ps
     - none (36.88%), +6.1 ps, -11.6 ps

Regions 12 and 13 leave the late end: their taps no longer stand among the twelve latest, and
the 99.5th percentile falls by 20 ps. The latest sinks are now those of taps 11_2 and 10_1 in the
south-west quadrant (434.7 ps, 22 to 28 ps later than before), whose first-level buffer comes
13 ps later on the changed level-1 net, and those of region 02 (408.7 ps). At the global route's
offset of 34 to 63 ps over the routed figure, the latest sink would still lie near 370 to 400 ps
routed, so this change alone does not meet the limit. It is kept, since the branch across the
north memories was the largest single cause, and the tree needs more before a full run:

- the south-west quadrant's late leaves (the lane clock gate copy 69 with scratch bank 1's write
  clock, and ``clk_leaf_1465``), whose routed stages run 14 to 28 ps over their estimate;
- the lag of the north-west first-level buffer (21 ps routed);
- a sizing that reads the tree nearer to its routed delays than the placement estimate does.

A second trial also sized the first-level buffers (BUFx12f to BUFx24) by the mean of their
leaves (variant ``clktrial2``, tree stage on 4 threads, global route on 6). At the tree stage it
read 318.7 to 375.5 ps; at global route 327.3 to 439.0 ps (median 363.9 ps, 99.5th percentile
408.6 ps), with setup +5.3 ps and hold -22.5 ps after the repairs. It gained nothing at global
route and is not part of the flow.

Not done: no trial tree was routed in detail, so none has a routed clock report, and no
``make signoff`` has run with the change.
