Layout of 20fca8b's RTL
=======================

Run: ``make signoff`` from a clean clone of 20fca8b (RTL freeze of release 1.2, clock tree
stage of 271dae9), with its build folder and the lock copy beside it. It stopped at the end of
the tree stage. The tree stage was mended in 63367aa, and the run was resumed from its placed
database (``3_place.odb``) in the same clone, pulled to 63367aa, by the steps of
``signoff-flow`` without its clean and then ``make signoff SIGNOFF_SERIAL=handoff-views``. The
flow up to placement is the same in both commits.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - 20fca8b
     - 603f87e (runs/release_1_2_eco.rst)
   * - synthesis
     - 157,304 cells, 29,079 um2, 17 min
     - 158,753 cells, 29,223 um2, 8:52
   * - placement
     - 63% (30,483 um2), done 1:24 after the start
     - 64% (30,754 um2), done 0:42 after the start
   * - floorplan check on ``3_place.odb``
     - FLOORPLAN CHECK PASS, 64.1% against the 65% ceiling
     -

The scan chains hold 19,945 flops, 1,246 or 1,247 a chain, and 20.3% of the placed cells are
SLVT.

Tree stage
----------

The first tree stage built the tree and sized it (sinks at SS from 304.1 to 347.2 ps with
placement parasitics, none outside the 320 +- 40 ps window, none over 60 ps of slew, register
port flops 297.9 to 319.2 ps). Its repairs put in 1,733 hold buffers. The stage then stopped on
its final placement check after 51 minutes::

    [WARNING DPL-0005] Overlap check failed (1).
     clk_tap_31_3 (BUFx24_ASAP7_75t_SL) overlaps clk_tap_31_0 (BUFx12f_ASAP7_75t_SL)
    [ERROR DPL-0033] detailed placement checks failed.

The distribution cells are fixed once legal, and sizing swaps a fixed cell's master in place. A
tap grown to BUFx24 therefore reached into the tap beside it, and no later placement step moved
either. Since 63367aa every sizing pass frees the distribution cells, legalises them with the
rest and fixes them again, with the same 5 um bound from the places that the tree gave them.

The resumed tree stage took 51 minutes and passed its own checks. Legalisation moved no
distribution cell more than 3.40 um in any pass, and every sink still has seven cells above it.
``scripts/clock_report.tcl`` on ``4_cts.odb`` with placement parasitics reads:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - corner
     - latest sink (ps)
     - skew (ps)
     - port registers beyond 30 ps
   * - SS
     - 347.1
     - 43.0
     - 0 of 413
   * - TT
     - 291.0
     - 39.4
     - 0 of 413
   * - FF
     - 264.6
     - 38.8
     - 0 of 413

The latest sink at SS is a loader packet flop (``u_loader.packet[249]``), 6.3 ps later than
the same tree stage on 7b42ebe's RTL (340.8 ps, runs/clock_split_distribution.rst), so the
placement estimate leaves 2.9 ps to the 350 ps limit. The tree has 1,992 cells (1,649 buffers,
342 clock gates), and its clock power at SS is 17.2 mW. The repairs put in 1,756 hold buffers
and left setup at -0.72 ps and hold at +5.00 ps.

The tree stage's own check was run on this ``4_cts.odb`` by ``tests/flow/check_tree_fault.tcl``.
It passes the tree as built and fails it with ``clk_level1_00`` stripped of its spacing rule,
but passes it with ``clk_level2_00`` renamed, because its counts ask for at least 5 first-level
and 16 region nets where the tree has 6 and 18. The check now also asks every distribution
cell to drive the net named for it (trunk nets for the pin buffer and repeater,
``clk_level1_K`` for ``clk_root_K``, ``clk_level2_R`` for ``clk_level1_R``), and on the same
database it passes as built and fails both faults::

    cts: FAIL distribution net clk_level1_00 has no spacing rule
    cts: FAIL clk_level1_00 drives clk_region_00, not clk_level2_00

The resumed run carries the check as it was. The counts remain floors, so a tree without one
whole branch is left to the depth and window checks, which no fault test has tried.

Global route
------------

Global route found no overflow after 9 extra iterations (35.62% of the resources used, 1,468 mm
of wire). Before its repairs the block read setup -84.93 ps and hold -21.38 ps. The repairs put
in 591 hold buffers and 90 other buffers and cleared 721 of 727 slew and load violators, and
left setup at +9.39 ps and hold at -6.70 ps. Detailed route started at once on 12 threads.

Detailed route and the routed tree
----------------------------------

Detailed route reached 0 violations in 1:21:11 on 12 threads (peak 23,725 MB). The flow's final
report on the base block reads setup +19.8 ps, and the first ECO round read hold -33.8 ps and
started. ``scripts/clock_report.tcl`` on ``6_final.odb`` with ``6_final.spef``:

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 24 24

   * - corner
     - latest sink (ps)
     - skew (ps)
     - port registers beyond 30 ps
     - latest sink
   * - SS
     - 316.8
     - 66.8
     - 153 of 413 (worst +41.5 ps)
     - ``u_result_out/g_word[8].value[11]``
   * - TT
     - 264.0
     - 57.7
     - 128 of 413 (worst +35.4 ps)
     - ``u_scratch.bank_data[95]``
   * - FF
     - 241.5
     - 58.3
     - 76 of 413 (worst +35.1 ps)
     - ``u_result_out/g_word[26].value[22]``

Routed, the tree meets insertion and skew at every corner, 30.3 ps earlier at SS than the
placement estimate, but the port register spread fails at every corner. The port registers'
mean is 249.4 ps at SS against a flop median of 269.1 ps, and the result word registers
(``rs_data``) lie up to 41.5 ps above that mean. The placement estimate had put them all within
30 ps, so the estimate does not predict the routed spread of this tree. Its cause has not been
read yet.

Not run
-------

The ECO rounds were still running when this was written. The views, the sign-off run and the
own checks on the final block have not run, and there is no SIGNOFF PASS.
