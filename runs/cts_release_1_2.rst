Clock tree on release 1.2
=========================

The first ``make signoff`` trial of the release 1.2 RTL (clone of cb654aa, variant ``base``)
stopped in the clock tree stage on the tree's own window check, with the flow files of release
1.1::

    cts: leaves before sizing 316.7 to 429.5 ps at SS, median 344.5 ps
    cts: sizing pass 3, 54 cells resized, leaves 326.7 to 408.8 ps at SS, median 345.4 ps, target 345.0 ps
    cts: sinks at SS 334.6 to 408.8 ps against a target of 345.0 +- 40 ps (after the tree), 503 outside, 0 over 60 ps of slew
    Error: cts.tcl, 90 cts: the clock tree fails 503 checks (after the tree)

Placement at 64% utilization spreads two groups of sinks that release 1.1 kept compact, and
both ended far from the cell that clocks them.

- Result words. In release 1.1 each word's 32 flip-flops lay within about 15 um in x. In release
  1.2 some words span 54 um (word 7 from x = 102.8 to 156.7 um) across regions 13 and 23. A word
  gate went whole to one region, and where its leaves needed two first stages the second group
  moved the gate to its own centre, so the gate of word 26 stood at (152.6, 212.5) um and drove
  seven leaves from x = 107 to 156 um, 50 um from the tap. Its sinks came at 408.8 ps.
- Boys engine 1. The placer puts the second engine in a band across the middle of the core, up to
  the west end of region 12. Region 12's centre falls on pair memory 1 and moves east into the
  channel at x = 102.9 um, so the first stage of those sinks at (60.5, 126.9) um hung 55 um of
  wire from its tap, and they came at 388 to 390 ps.

Fixes in ``flow/cts_setup.tcl``:

- A result word gate whose sinks lie in more than one region is split by region like the large
  gates, and every first stage of a gate after its first is a copy of the gate (before, a small
  gate was moved to its last group's centre and drove every group).
- Regions whose centres moved off a north macro (12 and 22) send their sinks south of the north
  row to centres of their own (12s at (84.4, 131.1) um and 22s at (139.2, 131.1) um), 6 um below
  the macros at the grid column's centre.

Each fix was run on the same placed database (the trial's ``3_place.odb``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock tree stage at SS (placement parasitics)
     - release 1.1 files
     - result words split
     - and centres 12s, 22s
   * - leaves before sizing
     - 316.7 to 429.5 ps
     - 316.7 to 396.2 ps
     - 316.7 to 396.6 ps
   * - sinks after sizing
     - 334.6 to 408.8 ps
     - 324.7 to 390.0 ps
     - 327.1 to 384.1 ps
   * - median
     - 345.4 ps
     - 345.4 ps
     - 345.4 ps
   * - sinks outside 345 +- 40 ps
     - 503
     - 242 (Boys engine 1, region 12)
     - 0
   * - tree cells, clock power at TT
     - 2,049, 16.4 mW
     -
     - 2,060, 16.5 mW

The latest sinks are now result words in region 13 at 380 to 384 ps, behind compact gates 22 um
from their taps. Region 13 has five taps against four in release 1.1, and the first-level buffer
of its quadrant drives 14 taps, three of them for region 12s. In release 1.1 the routed tree read
34 ps less than this stage's estimate (367.1 ps here, 332.9 ps routed at SS), and the same gap
would put release 1.2 at about 350 ps, the insertion limit, so the routed figure decides.

Two floorplan trials with wider Boys channels (28%, 17% and 55% of the channel width, and 24%,
14% and 62%, in place of 35%, 25% and 40%) brought the result output back under its pins, but
the second Boys engine still lay in a band across the middle of the core, and both stopped in
the clock tree stage on their own check that no distribution cell moves more than 5 um in
legalization (8.0 and 10.7 um). The check now names the cell, and on the first trial it is the
first-level buffer of the north-west quadrant: it stands at the centre of its four region
centres, (61.5, 166.4) um, which falls on pair memory 1 once that memory moves west to 56.9 um.
A floorplan change therefore needs the first-level points kept off the macros as well. The
floorplan was left as it is.
