Clock distribution without shared branches
==========================================

Run: the flow of this commit's tree stage on 7b42ebe's RTL, from synthesis to global route in a
new build folder, then detailed route started. Figures at SS are read by
``scripts/clock_report.tcl`` on ``4_cts.odb`` with placement parasitics.

Cause
-----

On the routed block of ``make signoff`` of 6e7f998 one root buffer drove all five first-level
buffers and the test clock mux over 63.5 fF. Its net reached the south-west first-level buffer
81 ps after the root's output, with 246 ps of slew, and the latest sink came at 435.5 ps. In the
placement estimate of the same tree the scratch banks were the latest sinks, because their leaf
hung on a gate copy that also drove flip-flop leaves.

Fix
---

* One root buffer per first-level point and one for the mux, all at the centre on the trunk.
* One first-level buffer per region at its point, driving only that region's taps.
* Each macro leaf gets a first stage of its own on the least loaded tap of its region.
* Root and first-level buffers are sized to arrival (BUFx8 to BUFx24), and the target drops from
  345 to 320 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Placement estimate, SS
     - 6e7f998
     - this tree
   * - latest sink (ps)
     - 378.0
     - 340.8
   * - median (ps)
     - 345.0
     - 323.7
   * - skew (ps)
     - 51.6
     - 37.2
   * - port registers beyond 30 ps
     - not read
     - 0 of 413

TT and FF: insertion 287.1 and 262.7 ps, skew 36.1 and 39.7 ps, no port register beyond 30 ps.
Clock power 16.7 mW at SS with the default activity. The tree has 1,969 cells.

Latest sink at SS (``u_lanes`` FMA flop of lane 0)::

    clk_pin_buffer/Y                      35.1
    clk_trunk_repeater/A                  55.5   slew  64.7
    clk_root_00/A                        124.8   slew 124.5
    clk_level1_10/A                      190.5   slew 111.7
    clk_tap_10_0/A                       230.5
    u_icg_copy_36/GCLK (ICGx5)           313.2
    clk_leaf_157/Y                       339.0
    sink                                 340.8

The trunk's second half now ends on six root buffers and arrives with 124.5 ps of slew, and each
root net on four or five first-level buffers with about 110 ps. These are the next places to
gain.

After the tree the repairs left setup at -20.25 ps and hold at +5.00 ps. Global route had no
overflow (35.33% usage), and its repair left setup at +2.80 ps and hold at -8.70 ps.

Not yet run
-----------

Detailed route, the routed clock report, the ECO rounds and sign-off. No routed figure of this
tree exists, so it is not known whether the routed tree meets 350 ps.
