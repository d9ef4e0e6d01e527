Fourth pass: the new grid through routing
=========================================

``make signoff THREADS=12`` ran in a clean clone of commit 1a858d0 under an empty build folder.
While synthesis and placement ran, three commits that change only steps after placement were
pulled into the clone before the flow read them: the far clock pins on sibling leaf buffers
(df2f21f, b1fc997, pulled before the clock tree step) and their bound of 68 ps (cc2a22e, pulled
while the tree builder ran, before the step read ``flow/cts_finish.tcl`` after it). No file that
an earlier step reads changed. The flow through routing and the final report therefore ran as a
clean run of cc2a22e would. The ECO stage then stopped on
``RSZ-0074`` in ``repair_design``; it was taken out (b7585fc) and the ECO stage alone was run
again in the same clone (runs/signoff_fourth.rst).

Stage times on 8 threads (routing 12): synthesis 5 min, floorplan 2.7 min, placement 17.6 min,
clock tree 9.1 min, global route with its repairs 12.5 min, detailed route 86.7 min, final
report 8 min; a CI run shared the machine during synthesis and placement.

Global route
------------

The grid of this pass takes more of M5 and M7 (runs/ir_grid_trial.rst). Global routing still
ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              498026        270877           54.39%             0 /  0 /  0
    M3              903382        448506           49.65%             0 /  0 /  0
    M4             1157093        368936           31.88%             0 /  0 /  0
    M5             1174313        266480           22.69%             0 /  0 /  0
    M6              925565        152059           16.43%             0 /  0 /  0
    M7              937212         43869            4.68%             0 /  0 /  0
    Total          5595591       1550727           27.71%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1137150 um

M5 offers 7.5% fewer resources than on the third pass (1,269,419), and the wirelength grew by
2.2% (1,112,186 um). The repair after global routing, now aiming at 260 ps, found 504 pins over
that target and left 8 (``grt: slew and load violators 504 before the repair and 8 after``).

Detailed route
--------------

The router's stock passes on 12 threads::

    [INFO DRT-0199]   Number of violations = 45781.
    [INFO DRT-0199]   Number of violations = 8323.
    [INFO DRT-0199]   Number of violations = 7209.
    [INFO DRT-0199]   Number of violations = 175.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 1:26:42[h:]min:sec. CPU time: user 57338.42 sys 689.31 (1115%). Peak memory: 48654032KB.

The first pass left more than on the third pass (45,781 against 39,986), 14,877 of them
end-of-line keep-out on M2 as before, and 676 and 753 cut spacing markers on V3 and V4, which
the third pass did not have in that number and which sit where signal vias meet the denser M5
straps. All were cleared by the fourth pass. Antenna repair after routing found 0 net and
0 pin violations. The peak memory, 48.7 GB on a machine of 48 GB with 16 GB of swap, leaves no
headroom; 12 threads stay only because nothing else ran beside the router.

Timing at the final report
--------------------------

The final report of this variant, with the extracted parasitics at the slow corner, read setup
-101.2 ps and hold -21.5 ps (``eco: before``). After the clock tree the placement estimate had
read +1.1 ps, and on the third pass the global route read -9.7 ps where this pass read -101.3.
The worst path runs through the FMA of lane 1, from ``product_q2[36]`` to ``magnitude_q3[8]``,
with a BUFx6f driving 39 loads whose farthest pin sees 213.6 ps of slew after 64.3 ps of wire.
The ECO's setup repair mended it (runs/signoff_fourth.rst). Why global routing read so much
worse here than on the third pass was not found.

Clock tree on the routed block
------------------------------

``scripts/clock_report.tcl`` on this variant's final database with its SPEF:

======  ===========  =========  =======================  ==============================
corner  insertion    skew       worst clock pin slew     latest / earliest sink
======  ===========  =========  =======================  ==============================
SS      373.5 ps     130.2 ps   70.8 ps (36 over 60)     pair setup / reg port sync
TT      309.8 ps     115.3 ps   58.0 ps (none over 60)   pair setup / reg port sync
FF      279.4 ps     109.6 ps   52.2 ps (none over 60)   pair setup / reg port sync
======  ===========  =========  =======================  ==============================

The far-pin split cleared clock pin slew at TT (82 ps on 14 pins on the third pass). It also
made the skew worse: the earliest sink is now ``u_reg_port.u_req_sync.stage1``, 243.3 ps at SS
against a median of 324.7 ps. The builder had hung that flop on ``clknet_3_4_0_clk_trunk_regs``,
a net of the third level, and the split gave it a sibling of that net's buffer, fed from the
second level. The split now gives a sibling only to a true leaf, whose loads are all sinks;
that change came after this pass.
