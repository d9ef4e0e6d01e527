IR map at 1.25 times peak power, trial on d0bcbe7
==================================================

The specification limits the static drop to 3% of 0.7 V per rail at 1.25 times the peak
workload's power. ``scripts/ir_map.py`` now takes ``--scale`` and ``--limit-pct``, and
``make ir-map-peak`` runs it with ``--scale 1.25 --limit-pct 3.0``. The scale multiplies the
power of every instance after each macro has been raised to its floor (4 mW single port, 1.5 mW
two ports). We tried it on a copy of the routed layout of d0bcbe7 in a build folder of our own,
fed only at the M9 straps under the 16 bumps of the checkerboard, as listed in
``signoff/oei.toml``. Every figure here is an estimate, because the macros have abstract views
with typical power only.

Peak power
----------

The power table that the map reads by default is the one of the sign-off ``power`` check. That
check counts the activity of the whole ``+test=workload`` run, 185.4 us, but the (d|d) workload
fills only the window from 108.4 to 184.7 us that the bench prints as ``workload_start_ns`` and
``workload_end_ns``. Before the window the bench resets the block and loads the Boys table
through the register port. Averaged over the whole run the block draws 82.2 mW by sign-off's
count, which is not the peak.

We ran the same check on a scratch copy of the d0bcbe7 configuration with the window added under
``[power]`` (``from_ns = "workload_start_ns"``, ``to_ns = "workload_end_ns"``), with
``signoff run signoff/oei.toml -j 2 --only power``. Its log reads::

    note: activity is counted from 108362 to 184745 ns of the run's 185354
    figures: power_mw=126.88

The check passed its own items. The run still ended ``SIGNOFF FAIL``, only because the pending
list of d0bcbe7 holds a row ``oei:power`` under which nothing fails.

Sign-off adds each macro's floor on top of its Liberty power (79.8 mW in the macros), while the
map raises a macro to its floor only where its own power is lower, as the specification counts
it. The same window then gives 102.0 mW in the map, 47.1 mW of it in the cells.

Result
------

``python3 scripts/ir_map.py --odb .../6_final.odb --power .../power_window/instances.tsv
--scale 1.25 --limit-pct 3.0`` took 218 s and 3.4 GB on 4 threads::

    power      127.5 mW, 1.25 times 102.0 mW, of which 8.1 mW raise 6 of 12 macros to their floors
    limit      3% of 0.7 V = 21.0 mV on each rail

    net   bump (um)     points  current mA  worst mV  worst %  at (um)
    VDD      25    25        30       10.48      7.71     1.10  64.5, 35.4
    VDD     125    25        20       38.50     19.48     2.78  134.7, 44.1
    VDD      75    75        20       23.73     17.28     2.47  96.4, 72.1
    VDD     175    75        20       30.37     20.10     2.87  134.7, 72.1
    VDD      25   125        30       11.16      6.43     0.92  10.5, 182.8
    VDD     125   125        20       21.38     13.60     1.94  125.9, 76.4
    VDD      75   175        20       21.83     10.24     1.46  98.0, 208.2
    VDD     175   175        20       24.72     17.74     2.53  228.3, 159.0
    VSS      75    25        20       25.29     16.04     2.29  96.4, 44.1
    VSS     175    25        20       26.68     18.52     2.65  134.7, 16.1
    VSS      25    75        20       10.09      6.59     0.94  70.0, 75.6
    VSS     125    75        30       38.94     17.24     2.46  134.7, 44.1
    VSS      75   125        20       16.31      9.30     1.33  81.8, 89.1
    VSS     175   125        20       25.41     19.15     2.74  228.3, 192.2
    VSS      25   175        20       13.65      7.82     1.12  59.2, 214.9
    VSS     125   175        30       25.81     10.53     1.50  176.6, 213.8

    VDD worst 20.10 mV (2.87%) at u_sequencer/u_lanes/u_scratch.u_scratch_mem[5].u_bank/u_macro (134.7, 72.1), bumps deliver 182.2 mA
    VSS worst 19.15 mV (2.74%) at clkbuf_leaf_70_u_boys/gated_clk (228.3, 192.2), bumps deliver 182.2 mA
    IR PASS

Both rails meet 3%, with 0.9 mV left on VDD. The worst drop sits on the scratch register files
of the south cluster, which are also the macros that draw most (5.15 mW each at the workload,
6.44 mW scaled), between the VDD bumps at (125, 25) and (175, 75). Those two bumps carry 38.5
and 30.4 mA, against 10.5 mA at the southwest bump. The bumps deliver 182.2 mA on each rail,
which is the power over 0.7 V, so no current is lost in the solution. The map is
``build/flow/irmap_peak/ir_map.png`` when made by ``make ir-map-peak``.

==========================================  ===========  ==========  ==========
power table and scale                       power (mW)   worst VDD   worst VSS
==========================================  ===========  ==========  ==========
whole run, 1.0 (``ir_second.rst``)          60.3         1.07%       1.24%
whole run, 1.25                             75.3         1.33%       1.55%
workload window, 1.25                       127.5        2.87%       2.74%
==========================================  ===========  ==========  ==========

The whole-run line at 1.25 is 1.25 times the line above it on both rails, as a static solution
must be, which checks the scale.

Sign-off's own ``ir`` check, run in the same scratch copy with the window
(``--only power,ir``), judges the drop at 1.0 times the power against 2.4%, which is the same
bound as 3% at 1.25 times. It counts each macro's floor on top of its Liberty power, 126.9 mW
in all, and read::

    fail drop/VDD: 2.9979 % (at most 2.4), 21 mV at u_sequencer/u_lanes/u_scratch.u_scratch_mem[5].u_bank/u_macro (134.74, 72.144)
    fail drop/VSS: 2.8071 % (at most 2.4), 19.7 mV at u_sequencer/u_lanes/u_scratch.u_scratch_mem[3].u_bank/u_macro (134.74, 16.08)

At nearly the same total power (126.9 against 127.5 mW) the two solvers agree within 0.13 points
on VDD and find the worst drop on the same register file. What separates pass from fail is the
count of the macros, since 1.25 times peak by the map's count is about 1.0 times peak by
sign-off's. Once ``[power]`` takes the workload window, the sign-off ``ir`` check will fail on
this layout by about 0.6 points, unless the grid over the scratch cluster is made stronger.

Failure on a bad input
----------------------

The same run with ``--limit-pct 2.5`` ended with exit 1 and::

    IR FAIL: VDD drops 20.1 mV (2.87%) at u_sequencer/u_lanes/u_scratch.u_scratch_mem[5].u_bank/u_macro, over 2.5%; VSS drops 19.1 mV (2.74%) at clkbuf_leaf_70_u_boys/gated_clk, over 2.5%

A scale of 0 or above 4, or a limit outside 0 to 10%, stops the script before the analysis.

What failed or went unchecked
-----------------------------

- The final layout has not been mapped. Its outline of 223.56 x 223.29 um keeps the same 16
  bumps, but the feed points in ``signoff/oei.toml`` must come from its own grid.
- ``make ir-map-peak`` reads the sign-off power table of the build folder, which is averaged
  over the whole run until ``[power]`` in ``signoff/oei.toml`` gets the workload window. Until
  then it reports 1.33% and 1.55%, well below the peak figures above.
- The estimate without a power table (``--toggle``) scales each cell by a set power on top of the
  timer's own. That path was not run with a scale other than 1.
- The map counts each macro at the larger of its own power and its floor. Counted as sign-off
  counts it, with the floor on top, 1.25 times peak would be about 159 mW, and was not mapped.
