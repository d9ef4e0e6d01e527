IR map of the second full pass
==============================

``scripts/ir_map.py`` solves the static drop of each rail on the routed layout of d0bcbe7 with the
bump feed points of ``signoff/oei.toml`` (two or three M9 straps wholly under each 16 um pad, ten
points on each) and the instance power of the sign-off run's workload table. Each macro counts at
no less than its floor of 4 mW (single port) or 1.5 mW (two ports).

In ``make signoff`` the step failed on its own current balance::

    IR FAIL: the VDD bumps deliver 93.0 mA, but the cells are given 86.1 mA; the VSS bumps deliver 99.4 mA, but the cells are given 86.1 mA

The feed squares are as wide as the strap (1.92 um) but the points stand 1.6 um apart, so nodes
under two overlapping squares were counted for both points. The first pass had 1.6 um straps,
where the squares only touched. Each node now counts for the nearest point. Run again on the same
layout and table, the currents balance and the map passes::

    power      60.3 mW, of which 11.1 mW raise 6 of 12 macros to their floors
    limit      2.4% of 0.7 V = 16.8 mV on each rail

    net   bump (um)     points  current mA  worst mV  worst %  at (um)
    VDD      25    25        30        3.73      2.66     0.38  64.5, 35.4
    VDD     125    25        20       13.55      6.77     0.97  134.7, 44.1
    VDD      75    75        20        8.81      6.07     0.87  96.4, 72.1
    VDD     175    75        20       12.96      7.34     1.05  193.0, 93.7
    VDD      25   125        30        6.68      4.95     0.71  10.5, 182.8
    VDD     125   125        20       10.35      4.92     0.70  125.9, 76.4
    VDD      75   175        20       15.25      7.42     1.06  98.0, 208.2
    VDD     175   175        20       14.76      7.46     1.07  228.3, 159.0
    VSS      75    25        20        8.82      5.54     0.79  96.4, 44.1
    VSS     175    25        20       10.02      6.39     0.91  134.7, 16.1
    VSS      25    75        20        4.03      2.68     0.38  57.1, 85.9
    VSS     125    75        30       14.63      5.99     0.86  134.7, 44.1
    VSS      75   125        20        8.45      3.63     0.52  107.6, 128.0
    VSS     175   125        20       13.76      8.67     1.24  228.3, 192.2
    VSS      25   175        20       10.01      6.04     0.86  59.2, 214.9
    VSS     125   175        30       16.37      6.56     0.94  98.0, 208.4

    VDD worst 7.46 mV (1.07%) at clkbuf_leaf_76_u_boys/gated_clk (228.3, 159.0), bumps deliver 86.1 mA
    VSS worst 8.67 mV (1.24%) at clkbuf_leaf_70_u_boys/gated_clk (228.3, 192.2), bumps deliver 86.1 mA
    IR PASS

The picture is ``ir_map_second.png``. The sign-off ``ir`` check read 1.65% on VDD and 1.57% on VSS
on the same layout, since it adds each macro's floor on top of its Liberty power (82.2 mW in all)
where this map raises a macro to its floor.

=================  ================  ================
figure             first pass        second pass
=================  ================  ================
activity           assumed, 0.2      workload table
power (mW)         121               60.3
worst VDD drop     2.87%             1.07%
worst VSS drop     3.82%             1.24%
=================  ================  ================

Both figures are estimates, since the macros have an abstract view with typical power only.

What failed or went unchecked:

- The map at 1.25 times peak power was not run. At the workload power the worst drop leaves
  1.16 points to the 2.4% limit.
- The fix was tested on this layout only, after the run.
