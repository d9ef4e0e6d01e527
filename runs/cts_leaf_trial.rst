Clock pin slew at the ends of leaf wires, trials on the third pass's placement
===============================================================================

Sign-off on the third pass failed its clocks check on clock pin slew: 82 ps at TT against 60 on
14 of 15,752 flop clock pins, ``u_sequencer/u_lanes/u_loader.packet[111]`` the worst
(runs/signoff_third.rst). ``scripts/clock_report.tcl`` now also prints the worst clock pin slew
and the pins over 60 ps (not judged there: sign-off's clocks check judges slew). On the tree of
the third pass (``4_1_cts.odb``, after the tree's repairs, placement parasitics) at TT::

    slew        85.6 ps worst, at u_sequencer/u_lanes/u_loader.packet[111]$_DFFE_PP_/CLK; 7 pins over 60 ps
           85.6 ps  u_sequencer/u_lanes/u_loader.packet[111]$_DFFE_PP_/CLK
           85.5 ps  u_sequencer/u_lanes/u_loader.packet[119]$_DFFE_PP_/CLK
           85.4 ps  u_sequencer/u_lanes/u_loader.packet[122]$_DFFE_PP_/CLK
           75.6 ps  u_work_in/u_pair_mem0/u_macro/clk
           63.1 ps  u_sequencer/u_lanes/u_scratch.u_scratch_mem[5].u_bank/u_macro/rclk
           63.0 ps  u_sequencer/u_lanes/u_scratch.u_scratch_mem[5].u_bank/u_macro/wclk
           60.4 ps  u_sequencer/u_lanes/u_loader.packet[227]$_DFFE_PP_/CLK
    CLOCK TT FAIL: insertion 330.2 ps (limit 350), skew 83.4 ps (limit 80)

The pins sit at the far ends of leaf nets: the builder's clusters may span 50 um
(``-sink_clustering_max_diameter 50``), and the macro clock pins join the nearest leaf after the
tree.

Both trials built trial trees (``OEI_TRIAL_TREE=1``, no repair) from the third pass's
``3_place.odb`` in variants of their own, on 4 and 8 threads, read at TT with placement
parasitics.

==========================================  ==========  ===========  ============  =========
trial                                       worst slew  pins > 60    insertion     skew
==========================================  ==========  ===========  ============  =========
third pass's tree (after repairs)           85.6 ps     7            330.2 ps      83.4 ps
clusters of at most 30 um                   74.0 ps     3            331.9 ps      89.5 ps
50 um, far pins split (first round only)    75.5 ps     4            330.2 ps      83.4 ps
==========================================  ==========  ===========  ============  =========

Clusters of 30 um cured the flops but left the macro pins and raised the skew by 6 ps, so the
cluster size stays.

The split trial read at SS shows its cost: the two split macro pins became the latest sinks,
``u_scratch_mem[5]/wclk`` at 409.9 ps against 401.9 ps for the latest sink before, and the skew
at SS rose from 88.8 to 96.8 ps, since a buffer behind the leaf adds its own delay to the pins
that were already the latest of their leaf. The flow therefore gives the far pins a sibling of
the leaf buffer, of the same size and on the same parent net, which keeps their depth; a buffer
behind the leaf remains only where the leaf is driven by something else than a buffer. ``flow/cts_finish.tcl`` instead gives the clock pins whose slew is over a
bound at the slow corner a BUFx8 of their own at their centre, one per leaf net. In the trial
the bound was 70 ps, and it split the leaves of the pair memory 0 and of scratch bank 5
(``cts: 2 leaf nets split for clock pin slew``), whose pins then left the list; the worst pin was
then ``u_loader.packet[227]`` at 75.5 ps, while the three ``u_loader`` pins stood at 62.6 ps
before any repair. Those pins reach their worst only after the tree's repairs move cells, which
the trial leaves out. The flow therefore runs the split twice, after the tree and after the
repairs.

A third trial ran both rounds with sibling buffers and a bound of 60 ps at SS on the same
placement (still no repair between the rounds, as in every trial tree). The first round split
four leaves (36 pins, among them both macros), and the second moved all 23 pins of one new
sibling to yet another sibling, which changed nothing; such a leaf is now left alone. Read at
SS and TT:

==========================================  ==========  ===========  ============  =========
trial                                       worst slew  pins > 60    insertion     skew
==========================================  ==========  ===========  ============  =========
SS: sibling buffers, bound 60 ps at SS      88.7 ps     22           401.9 ps      88.8 ps
TT: sibling buffers, bound 60 ps at SS      77.7 ps     3            330.2 ps      83.4 ps
==========================================  ==========  ===========  ============  =========

The siblings kept insertion and skew where they were at both corners, and the macro pins left
the list. The three ``u_loader`` pins at 77.7 ps at TT were among the 23 of the sibling leaf; on
them the slew at TT was 0.88 times that at SS (77.7 against 88.7 ps), so a bound of 60 ps at SS
flagged every pin of that leaf and none could be singled out. The flow's bound is therefore
68 ps at SS, which is 60 ps at TT on these wires. That bound was not tried before the next full
pass, which decides it.
