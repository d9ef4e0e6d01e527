First synthesis of release 1.2
==============================

Run ``s12a``: ``make FLOW_VARIANT=s12a flow-place`` on the release 1.2 RTL (second Boys engine,
second packet buffer half, two-word loader writes), with the flow's settings unchanged. The
figures are read from ``synth_stat.txt`` and the floorplan log, beside release 1.1's base run
(``make signoff`` of 0acd6ea).

The netlist grows by a quarter, and nearly all of it is in the Boys unit:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Release 1.2
     - Change
   * - synthesized cells
     - 127,831
     - 159,674
     - +31,843
   * - logic cells (buffers and ties aside, the size bar's figure, at most 150,000)
     - 113,362
     - 141,165
     - +27,803
   * - buffers and ties
     - 14,457
     - 18,497
     - +4,040
   * - flip-flops
     - 15,754
     - 19,413
     - +3,659
   * - cell and macro area (um2)
     - 25,446
     - 29,152
     - +3,706
   * - effective utilization at the floorplan
     - 53.4%
     - 61.1%
     - +7.7 points

Cells by unit (each module's own cells, with its submodules listed under it in the report):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part of the Boys unit
     - Release 1.1
     - Release 1.2
     - Area 1.2 (um2)
   * - unit logic (packet buffer, table port, row registers, program delay)
     - 9,953
     - 20,486
     - 2,520
   * - program ROM
     - 1,912
     - 1,419
     - 131
   * - engine 0 (register file, ports, FMA, ``point``, ``rsqrt_seed``)
     - 21,752
     - 21,568
     - 2,554
   * - engine 1
     - none
     - 21,568
     - 2,554
   * - Boys unit in all
     - 33,617
     - 65,041
     - 7,759

The rest of the design is within a few hundred cells of release 1.1. The lanes' loader and
crossbar (two-word writes) add 158 cells to ``oei_lanes``, and the front-end ROM loses 130.

The packet buffer half accounts for most of the unit's own growth: 1,536 flip-flops with their
enables, the select of one packet out of twelve (256 bits) and the second row register of 224
bits. The second engine's register file has 26 registers against 30 in release 1.1, because
each engine holds three charge slots.

The starting utilization of the fixed outline is 61.1%, against the 53% that the outline was
drawn for and release 1.1's 53.4%.

Placement
---------

Detailed placement of the same run, at SS with the scan flip-flops, clock gates, 5% OCV and the
flow SDC's uncertainty, with ideal clocks (``3_detailed_place.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (0acd6ea)
     - Release 1.2 (s12a)
   * - setup worst slack
     - -15.1 ps
     - +58.5 ps
   * - hold worst slack, before the tree's hold repair
     - -12.0 ps
     - -11.8 ps
   * - hold violations, before the tree's hold repair
     - 693
     - 771
   * - slew violations
     - 0
     - 10
   * - cell area and utilization after placement
     - 26,626 um2, 55%
     - 30,530 um2, 64%

Setup is inside 5% of the period (53 ps) before anything is routed, and better than release
1.1's, since the new logic is two copies of paths that closed before. The hold and slew
violations are of the kind that the clock tree stage and global routing repair. The clock tree
and routing were not run on this variant.
