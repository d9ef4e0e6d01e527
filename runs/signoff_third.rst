Third whole sign-off run
========================

The routed and repaired layout of the third pass (``route_third.rst``, flow of commit 0bb7e67,
ECO variant ``eco``) was judged by the steps of ``make signoff`` after the flow:
``make THREADS=12 signoff-step-handoff-views``, then ``make handoff-commit`` to refresh the
committed views, then ``signoff-step-signoff-run`` (``signoff run signoff/oei.toml -j 12
--record -D variant=eco``, 33 minutes), the own checks, the IR map and the IR map at 1.25 times.
The flow itself ran stage by stage in the working build folder, not from a clean clone.

The run ended ``SIGNOFF FAIL``. Four checks failed: ``ir``, which had no pending row, and
``rtl``, ``drc`` and ``lvs``, which now pass but still had rows in the pending list
(``nothing fails under the pending row oei:lvs: remove the row``). The list was rewritten
from this run, and ``signoff run signoff/oei.toml -j 12 -D variant=eco`` on the same layout with
the new list ended::

    SIGNOFF OPEN oei (not signed off): 25 passed; open: routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults

Results
-------

====================  ========================================================================
check                 result
====================  ========================================================================
lock, rebuilt         pass (the outline goal in the lock; hand-off views equal to handoff/)
design, bench         pass (16 of 16 items)
coverage              pass (lines 99.685%, branches 99.743%)
mutants               pass (28 of 30, 19 of 20)
gatesim               pass (24 of 24 items)
size, structure       pass (127,819 synthesized cells, 113,362 of them logic)
equiv                 pass
rtl                   pass (the synthesis of b39c309 pairs every register)
crossings             pass
placement, macros     pass (legal, taps within 12.4 um)
grid                  pass
parasitics, corners   pass
sdc, constrained      pass
exceptions            pass
goals                 pass (die 49,919 um2 against 49,925; 111.96 lane-cycles per (d|d) charge
                      against 132)
power                 pass (125.7 mW over the (d|d) workload at TT, 79.8 mW of it in the
                      macros with their floors, estimate)
ir                    fail (4.28% on VDD, 4.06% on VSS against 2.4%, estimate)
drc                   pass (no judged marker on 106 of 529 windows)
lvs                   pass (no short, no open on 126,106 nets)
routing               open (one M4 spacing marker)
slack                 open (setup -3.6 ps at SS in func on 2 endpoints, hold -12.5 ps at FF on 4)
clocks                open (clock pin slew 82 ps at TT against 60 on 14 pins)
electrical            open (147 pins over 320 ps at SS; scan_out[3] has no port buffer)
====================  ========================================================================

=======================  ===================  ===================
figure                   second pass          third pass
=======================  ===================  ===================
die (um2)                52,480               49,919
router violations        8,420                1
DRC markers judged       756                  0
LVS shorts               276                  0
setup WNS, SS func       -130 ps              -3.6 ps
hold WNS, FF             -28 ps               -12.5 ps
slew violators, SS       3,379                147
clock pin slew, TT       134 ps (78 pins)     82 ps (14 pins)
insertion SS/TT/FF       461/392/360 ps       379/312/280 ps
skew SS/TT/FF            146/142/142 ps       94.5/89.1/90.3 ps
power                    82.2 mW (whole run)  125.7 mW (workload)
IR drop VDD/VSS          1.65/1.57%           4.28/4.06%
SLVT share               24.2%                23.5%
=======================  ===================  ===================

The power and IR rows are not comparable. From this run on, ``[power]`` counts only the (d|d)
workload window of the bench (108.4 to 184.7 us), which is the peak that the limit names. The
second pass averaged over the whole run, reset and the Boys table load included. The figures
rest on the macros' abstract views with typical power only, so they are estimates.

Timing
------

=========  ==========  =========  ===========  ==========
corner     func setup  func hold  shift setup  shift hold
=========  ==========  =========  ===========  ==========
SS (ns)    -0.004      0.019      0.288        0.019
TT (ns)    0.160       0.007      0.465        0.007
FF (ns)    0.228       -0.012     0.553        -0.012
=========  ==========  =========  ===========  ==========

The scan inputs no longer limit setup. Every miss ends on the result output registers::

    setup/func/SS fail -0.003642 ns, rs_ready to u_result_out/rs_data[91]$_DFFE_PP_/D; 2 of 33337 endpoints miss
    hold/func/FF fail -0.012461 ns, u_result_out/g_word[26].value[27]$_DFF_P_/QN to u_result_out/rs_data[91]$_DFFE_PP_/D; 4 of 33324 endpoints miss

The result words sit behind their own clock gates, which branch off the trunk early, and the
``rs_data`` registers sit on a leaf of the register tree that comes late, so the short path
from a word to ``rs_data`` has little hold margin and the path from ``rs_ready`` little setup
margin. Hold repair stops there with ``RSZ-0064`` in the tree stage and in the ECO.

Own checks
----------

====================  ======  ============================================================
step                  result  figure
====================  ======  ============================================================
clock, SS             fail    insertion 379.2 ps, skew 94.5 ps
clock, TT             fail    insertion 312.4 ps, skew 89.1 ps
clock, FF             fail    insertion 280.3 ps, skew 90.3 ps
SLVT share            pass    23.5% of 124,771 cells
reset X               fail    orders both and core pass; order reg leaves scan_out[10] unknown
scan shift            pass    16 chains, 15,752 flops
floorplan             fail    a 0.01 um channel east of the east Boys memory
lane pace (R7)        fail    301 missed body starts, listed
bump feed points      pass    360 feed points match the final grid
====================  ======  ============================================================

- Reset X: with the register port reset last, the core leaves reset first and takes unknown
  requests across the crossing. Chain 10 ended on ``u_boys/tb_read[1]``, the Boys table's read
  pipe, which takes those requests, so ``scan_out[10]`` stayed unknown. The scan stitch now
  leaves the table's flops out of the chain ends, as it did the register port's.
- Floorplan: the east Boys memory was rounded down onto the 48 nm track grid and left 8 nm of
  core to its east. It now stands flush with the core edge; the floorplan stage of the fixed
  script places it at 204.68 um and the check no longer reports the channel.
- ``scan_out[3]``: the last flop of chain 3 also feeds logic, and the port buffering of the
  flow left the port on that net without a buffer. The stitch now gives every scan output its
  own buffer. The change has not been through a full pass.

IR maps
-------

``scripts/ir_map.py`` fed the grid only at the 16 bumps, with the power of the sign-off run's
workload window and every macro raised to its floor (estimates)::

    VDD worst 23.01 mV (3.29%) at u_sequencer/u_lanes/u_scratch.u_scratch_mem[5].u_bank/u_macro (131.0, 72.1), bumps deliver 144.1 mA
    VSS worst 21.64 mV (3.09%) at u_sequencer/u_lanes/u_scratch.u_scratch_mem[3].u_bank/u_macro (131.0, 16.1), bumps deliver 144.1 mA

At 1.25 times (``make ir-map-peak``, picture ``ir_map_third_peak.png``) the drop is 28.8 mV
(4.11%) on VDD and 27.0 mV (3.86%) on VSS against 21 mV. Both maps and sign-off put the worst
point on the east column of scratch register files, and the map shows the drop rising sharply
inside those macros while the straps around them stay under about 14 mV. Each register file
is 8.36 um wide, so the M5 straps at a pitch of 5.4 um cross it once or twice, and the file's
current enters through those few M4 to M5 connections. The grid over the scratch cluster is the
next fix.

Hand-off read-back
------------------

``make FLOW_VARIANT=eco handoff-readback`` read the views of this layout back beside the
platform. The outline (223.56 x 223.29 um), the pins and the GDS read back. The models meet
every port budget except the scan inputs, where the model reads -865.5 ps of setup at SS
against +75.8 ps on the flat layout, so the read-back ends ``READBACK FAIL: 3 problems``. Hold
at FF from the flat layout is positive on every port group now (work input +6.1 ps, scan inputs
+14.5 ps). The cause of the scan input arc in the model was not found.

What failed or went unchecked:

- DRC ran on 106 of 529 windows, as the command draws them. 76,954 markers lie in 16 rules that
  stock blocks break too and are not judged.
- LVS traced metal and vias to cell pins. ASAP7 has no LVS deck, so no device was extracted.
- The layout is not from a clean-clone ``make signoff``. The steps after the flow ran one by
  one, with ``make handoff-commit`` between the views and the sign-off run.
