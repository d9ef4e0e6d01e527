Third pass: the floorplan of RTL freeze
=======================================

The third pass ran the flow of commit 0bb7e67 in the working build folder, from the synthesized
netlist of 0466448 (the RTL and the synthesis settings are the same) through floorplan,
placement, the tree, global routing and detailed routing, on 8 threads up to the tree and 12
from global routing on. It is not a clean-clone run.

Changes against the second pass
-------------------------------

- The die follows the outline goal set at RTL freeze: 223.56 x 223.29 um (49,919 um2) against
  231.12 x 227.07 um, a core of 219.24 x 218.97 um at 53% starting utilization.
- The east Boys memory stands flush with the east edge. On the second pass it stood 28.6 um in
  from the edge, the Boys logic filled both sides of it, and global routing overflowed over it
  on M6. The router's densest markers lay in the Boys channel and in the strip behind the
  memory (``markers_second_pass.png``, from ``scripts/route_markers.py``)::

      markers: 8899 in 5_route_drc.rpt
      densest 20 um tiles (lower left corner, um):
           876  (160, 160)
           683  (200, 160)
           478  (80, 100)

- Scan chains are cut after the timing-driven placement. Cut before it, a chain of 985 flops
  spanned the whole height of the core on the tree of 0466448, and hops of up to 183 um needed
  hold cells, which then drove the long wire. After the tree each chain is ordered again by
  clock leaf and distance, and hold cells on scan paths move to the capturing flop.
- Global routing runs ``repair_design`` and the slow-corner slew repair with the global
  route's parasitics, and routes the changed nets again.
- Detailed routing runs the router's stock number of passes, with antenna repair after it.
- The stage reports are written again.

Placement, tree and global routing
----------------------------------

=========================  ====================  ==============================
figure                     second pass           third pass
=========================  ====================  ==============================
global placement (min)     11                    6.3
hold cells after the tree  2,427 (repair log)    2,529 (HB cells in database)
scan hops over 30 um       134 (0466448)         33
setup WNS after the tree   +19.6 ps              -1.5 ps
hold WNS after the tree    +4.0 ps               -31.1 ps (29 endpoints at FF)
global route wirelength    1,286,802 um          1,112,186 um
global route overflow      0                     0
slew and load violators    not repaired          178 before repair, 0 after
=========================  ====================  ==============================

The global route used less of every layer above M2, and M6 fell from 20.3% to 15.6%, since no
unit's wires cross a memory now::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              497916        267916           53.81%             0 /  0 /  0
    M3              939289        450623           47.97%             0 /  0 /  0
    M4             1183840        359598           30.38%             0 /  0 /  0
    M5             1269419        255040           20.09%             0 /  0 /  0
    M6              928086        144354           15.55%             0 /  0 /  0
    M7              998760         35660            3.57%             0 /  0 /  0

Hold repair after the tree stopped with ``RSZ-0064`` (unable to repair all hold checks within
margin) and left 29 endpoints at FF, all on the result output registers ``rs_data``. Their data
comes from the result words, whose gated clocks branch off the trunk early (198 ps at FF),
while ``rs_data`` sits on the register tree (272 ps). The inputs of ``rs_data`` also carry the
setup-critical paths of the output multiplexer, so a delay cell at the pin breaks setup.

Detailed routing
----------------

The first pass left 39,986 violations in 23.5 minutes, against 49,910 in 36.6 minutes on the
second pass. The rect-only class is gone with the trunk rule's double width. End-of-line
keep-out on M2 is as large as before, so it does not come from the Boys channel::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0      0    510      0    512      0
    EOL                  0      0   1983      0    212      0    277      0     49
    Metal Spacing      265      0    737      0   1419      0    625      0    314
    Short                0      1   1945     64    363      7    666     68    347
    eolKeepOut           0      0  14976      0    742      0   1303      0    249

The later passes converged. The router ran its stock number of passes, 64, and left one
violation from the sixth pass on. The whole detailed route took 87 minutes and peaked at
43.8 GB on 12 threads, so nothing else could run beside it::

    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 14:54:05, elapsed time = 01:27:10, memory = 38894.88 (MB), peak = 43842.05 (MB)

=========================  ============  ============
violations after pass      second pass   third pass
=========================  ============  ============
0                          49,910        39,986
1                          9,603         6,325
2                          8,899         5,070
3                          not run       138
4                          not run       9
5 to 63                    not run       1
=========================  ============  ============

The one violation left is an M4 spacing marker between the lowest pin of the east Boys memory
(``u_boys/memory_rdata1[0]``) and the blockage of the coefficient memory, which abuts it from
below::

    violation type: Metal Spacing
        srcs: net:u_boys/memory_rdata1\[0\] inst:u_sequencer/u_coef_mem/u_macro
        bbox = (204.6130, 137.0880) - (204.6960, 137.1360) on Layer M4

No route can leave that pin far enough from the other memory's blockage, so it is a floorplan
fault. After the run the coefficient memory was moved 2 um down (``flow/macro_place.tcl``).
Antenna repair after routing found no violation::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

ECO stage
---------

``make flow-eco`` repaired the routed block with the parasitics of its final report, in
variant ``eco``. Setup repair resized two cells, hold repair found 240 endpoints and again
stopped with ``RSZ-0064`` after 12 hold cells, and the slow-corner slew repair upsized or
buffered 96 drivers. The script also moved 383 scan hold cells, of which only 6 stood more than
5 um from their scan input, so 1,724 nets were touched and 1,148 of them routed again. Its
detailed route took 48 minutes and 47.0 GB, and left the same single marker
(12,432, 1,282, 658, 23, then 1). After the run the hold cell step leaves a cell within 5 um of
its input in place.

=========================  ==================  ==================
flow's final report        routed (base)       after the ECO
=========================  ==================  ==================
setup WNS                  -10.65 ps           -2.44 ps
setup TNS                  -23.97 ps           -3.32 ps
hold WNS                   -33.12 ps           -12.68 ps
router violations          1                   1
=========================  ==================  ==================

The worst setup and hold paths both end on the result output registers ``rs_data``. Their leaf
(``clkbuf_leaf_42_clk_trunk_regs``) is driven through a long wire, 115 ps of slew at its input
at SS, while the result words that feed them sit behind early gated clocks. The fix belongs to
the clock tree.
