Fifth pass: clean run through routing and the ECO
==================================================

``make signoff-step-signoff-flow`` (the first step of ``make signoff``: ``clean_all``, then
``make flow-final`` and ``make flow-eco``) ran in a clean clone of commit 2b512af under an empty
build folder. The flow files differ from the fourth pass's (cc2a22e) only in the clock tree's
far-pin split, which now gives a sibling leaf buffer only to a true leaf, and in the ECO stage.

The run was stopped once and continued. When its detailed route started (03:19), the ECO trial
of runs/eco_route_trial.rst was still in the router at 45.5 GB, and two routers do not fit the
48 GB machine, so the make was stopped before the router had read the design. After the trial
was stopped, ``make flow-final`` and ``make flow-eco``, the two targets that the step runs after
``clean_all``, continued from the global route (03:37), with their output appended to the step's
log. Before the ECO stage started, the clone was pulled to commit 0596a86, which changes only
``flow/eco.tcl`` and the ECO targets of ``flow/flow.mk``; no file that an earlier stage reads
changed.

Stage times on 8 threads (routing 12): synthesis 4.3 min, floorplan 1.8 min, placement 18 min,
clock tree 10.4 min, global route with its repairs 15.0 min, detailed route 85.2 min (peak
48.3 GB).

Clock tree
----------

The tree step printed::

    cts: 18 macro clock pins held back from the tree
    cts: 4 clock gates upsized and moved to their sinks
    cts: 4 large clock gates fed from the pin
    cts: 1 far clock pins of clknet_3_4_0_clk_trunk_regs on clk_leaf_split_net_1_016128
    cts: 2 far clock pins of clknet_leaf_43_clk_trunk_regs on clk_leaf_split_net_0
    cts: 2 far clock pins of clknet_leaf_12_clk_trunk_regs on clk_leaf_split_net_1
    cts: 3 leaf nets split for clock pin slew, round 1
    cts: 0 leaf nets split for clock pin slew, round 2

The far pin on the third-level net ``clknet_3_4_0_clk_trunk_regs`` now gets a buffer behind
that net, not a sibling fed from the level above.

Global route
------------

No overflow, and about the fourth pass's wirelength (1,137,150 um)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              498026        270853           54.39%             0 /  0 /  0
    M3              903382        449179           49.72%             0 /  0 /  0
    M4             1157093        369915           31.97%             0 /  0 /  0
    M5             1174313        265626           22.62%             0 /  0 /  0
    M6              925565        150993           16.31%             0 /  0 /  0
    M7              937212         43269            4.62%             0 /  0 /  0
    Total          5595591       1549835           27.70%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1136664 um
    grt: slew and load violators 513 before the repair and 8 after
    worst slack max -59.17
    worst slack min -35.98

Setup after global routing read -59.2 ps (the fourth pass: -101.3 ps).

Detailed route
--------------

Eight passes from 46,701 violations to none, in 85 minutes at 12 threads::

    [INFO DRT-0199]   Number of violations = 46701.
    [INFO DRT-0199]   Number of violations = 8596.
    [INFO DRT-0199]   Number of violations = 7050.
    [INFO DRT-0199]   Number of violations = 196.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 1:25:10[h:]min:sec. CPU time: user 56420.94 sys 642.20 (1116%). Peak memory: 48257948KB.

Final report of the routed block
--------------------------------

The flow's final report on the routed block read setup -36.4 ps and hold -32.9 ps (with its
SPEF at both corners, as the ECO stage reads it). Own clock report on that block
(``scripts/clock_report.tcl``, one corner a session): insertion 366.8 / 303.6 / 275.6 ps and
skew 106.9 / 96.2 / 94.3 ps at SS / TT / FF (the fourth pass: 373.5 / 309.8 / 279.4 and
130.2 / 115.3 / 109.6). The earliest sink at SS is now ``u_reg_port.u_core/tb_sel`` at
259.8 ps (the fourth pass: the synchronizer flop at 243.3 ps), and the latest is still
``u_pair_setup/u_engine/stage_tag[5][0]`` at 366.8 ps.

ECO stage
---------

``make flow-eco`` (flow of 0596a86) repaired the routed block with its extracted parasitics::

    eco: before, setup -36.4, hold -32.9
        final |  0 |  8 |  6 |  1 |  0 | +0.0% | 11.084 | 0.0 | 0.0 | 0 | u_work_in/beat_data\[196\]$_DFFE_PP_/D
    [INFO RSZ-0040] Inserted 6 buffers.
    [INFO RSZ-0051] Resized 8 instances: 0 up, 0 up match, 0 down, 8 VT
    [INFO RSZ-0049] Cloned 1 instances.
    slew repair at the slow corner, round 1: 129 drivers over the limit, 352 upsized or buffered
    slew repair at the slow corner, round 2: 3 drivers over the limit, 6 upsized or buffered
    slew repair at the slow corner: 0 drivers left over the limit
    [INFO RSZ-0046] Found 218 endpoints with hold violations.
        final |  0 | 38 |  0 | +0.1% | 5.014 | 0.000 | u_charge_front/ahead_pz[9]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 38 hold buffers.
    hold shift, round 1: 0 delay cells on the launch side
    eco: 923 cells new, moved or resized; 2269 nets of their neighbours added
    eco: 4097 nets touched, 2268 of them unrouted

Setup reached +11.1 ps against its 10 ps margin and hold +5.0 ps against 5 ps, both as read
with the parasitics of the block before the ECO. The router then ran in the same session and
passed its first pass without a pin lacking access, so ``flow/eco_route.tcl`` was not needed::

    [INFO DRT-0199]   Number of violations = 25446.
    [INFO DRT-0199]   Number of violations = 5466.
    [INFO DRT-0199]   Number of violations = 4069.
    [INFO DRT-0199]   Number of violations = 827.
    [INFO DRT-0199]   Number of violations = 231.
    [INFO DRT-0199]   Number of violations = 102.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.

Ten passes took the ECO's route from 25,446 violations to none in 64 minutes at 12 threads, with
a peak of 47.8 GB (``DRT-0267``). The ECO stage gave a routed block for the first time; the finish stage then wrote its
final report and GDS as variant ``eco``, which sign-off judges (runs/signoff_fifth.rst).
