Release 1.0
===========

Release 1.0 of ``oei`` is the sixth pass's block, variant ``eco2``, the best routed database.
The design is not signed off: the sign-off command passes on it, but the project's own clock
tree checks (insertion at SS, skew at every corner) and lane pace check fail, each a listed miss
in ``signoff/pending``. It is the flow of commit 014f010 from a clean clone through routing, the
first ECO round of 029eb29 and the second ECO round of 960cb18, each routed to 0 violations
(runs/route_sixth.rst, runs/signoff_sixth.rst). The steps of ``make signoff`` ran in one clean
clone; they were continued twice in it, as runs/signoff_sixth.rst records (the ECO
placement-check fix, and the second ECO round added after the first round's block signed off
FAIL by 0.7 ps of hold).

The release run, in that clone at 6d3468f with the views of ``eco2`` in ``handoff/`` and the
pending list of the sign-off run (the inputs that it reads are unchanged since)::

    signoff run signoff/oei.toml --release -j 6 -D variant=eco2 --out build/signoff/release

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS oei: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Not applicable: ``lock``, since the clone's folder held no reference copy of the locked limits
to compare with (``signoff run --only lock`` in the working checkout passes, 2 of 2 items);
``frozen``, since the configuration freezes nothing; ``antenna``, since the kit has no antenna
rules; ``levels``, since no macro is a hardened block; ``faults``, since no fault is listed. The own checks of ``make signoff`` on the same
block are in runs/signoff_sixth.rst; of them the clock tree's insertion at SS and skew, and the
lane pace (R7), are listed misses (README, Open items).

.. image:: layout_sixth_pass.png
   :width: 50%

Worst paths
-----------

Worst slack of each kind in the release run's timing reports (``timing/MODE/CORNER`` of the run
folder), in ns:

===============  ===========  =====================================================================================
check            slack        path
===============  ===========  =====================================================================================
setup, func SS   +0.0067      ``g_lane[1].u_lane/u_fma/addend_q2[36]`` to ``magnitude_q3[8]`` (lane 1's FMA)
setup, func FF   +0.2353      ``rs_ready`` to ``u_result_out/rs_data[48]``
hold, func SS    +0.0242      ``u_result_out/g_word[3].value[19]`` to ``g_word[7].value[19]/SI`` (scan path)
hold, func FF    +0.0025      ``wk_data[44]`` to ``u_work_in/beat_data[44]``
setup, shift SS  +0.2230      ``rst_n`` to ``u_charge_front/current_m2p[31]``
hold, shift FF   +0.0035      ``wk_data[44]`` to ``u_work_in/beat_data[44]``
===============  ===========  =====================================================================================

The setup path at SS, from ``timing/func/SS/setup.rpt`` (times in ns, capacitance in fF; the
launch and capture clock trees are left out)::

    Startpoint: u_sequencer/u_lanes/g_lane[1].u_lane/u_fma/addend_q2[36]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_sequencer/u_lanes/g_lane[1].u_lane/u_fma/magnitude_q3[8]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
        ...
                        0.0252    0.0047    0.3480 ^ u_sequencer/u_lanes/g_lane[1].u_lane/u_fma/addend_q2[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         5    5.1865    0.0750    0.0917    0.4397 ^ u_sequencer/u_lanes/g_lane[1].u_lane/u_fma/addend_q2[36]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         5    4.2656    0.0348    0.0822    0.5220 v u_sequencer/u_lanes/g_lane[1].u_lane/u_fma/_06982_/Y (XNOR2x2_ASAP7_75t_R)
         2    5.8164    0.0929    0.0560    0.5780 ^ u_sequencer/u_lanes/g_lane[1].u_lane/u_fma/_06983_/Y (NOR2x1_ASAP7_75t_R)
         2    1.0984    0.0322    0.0319    0.6099 v u_sequencer/u_lanes/g_lane[1].u_lane/u_fma/_06984_/Y (INVx1_ASAP7_75t_R)
         4    3.1423    0.0437    0.0655    0.6754 v u_sequencer/u_lanes/g_lane[1].u_lane/u_fma/_06988_/Y (OR3x1_ASAP7_75t_R)
         1    0.7942    0.0208    0.0581    0.7335 v u_sequencer/u_lanes/g_lane[1].u_lane/u_fma/_07019_/Y (OA211x2_ASAP7_75t_R)
         1    8.8390    0.0767    0.0575    0.7909 v u_sequencer/u_lanes/g_lane[1].u_lane/u_fma/_07022_/Y (OR3x1_ASAP7_75t_SL)
         1    1.0497    0.0168    0.0422    0.8331 v u_sequencer/u_lanes/g_lane[1].u_lane/u_fma/_07023_/Y (MAJx2_ASAP7_75t_SL)
         2    2.1080    0.0241    0.0494    0.8826 v u_sequencer/u_lanes/g_lane[1].u_lane/u_fma/_07024_/Y (MAJx2_ASAP7_75t_R)
         6    5.9709    0.0348    0.0303    0.9129 v u_sequencer/u_lanes/g_lane[1].u_lane/u_fma/_07025_/Y (OA21x2_ASAP7_75t_SL)
         9   12.7262    0.0565    0.0520    0.9649 v u_sequencer/u_lanes/g_lane[1].u_lane/u_fma/_07034_/Y (OA21x2_ASAP7_75t_SL)
         3   10.1846    0.0869    0.0506    1.0155 ^ u_sequencer/u_lanes/g_lane[1].u_lane/u_fma/_07036_/Y (NAND2x2_ASAP7_75t_L)
        39   49.6538    0.1090    0.0541    1.0696 ^ u_sequencer/u_lanes/g_lane[1].u_lane/u_fma/place10420/Y (BUFx6f_ASAP7_75t_L)
         1    0.5681    0.0507    0.1210    1.1906 v u_sequencer/u_lanes/g_lane[1].u_lane/u_fma/_08729_/Y (NOR2x1_ASAP7_75t_R)
         1    0.8543    0.0171    0.0444    1.2350 v u_sequencer/u_lanes/g_lane[1].u_lane/u_fma/_08730_/Y (AO21x1_ASAP7_75t_R)
         1   12.0322    0.0724    0.0481    1.2831 ^ u_sequencer/u_lanes/g_lane[1].u_lane/u_fma/_08731_/Y (XNOR2x2_ASAP7_75t_SL)
                        0.0811    0.0138    1.2969 ^ u_sequencer/u_lanes/g_lane[1].u_lane/u_fma/magnitude_q3[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            1.2969   data arrival time
        ...
                        0.0142    0.0008    1.3372 ^ u_sequencer/u_lanes/g_lane[1].u_lane/u_fma/magnitude_q3[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0320    1.3052   clock uncertainty
                                  0.0351    1.3402   clock reconvergence pessimism
                                 -0.0366    1.3036   library setup time
                                            1.3036   data required time
                                            0.0067   slack (MET)

The hold path at FF, from ``timing/func/FF/hold.rpt``. The input delay counts from the clock
arrival at the registers, as the port budgets do (doc/integration.rst, Port timing)::

    Startpoint: wk_data[44] (input port clocked by clk)
    Endpoint: u_work_in/beat_data[44]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
        ...
                                  0.0000    0.1929 v input external delay
         1    1.4568    0.0071    0.0023    0.1952 v wk_data[44] (in)
         1    0.5878    0.0045    0.0102    0.2054 v input2263/Y (BUFx2_ASAP7_75t_L)
         1    4.1141    0.0242    0.0172    0.2227 v u_work_in/_2739_/Y (AND3x1_ASAP7_75t_R)
         1    0.6002    0.0065    0.0173    0.2400 v u_work_in/_2740_/Y (AO21x1_ASAP7_75t_R)
                        0.0065    0.0000    0.2400 v u_work_in/beat_data[44]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                            0.2400   data arrival time
        ...
                        0.0147    0.0012    0.2239 ^ u_work_in/beat_data[44]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.2319   clock uncertainty
                                  0.0000    0.2319   clock reconvergence pessimism
                                  0.0056    0.2374   library hold time
                                            0.2374   data required time
                                            0.0025   slack (MET)

Hand-off
--------

The hand-off views of this block were built by the views step of ``make signoff``, committed in
``handoff/`` (the ``rebuilt`` check compares them), and read back (runs/handoff_readback.rst,
section Sixth pass): READBACK PASS. The IR map at 1.25 times the workload's power reads 1.59% on
VDD and 1.62% on VSS against 3% (estimates, ``ir_map_sixth_peak.png``). doc/integration.rst
gives the chip team this block's pins, clocks, port timing, bumps, resets, register port, scan
and views.

Repeat of the flow from a clean checkout
----------------------------------------

To show that the committed files rebuild the released block, ``make signoff-flow`` (the flow
and both ECO rounds of ``make signoff``) ran again from a clean clone of a02f9f2, whose flow
files differ from those of the sixth pass only in comments and the hand-off targets, at the same
thread counts (8 a stage, 12 in routing). Each stage's outputs were compared with those of the
sixth pass's clone: every metric of every stage's report (run times and memory left out), and
the netlists, DEF and SPEF of the routed blocks, with the source paths in the synthesized
netlist and the date line of the SPEF set aside:

=====================  ===================================================================
stage                  result
=====================  ===================================================================
synthesis              ``1_2_yosys.v`` and ``1_synth.sdc`` equal
synthesis to routing   every metric of the 16 stage reports equal, scan chains equal
detailed routing       the same passes, 47,604 to 0 violations in 8
routed block           ``6_final.v`` and ``6_final.def`` equal, SPEF equal
first ECO round        the same passes, 26,869 to 0 in 9; every metric of its reports,
                       ``6_final.v``, ``6_final.def`` and SPEF equal
second ECO round       the same repair (931 cells new, moved or resized, 5,181 nets
                       touched) and the same route, 14,252 then 1,462 violations, stopped
                       on the same pin without access (DRT-1231,
                       ``u_boys/packet[1][23]/SI``); stopped during its new-session route
=====================  ===================================================================

The repeat was stopped 80 minutes into the second ECO round, during the new-session route
that follows the pin without access, to land within the session. Up to there it matched the
sixth pass line for line. The rest of that round, the sign-off run and the own checks were not
repeated. Results repeat only at these thread counts.
