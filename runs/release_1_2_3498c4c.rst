Sign-off misses of make signoff of bed2fab, and their mends
==========================================================

``make signoff`` of bed2fab from a clean checkout ended with these sign-off items open, none of
them listed as pending:

- rtl, structure, crossings, equiv, power, ir and gate simulation could not run: yosys stopped
  reading ``final.v`` (``Cannot add cell \clk_level1_00 because a signal with the same name was
  already created``);
- parasitics: 4 of 160,973 nets without or with partial parasitics at every corner, the root
  nets ``clk_level1_00``, ``_01``, ``_10`` and ``_11``;
- electrical: 5 pins over 320 ps at every corner, worst ``slew_buffer_1013/A`` at 533.3 ps (SS),
  and the same items in shift mode;
- slack: shift-mode hold, ``scan_in[10]`` into the scan input of
  ``u_reg_port.u_host.rp_rdata[31]`` at -15.5 ps (SS), -14.9 ps (TT) and -16.1 ps (FF), with 20
  endpoints short at FF (0.12 ns in all).

This record holds the runs made to read and mend them. None of them is a clean-clone
``make signoff`` of one commit, and no block here is signed off.

Runs
----

Run A: a clean clone of bed2fab (lock copy beside it, build folder of its own). ``make
flow-place``, then the clone pulled to 3498c4c and ``make flow-final`` (tree stage to the final
report). The flow up to placement is the same in both commits. ECO rounds then ran by hand in the
same clone: the first (variant ``eco``) at 8ee13c1, with that commit's new line of
``constraints/oei_flow.sdc`` (the false path from ``scan_in`` toward ``reg_clk``) appended to
the base block's ``5_route.sdc``, since the base had been built before it; the second
(``eco2``, hold margin 12 ps) at 5c8f40c. Sign-off ran on the base and on each ECO block with
``--only`` and an output folder of its own.

Run B: ``make signoff`` in a clean clone of 8ee13c1, pulled to 56bd96d before its ECO stage (the
flow before the ECO is the same in both). Its flow SDC holds the false path that 3b58915 takes
out again.

Names in the tree (3498c4c)
---------------------------

The first-level buffer of region 00 was named ``clk_level1_00``, like the root net of quadrant
00, and Verilog gives cells and nets one name space. The first-level buffers are now
``clk_level1_buffer_R``, and the tree check fails any cell that takes the name of a net.

- ``tests/flow/check_tree_fault.tcl`` on run A's ``4_cts.odb``: the tree as built passes; each
  of the three faults fails it (a first-level net without its spacing rule, a region net under
  another name, and the new case, ``clk_level1_buffer_00`` renamed ``clk_level1_00``: ``cts:
  FAIL cell clk_level1_00 has the name of a net``).
- Sign-off on run A's base block (``--only rtl,structure,parasitics,electrical,slack``):
  structure passes (6 of 6) and parasitics passes (3 of 3) at every corner. equiv passes on the
  same block (``--only equiv``). rtl now runs; see below.

Tree and route of run A
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage
     - run A (3498c4c from placement)
   * - synthesis and placement
     - placed 41 minutes after the start
   * - tree stage
     - 29 minutes; sinks at SS 304.1 to 347.1 ps (placement parasitics), none outside
       320 +- 40 ps, none over 60 ps of slew
   * - global route
     - about 50 minutes; setup -84.93 ps and hold -21.38 ps before its repairs, +9.39 ps and
       -6.70 ps after; slew and load violators 727 before, 6 after
   * - detailed route
     - 0 violations in 40:48 on 12 threads, peak 24.3 GB
   * - final report
     - 2:35 after the start

The figures before and after global route's repairs equal those of ``make signoff`` of 20fca8b
(runs/release_1_2_20fca8b.rst), whose flow differs only in the names of the first-level buffers.

Shift-mode hold
---------------

The flow SDC leaves ``scan_mode`` and ``scan_en`` free, so that the flow times and repairs the
shift paths, and its input delays follow the mean clock arrival of that reading. Sign-off times
shift mode with ``constraints/oei_shift.sdc``, where OpenSTA passes no edge through a clock gate
whose test enable is held, so the gated flops drop out of shift mode's mean. Read on run A's tree
with placement parasitics (``at_mean_arrival clk`` in each SDC):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - corner
     - flow SDC: mean clk arrival
     - shift SDC: mean clk arrival
   * - FF
     - 367.4 ps
     - 357.8 ps
   * - SS
     - 428.4 ps
     - 418.4 ps

Inputs therefore reach their flops about 10 ps earlier in shift mode than the flow reads them. On
the path of the sign-off miss, ``scan_in[10]`` into ``rp_rdata[31]/SI``, the tree read hold at
+30.8 ps in shift mode and +38.5 ps in the flow SDC (FF, before any hold repair).

The flow SDC also timed ``scan_in`` into the register port's flops under ``reg_clk``, through the
crossing bound ``set_max_delay 1066.6 -ignore_clock_latency``. The input delay carries clk's
latency at the reference register (472.1 ps at SS), which the bound leaves out at the capture, so
that path read -82.0 ps at SS. It also kept a delay cell from that scan input (setup through it
below 20 ps). 8ee13c1 declared it false in the flow SDC, since that scan input captures only in
shift mode, where the mux clocks those flops with clk; 3b58915 takes that out again, since
functional sign-off times the path the same way (below).

Each ECO round now reads shift-mode hold as sign-off does (``flow/eco_shift.tcl``: one session a
corner, the corner's Liberty, the block's SPEF, ``constraints/oei_shift.sdc``), lists every
endpoint below the round's hold margin, and puts delay cells right at each listed pin ahead of
hold repair, until their own delay, read across them in the flow SDC, covers what the pin lacks
(``flow/eco_shift_repair.tcl``). A pin below ``ECO_SKIP_HOLD`` in shift mode calls for a round.
The slack at the pin itself is not used for that: the net ahead of the new cells loses its
extracted wire to the pin, and on the tree with placement SPEF the slack rose by only +0.3 ps
for an HB4xp67, whose own delay there was about 41 ps.

Slew of long trunks
-------------------

Sign-off on run A's base block read 14 pins over 320 ps at SS, 12 of them load-group buffers on
trunks from Boys decodes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - driver (net)
     - loads and span
     - worst pin at SS
   * - ``u_boys/u_engine/_12343_`` AND3x2 (``_06377_``)
     - 9 BUFx4f over 66.3 by 48.3 um
     - ``slew_buffer_1014/A`` 321.0 ps
   * - ``u_boys/u_engine/_12177_`` AND4x2 (``_06211_``)
     - 9 BUFx4f over 60.3 by 48.1 um
     - ``slew_buffer_1057/A`` 379.9 ps
   * - ``u_boys/u_engine1/_09024_`` INVx1 (``_03120_``)
     - 5 BUFx4f over 44.0 by 31.9 um
     - ``slew_buffer_1933/A`` 328.6 ps

The net of ``slew_buffer_1013`` and ``1014`` is the one that read 533.3 ps after the second ECO
round of bed2fab's run. Its slew is mostly wire. 5c8f40c gives a driver whose net spans more than
60 um (half perimeter) a BUFx16f beside it in an ECO, in place of one size up, and lets a net that
long keep its wires where only a neighbour of one of its pins changed.

signoff-flow now runs a round while the last round's block still misses, three rounds at most
(8ee13c1), so that a block rerouted by a round is read again.

ECO rounds of run A
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - 
     - first round (``eco``)
     - second round (``eco2``, margin 12 ps)
   * - read before the round
     - setup +17.8 ps, hold -9.8 ps (flow SDC); 29 slew and load violators at 310 ps; shift
       mode: SS worst +7.09 ps, TT +7.89 ps, FF -9.64 ps with 128 pins below 5 ps (fakeram
       inputs of ``u_pair_mem1`` and ``u_charge_mem``, ``beat_data``)
     - setup +17.9 ps, hold +4.3 ps; 198 slew and load violators; shift mode: SS +8.71 ps,
       TT +8.74 ps, FF +4.29 ps, 91 pins below 12 ps
   * - repairs
     - 8 slew drivers; 128 shift-mode delay cells (one HB1xp67 each, +29 to +33 ps at FF for 6.8
       to 14.6 ps needed); 6 hold buffers; 142 cells new, moved or resized; 554 nets touched
     - 119 slew drivers (BUFx16f beside the first round's macro-input delay cells); 91
       shift-mode delay cells; 420 hold buffers; 630 cells; 3,751 nets touched, 3,121 unrouted;
       88 nets over 60 um kept their wires
   * - route
     - clean, one session; round 40 minutes in all
     - clean after pass 4, one session; round 55 minutes in all, beside run B's detailed route
   * - sign-off (``--only``)
     - slack 36 of 36 (setup +14.57 ps, hold +4.29 ps, both modes); parasitics 3 of 3;
       electrical 1 of 13: 131 pins over 320 ps at SS, worst 573.0 ps at the output of the
       delay cell ``eco_shift_022321`` on a fakeram_256x128 input (24.69 fF against 23.04),
       and ``slew_buffer_1014/A`` at 324.5 ps at FF
     - structure 6 of 6, crossings 5 of 5, parasitics 3 of 3; slack 35 of 36: setup/func/SS
       -33.0 ps on ``scan_in[10]`` into ``rp_rdata[31]/SI`` (see below); electrical 7 of 13: 19
       pins over 320 ps at SS, worst 501.3 ps at the second round's delay cell
       ``eco_shift_022461`` on a ``u_charge_mem`` input (placed at the macro's origin, as in
       the first round), and ``slew_buffer_1014/A`` at 330.0 ps (TT) and 332.4 ps (FF); power 4
       of 4 (140.28 mW, an estimate on the macros' typical views) and ir 2 of 2

signoff-flow would have run a third round on the second block, since it still missed slew and
shift-mode hold was below 12 ps at one pin. It ran by hand at 26a1389 (ECO scripts as at 56bd96d;
variant ``eco3``, margin 12 ps). It read setup +18.8 ps, hold +10.7 ps, 32 slew and load violators
at 310 ps, and shift-mode hold at +31.5 ps (SS), +20.1 ps (TT) and +10.7 ps (FF) with one pin below
12 ps; it repaired 21 drivers and then 6 more, put in one shift-mode delay cell and 7 hold buffers,
and routed clean in one session (round 57 minutes beside run B). The flow's final report then
reads 3 pins over 310 ps and none over 320 ps (worst 318.8 ps). Sign-off on it (``--only
parasitics,electrical,slack``): electrical 13 of 13 (the trunk of ``slew_buffer_1014`` no longer
over), parasitics 3 of 3, slack 35 of 36 with hold +12.0 ps and setup/func/SS at -32.7 ps on the
path of the second round's delay cell at ``rp_rdata[31]/SI`` (below).

The first round had put its delay cells at the macro's origin, as the instance of the pin,
rather than beside the pin on the macro's west edge, so each drove up to 24.7 fF of wire. 56bd96d
places them at the pin and puts a BUFx4f behind them where the pin reads over 250 ps. The second
round of run A ran before that commit.

The crossing bound and the scan input of the register port
-----------------------------------------------------------

The second round's shift-mode list held ``rp_rdata[31]/SI`` at +8.7 ps (SS), and the round put an
HB1xp67 there (+39.5 ps at SS). Its rounds read the flow SDC with the false path of 8ee13c1, so
they did not see that functional sign-off times ``scan_in`` into that scan input through the
crossing bound ``set_max_delay 1066.6 -ignore_clock_latency`` toward ``reg_clk``: the input
delay there also carries clk's latency at the reference register, so the path has about 24 ps at
SS, and sign-off read setup/func/SS at -33.0 ps. 3b58915 takes that false path out again, so that
the flow times the path as functional sign-off does and the shift-mode repair refuses a cell
there (setup through it below 20 ps at SS, as on the tree of 3498c4c). Where that pin then lacks
shift-mode hold, as in bed2fab's run (-15.5 ps at SS), the two readings ask for opposite changes
on one path, and the block misses one of them. Neither the bound nor the port's budget has been
changed.

rtl
---

With the names mended, rtl runs, and fails on the base block, the same twice (493 s and 466 s)::

    fail registers: 2 of 20445 registers' next states differ from the RTL:
         u_boys.u_engine1.g_misc.u_misc.s2_value[22], u_charge_front.u_engine.operand_b[29]
    note: 59 registers of the RTL have no partner: u_boys.u_engine1.g_misc.u_misc.s1_seed_special_value[22],
          u_charge_front.ahead_ts[29], ...
    note: 1 registers of the final netlist have no partner: u_boys.u_engine1.g_misc.u_misc.s1_seed_special_value[22]

equiv proves the same final netlist equal to the synthesized one. ``ahead_ts`` is loaded with
``{1'b0, 8'd127 - {2'd0, job_shift}, 23'd0}``, and with a 6-bit ``job_shift`` bit 29 (exponent
bit 6) is 1 at every load. The register has no reset, so synthesis replaced it by a constant 1
(the synthesized netlist feeds that bit of the front end engine's external word from a constant), while rtl
compares next states from free register states, in which the RTL's ``ahead_ts[29]`` may be 0.
``operand_b[29]`` follows from it. The failure of ``s1_seed_special_value[22]`` in the second
Boys engine alone, whose module is the same as the first engine's, has not been read. Neither is
mended here.

The layout picture ``layout_release_1_2_3498c4c_eco3.png`` (``scripts/layout_picture.py`` on
the third ECO block's DEF) shows that block, cells coloured by unit.

ECO rounds of run B
-------------------

Run B's base block (its flow SDC with the false path of 8ee13c1) read setup +6.07 ps and hold
+5.32 ps after global route's repairs (-78.95 ps and -21.60 ps before). Its first round, with the
ECO scripts of 56bd96d, read setup +8.0 ps and 19 pins below 5 ps of shift-mode hold, repaired 12
slew drivers, put in 19 shift-mode delay cells (at their pins) and 4 hold buffers, and routed
clean. Sign-off on that block (``--only parasitics,electrical,slack``): slack 36 of 36 (setup
+4.6 ps, hold +5.1 ps, both modes), parasitics 3 of 3, electrical 7 of 13 with 2 pins over 320 ps
at every corner, ``slew_buffer_589/A`` at 336.6 ps (SS), 332.2 ps (TT) and 333.1 ps (FF), another
load-group trunk whose slew is mostly wire. No delay cell read over the limit. Its second round
(127 shift-mode delay cells and 415 hold buffers at the 12 ps margin, 547 cells, 3,307 nets
touched, 73 nets over 60 um kept their wires) routed clean in one session. Sign-off on the second
block (``--only parasitics,electrical,slack``): electrical 13 of 13, parasitics 3 of 3, slack 36
of 36 (setup +10.4 ps, hold +11.6 ps, both modes). The third round's sessions read it at setup
+10.4 ps, hold +11.6 ps, no slew or load violator and no shift-mode pin below 5 ps (+11.9 ps at FF
worst), so it wrote no block, and signoff-flow ended at 09:19:00 with variant ``eco2`` (synthesis
to the last block in 5:24, beside run A's rounds).

Run B's sign-off run and own checks
-----------------------------------

The sign-off run of ``make signoff`` (``--record``, variant ``eco2``) ended::

    SIGNOFF FAIL oei (not signed off): 27 passed; failed: rtl, rebuilt;
    not applicable: frozen, antenna, levels, faults, record

- Passed, among the 27: lock, size, placement, structure, design, bench (16 of 16), grid,
  crossings, coverage, LVS, electrical (13 of 13), parasitics, slack (36 of 36), corners, macros,
  power, gate simulation (24 of 24), exceptions, clocks (13 of 13), constrained, sdc, ir, equiv,
  DRC, mutants, routing and goals.
- rtl: 3 of 20,444 registers' next states differ from the RTL: ``u_charge_front.u_engine.operand_b[29]``
  and ``s2_value[22]`` of the misc unit of both Boys engines (run A's base had the second engine's
  only).
- rebuilt: the committed views in ``handoff/`` are those of 603f87e's block, and the views built
  from this block differ (``make handoff-commit`` was not run: run B's flow SDC holds the false
  path that 3b58915 takes out, so its views are not those of any one commit).

Own checks on the same block: floorplan, SLVT share (20.8%), reset X, scan shift (16 chains,
19,945 flops), lane pace, bump feed points (360) and the views' read-back pass. The clock check
passes at TT (insertion 298.6 ps, skew 58.7 ps) and FF (274.2 ps, 58.0 ps) and fails at SS:
insertion 355.7 ps against the limit of 350 ps at ``u_sequencer/u_lanes/u_scratch.write_data[188]``
(flops 286.4 to 355.7 ps, median 305.8 ps), skew 69.3 ps. No port register lies more than 30 ps
from the mean at any corner (worst -11.9 ps at SS). The IR maps pass (1.71% worst at 1.25 times
peak, 206.1 mA a rail) and the netlist read-back passes. ``make signoff`` ended at 10:23 with exit
status 2 (steps signoff-run and check-clock-SS failed), 5:28 after its start.

Not done
--------

- No clean-clone ``make signoff`` of one commit has finished with these mends, and no block here
  is signed off. Run B is the nearest: one commit up to its ECO stage and another from there.
- crossings, power, ir, gate simulation, DRC, LVS and the own checks were not run on run A's
  blocks.
