Power grid trial on the third pass's routed block
=================================================

Sign-off on the third pass read 4.28% of static drop on VDD and 4.06% on VSS at the workload's
peak power (125.7 mW, estimate), against 2.4%, at the east column of scratch register files
(runs/signoff_third.rst). Its own voltage table put the register files 30 mV down while the
logic around them sat 11 to 12 mV down, so the drop was local to the macros, not in the bump
feed or the top straps.

Cause
-----

A ``fakeregfile_64x64`` is 8.36 x 28 um and brings VDD and VSS on 18 horizontal M4 pins each,
0.096 um high, across its full width. The core grid's M5 straps, one of each net every 5.4 um,
met each pin once or twice, and each crossing is one V4 cut of 11.8 ohm in sign-off's table.
The M6 straps above them join the M7 straps only every 21.6 um, so the current of the column
(5.15 mW a bank at the workload) also ran sideways along M6. The sign-off log of the same run
also shows ``PDN-0110`` in the flow's grid step: 163 M4 to M5 vias left out where the west pair
memory's pins met the core straps at its edge.

Trial
-----

Each variant rebuilt the grid on a copy of the routed block of the third pass (ECO variant): the
power nets' wires were removed, the variant's grid script was run with ``pdngen``, and
``scripts/ir_map.py`` read the result with the sign-off power table of that pass at 1.0 times
(``--power`` default), fed only at the 16 bumps. The signal wires were left as they were, so
the trial says nothing about routing. Every figure is an estimate: the macros have abstract
views with typical power only. The own map counts a macro's floor only where its Liberty power
is lower, so it reads lower than sign-off: 3.29% against 4.28% on VDD for the grid of the run.

=====  ==============================================================  =======  =======
 run   grid                                                            VDD      VSS
=====  ==============================================================  =======  =======
 c     the third pass's grid, rebuilt                                  3.29%    3.09%
 a     register files: M5 every 1.08 um, M6 every 2.7 um (no run: the  none     none
       macro grid had no M7 over it and was cut off, PSM-0069)
 d     a, with M7 every 4.32 um over the register files, to M8         1.88%    1.56%
 f     d, with M5 every 2.16 um over the memories                      1.88%    1.66%
 g     f, with core M7 every 10.8 um in place of 21.6                  1.78%    1.60%
 h     g, with core M5 every 2.7 um in place of 5.4                    1.28%    1.30%
 i     h, with core M6 every 2.7 um in place of 5.4                    1.24%    1.26%
=====  ==============================================================  =======  =======

The macro grid over the register files removed their local drop (run d: the worst point moved
to a clock buffer in the logic at (185.4, 98.0)). What was left was in the logic, where the M2
rails carry each cell's current to the nearest M5 strap: halving the M5 pitch took the most
(run h). Denser M6 added little (run i), and costs a signal layer that crosses the channels, so
it is not taken. In run f the memories' own grid put in the 163 vias that ``PDN-0110`` had left
out.

``flow/pdn.tcl`` now holds grid h: core M5 every 2.7 um and M7 every 10.8 um, the register
files' grid of run d and the memories' grid of run f. M5 straps then take about 14% of the M5
tracks (7% before), and M7 straps about 20% of M7, which carried 21,671 um of signal wire on the
third pass (2.5% of the total). Whether the block still routes is decided by the next full pass.

The grid of ``flow/pdn.tcl`` as committed (grid h, with one explicit macro grid for each kind
of macro in place of the default one), rebuilt the same way on the same block, read 1.28% on VDD
at ``u_scratch_mem[0]`` (92.6, 16.1) and 1.30% on VSS at ``u_scratch_mem[3]`` (131.0, 16.1), and
the map passed: ``IR PASS``, 144.1 mA through the bumps of each rail, 215 s, 3.4 GB.

How it was run
--------------

The trial script read the routed database, destroyed the special wires of VDD and VSS, sourced
the variant's grid script and ran ``pdngen``, then wrote the database, which
``python3 scripts/ir_map.py --odb <variant>.odb --out <folder>`` read on 4 threads (about 210 s
and 3.3 GB each).

.. image:: ir_map_grid_trial.png

The map of the committed grid on the third pass's block, at 1.0 times the sign-off power table.
