Sixth pass: clean run through routing and the ECO
=================================================

``make signoff-step-signoff-flow`` (the first step of ``make signoff``: ``clean_all``, then
``make flow-final`` and ``make flow-eco``) ran in a clean clone of commit 014f010 under an empty
build folder. The flow files differ from the fifth pass's (2b512af, 0596a86) in the slew repair
and the clock leaf split of runs/slew_groups.rst.

The ECO stage of 014f010 stopped at its placement check (below). Commit 029eb29 mended it in
``flow/eco.tcl``, the clone was pulled to it, and ``make flow-eco`` ran again from the same
routed block, with its output appended to the step's log; the step's status is that of this
second ``make flow-eco``. No file that an earlier stage reads changed.

Stage times on 8 threads (routing 12): synthesis 4.5 min, floorplan 1.9 min, placement 18 min,
clock tree 9.8 min, global route with its repairs 13.0 min, detailed route 94.1 min (peak
48.1 GB), final report 7.8 min.

Placement resize
----------------

::

    slew repair at the slow corner, round 1: 182 drivers over the limit, 1007 upsized or buffered
    slew repair at the slow corner, round 2: 26 drivers over the limit, 26 upsized or buffered
    slew repair at the slow corner, round 3: 0 drivers over the limit, 0 upsized or buffered
    slew repair at the slow corner: 2 drivers left over the limit

(The fifth pass: 203 and 189 in its first two rounds.)

Clock tree
----------

::

    cts: 18 macro clock pins held back from the tree
    cts: 4 clock gates upsized and moved to their sinks
    cts: 4 large clock gates fed from the pin
    cts: 1 far clock pins of clknet_3_4_0_clk_trunk_regs on clk_leaf_split_net_1_016128
    cts: 2 far clock pins of clknet_leaf_216_u_sequencer\/u_lanes\/gated_clk on clk_leaf_split_net_0
    cts: 3 far clock pins of clknet_leaf_44_u_sequencer\/u_lanes\/gated_clk on clk_leaf_split_net_1
    cts: 1 far clock pins of clknet_leaf_164_u_sequencer\/u_lanes\/gated_clk on clk_leaf_split_net_2
    cts: 4 far clock pins of clknet_leaf_183_u_sequencer\/u_lanes\/gated_clk on clk_leaf_split_net_3
    cts: 2 far clock pins of clknet_leaf_44_clk_trunk_regs on clk_leaf_split_net_4
    cts: 2 far clock pins of clknet_leaf_13_clk_trunk_regs on clk_leaf_split_net_5
    cts: 7 leaf nets split for clock pin slew, round 1
    cts: 0 leaf nets split for clock pin slew, round 2

With the 60 ps bound, seven leaf nets were split (three on the fifth pass, at 68 ps).

Global route
------------

No overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              497994        271816           54.58%             0 /  0 /  0
    M3              903382        456048           50.48%             0 /  0 /  0
    M4             1157093        374133           32.33%             0 /  0 /  0
    M5             1174313        266520           22.70%             0 /  0 /  0
    M6              925565        154294           16.67%             0 /  0 /  0
    M7              937212         46661            4.98%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1150226 um
    grt: slew and load violators 462 before the repair and 3 after
    worst slack max -64.54
    worst slack min -48.36

Detailed route
--------------

Eight passes from 47,604 violations to none, in 94 minutes at 12 threads::

    [INFO DRT-0199]   Number of violations = 47604.
    [INFO DRT-0199]   Number of violations = 8632.
    [INFO DRT-0199]   Number of violations = 7635.
    [INFO DRT-0199]   Number of violations = 257.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 1:34:06[h:]min:sec. CPU time: user 62348.03 sys 714.98 (1116%). Peak memory: 48103168KB.

The routed block
----------------

The flow's final report read setup -36.9 ps and hold -38.7 ps (with its SPEF at both corners,
as the ECO stage reads it). STA at SS with its SPEF (the reading of runs/slew_groups.rst): three
nets of more than 12 loads were over 320 ps, all in the Boys engine (``_07168_``, INVx3, 23
loads, 382.4 ps; ``_05206_``, AND2x2, 331.2 ps; ``_05179_``, AND3x2, 322.9 ps), against
eighteen on the fifth pass's routed block (up to 409.8 ps). The slowest clock pins were the four
``rw_index`` flops that the split had left on ``clknet_leaf_44`` of the lanes' gated clock, at
68.1 ps at SS.

ECO stage
---------

The first ``make flow-eco`` (014f010) repaired the block, then stopped at the placement check::

    [WARNING DPL-0006] Site aligned check failed (2).
     hold18228
     hold18745
    [ERROR DPL-0033] detailed placement checks failed.

Both are hold cells of the routed block that ``flow/scan_hold_cells.tcl`` had moved next to the
scan inputs that they feed. The lock around the legalizer compared only the cell's master, so it
locked them at their new, unaligned places. Since 029eb29 a cell is locked only where both its
master and its place are unchanged. The second ``make flow-eco`` (029eb29)::

    eco: before, setup -36.9, hold -38.7
        final |  0 | 21 |  0 |  0 |  0 | +0.0% | 11.201 | 0.0 | 0.0 | 0 | u_sequencer/u_lanes/g_lane\[1\].u_lane/u_fma/magnitude_q3\[8\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 21 instances: 2 up, 0 up match, 0 down, 19 VT
    slew repair at the slow corner, round 1: 94 drivers over the limit, 264 upsized or buffered
    slew repair at the slow corner, round 2: 0 drivers over the limit, 0 upsized or buffered
    slew repair at the slow corner: 0 drivers left over the limit
    [INFO RSZ-0046] Found 319 endpoints with hold violations.
        final |  0 | 199 |  0 | +0.1% | 5.014 | 0.000 | u_result_out/rs_data[30]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 199 hold buffers.
    scan: 10 hold cells moved next to the scan inputs that they feed
    eco: 1042 cells new, moved or resized; 2997 nets of their neighbours added
    eco: 5133 nets touched, 2998 of them unrouted

The router ran in the same session, with no pin lacking access, so ``flow/eco_route.tcl`` was not
needed. Nine passes from 26,869 violations to none in 59.5 minutes at 12 threads (peak 47.6 GB)::

    [INFO DRT-0199]   Number of violations = 26869.
    [INFO DRT-0199]   Number of violations = 5126.
    [INFO DRT-0199]   Number of violations = 3516.
    [INFO DRT-0199]   Number of violations = 550.
    [INFO DRT-0199]   Number of violations = 190.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

STA on the ECO block
--------------------

Before the sign-off run, OpenSTA read the ECO block with its SPEF in func mode, one corner a
session (the SS, TT and FF libraries, ``constraints/oei_func.sdc``, propagated clocks), to set the
pending list: no slew or capacitance violator at SS, TT or FF; setup +6.7 ps at SS; the worst
clock pin at TT 56.6 ps (``rw_index[16]``). This reading does not apply sign-off's derates and has
read hold lower than sign-off before (-11.5 ps at FF where sign-off read +0.09 ps on the fifth
pass); here it read -0.22 ps at TT and -8.96 ps at FF, so its hold figures are not used. The
sign-off run on this block is runs/signoff_sixth.rst.
