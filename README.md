# Bengbu-OEI

Bengbu-OEI is the one-electron integral engine of the quantum chemistry accelerator. It computes nuclear attraction and other point-charge integrals over Gaussian primitive pairs, up to d shells on each centre, by the McMurchie-Davidson method in FP32. The host sends primitive pairs and blocks of charges on a 256-bit work port and receives, for every pair and block, the Cartesian integral tensor on a 128-bit result port. Pair setup builds the Hermite coefficients once per pair, the charge front end and Boys unit form the Boys function values for each charge, and three FMA lanes run the Hermite Coulomb recursion through a banked scratch and contract the summed tensor. The block `oei` is hardened flat in ASAP7 at 937.5 MHz, with 12 SRAM macros and a power grid fed from package bumps.

**The block is not signed off.** The last complete sign-off run is the third pass's (commit 0bb7e67 with its ECO stage, runs/signoff_third.rst): routing converged to one marker, DRC, LVS and the rtl check passed, timing missed by 3.6 ps of setup and 12.5 ps of hold on six endpoints, static IR drop at the workload's peak power was 4.3% against 2.4%, and the clock tree was over its skew target. The fourth pass, from a clean clone, carries a new power grid (the own map on the third pass's block fell from 3.29% to 1.28%, runs/ir_grid_trial.rst), slew and hold fixes and a split of far clock pins. It routed without overflow and to 0 router violations (runs/route_fourth.rst); its ECO stage stopped twice and was fixed (runs/signoff_fourth.rst), and its sign-off run is recorded there when done. Open items are listed in `signoff/pending` and below.

![third pass, routed and repaired](runs/layout_third_pass.png)

## Targets and results

RTL freeze is declared as of commit 2d31d32 (doc/spec.rst, section RTL freeze). The figures come from the third pass, the flow of commit 0bb7e67 with its ECO stage and `signoff run -D variant=eco` (runs/route_third.rst, runs/signoff_third.rst), unless the run column names another. Fixes made after that run, and not yet through a full pass, are listed under open items.

| target | limit | measured | run (commit) |
|---|---|---|---|
| setup, func mode | no negative slack at SS | -3.6 ps at SS on 2 endpoints (rs_ready to rs_data); +160 ps at TT, +228 ps at FF | signoff_third (0bb7e67) |
| setup, shift mode | no negative slack | +288 ps at SS | signoff_third (0bb7e67) |
| hold, both modes | no negative slack at SS, TT and FF | -12.5 ps at FF on 4 endpoints into rs_data; +19 ps at SS, +7 ps at TT | signoff_third (0bb7e67) |
| throughput, (d\|d) lane-cycles per charge | at most 132 | 111.96 (37.32 cycles per charge at 3 lanes) | signoff_third (0bb7e67) |
| die area | at most 49,925 um2 | 49,919 um2 (223.56 x 223.29 um) | signoff_third (0bb7e67) |
| bench | 12 runs pass bit for bit | passes (16 of 16 items) | signoff_third (0bb7e67) |
| coverage | 90% of lines and branches | 99.685% of lines, 99.743% of branches | signoff_third (0bb7e67) |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20 caught; the 3 survivors proved equal at the ports or shown unchanged on every input | signoff_third (0bb7e67), mutants_third |
| gate-level bench | every run on both netlists from 3 random starts and all ones | passes | signoff_third (0bb7e67) |
| final netlist against synthesized and RTL | proved equal | equal; the rtl check pairs every register | signoff_third (0bb7e67) |
| lanes never wait on the Boys unit (R7) | no missed body start | 301 missed body starts, open | signoff_third (0bb7e67) |
| cells | 50,000 planned, sign-off bar 150,000 | 127,819 synthesized, 124,771 placed | signoff_third (0bb7e67) |
| SLVT share | at most 28% of cells | 23.5% of 124,771 cells | signoff_third (0bb7e67) |
| utilization, aspect ratio | 53% start, at most 1.3 | 53.0% start, 56.4% final, 1.00 | signoff_third (0bb7e67) |
| core insertion delay | at most 350 ps | 379.2 ps at SS, 312.4 at TT, 280.3 at FF (routed, SPEF) | signoff_third (0bb7e67) |
| core clock skew | at most 80 ps | 94.5 ps at SS, 89.1 at TT, 90.3 at FF (routed, SPEF) | signoff_third (0bb7e67) |
| clock pin slew | at most 60 ps at TT | 82 ps on 14 of 15,752 pins | signoff_third (0bb7e67) |
| signal slew and load | 320 ps, Liberty capacitance | 147 pins over the slew limit at SS, none over capacitance; scan_out[3] has no port buffer | signoff_third (0bb7e67) |
| global routing | no overflow | no overflow on M2 to M7 | route_third (0bb7e67) |
| detailed routing | no violation | 1 M4 spacing marker after 64 passes | signoff_third (0bb7e67) |
| DRC | no class beyond a stock block's | passes on 106 of 529 windows | signoff_third (0bb7e67) |
| LVS | no short or open | no short, no open | signoff_third (0bb7e67) |
| power at the (d\|d) workload | estimate | 125.7 mW at TT, 79.8 mW of it in macros with their floors | signoff_third (0bb7e67) |
| static IR drop at workload power | at most 2.4% per rail, macros at their floors | estimate: sign-off 4.28% VDD, 4.06% VSS; own map 3.29% VDD, 3.09% VSS | signoff_third (0bb7e67) |
| static IR drop at 1.25 times | at most 3% per rail | estimate: own map 4.11% VDD, 3.86% VSS | signoff_third (0bb7e67) |
| scan | 16 balanced chains | 16 chains of 984 or 985 flops, shift simulation passes | signoff_third (0bb7e67) |
| reset four-state check (R3) | no unknown control output | fails in one of three orders (scan_out[10] with the register port reset last) | signoff_third (0bb7e67) |
| hand-off views | built and read back | built; outline, pins, GDS and every port group but the scan inputs read back (the model reads -866 ps of setup there against +76 flat) | signoff_third (0bb7e67) |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; the ROMs are generated by model/ and say so |
| model/ | exact FP32 reference model, program and schedule generators, Boys table, double-precision reference, case generator |
| tb/ | top-level testbench and the project's macro models |
| tests/ | unit tests of each unit, own check benches, generated cases (tests/cases/) |
| constraints/ | SDC by mode (func, shift) and the flow's SDC |
| flow/ | ORFS configuration and the block's Tcl: floorplan, pins, grid, scan, clock tree |
| scripts/ | own checks: floorplan, clock insertion and skew, SLVT share, reset X check, scan shift, lane pace, bump feed points, IR map, layout picture |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and a record of each run that decided something |

## Tools

The project needs the installed tools and nothing else: the sign-off command `signoff` (the project's sign-off, configured in `signoff/oei.toml`), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout (GDS) and Python 3 with numpy (IR map) and mpmath (model only).

## Commands

| command | what it does |
|---|---|
| `.ci/run` | the test command: lock, design, bench, coverage and mutants beside the flow through global placement, the floorplan check and the early sign-off run |
| `make bench` | `signoff run signoff/oei.toml --only lock,design,bench` |
| `make cases` | regenerates tests/cases/ from the model (about 3 minutes) |
| `make flow-place`, `make flow-cts`, `make flow-route`, `make flow-final` | synthesis to placement, the clock tree with timing repair, routing, and the final report with the GDS |
| `make flow-clock-report` | insertion and skew of the tree at SS, TT and FF |
| `make flow-eco` | repair of the routed block in variant `eco` (flow/eco.tcl), then the final report and the GDS |
| `make signoff` | the whole flow from an empty variant with the ECO stage, the hand-off views, `signoff run --record` in both modes on the ECO variant, the own checks on the final layout (clock tree at SS, TT and FF, SLVT share, reset X, scan shift, floorplan, lane pace, bump feed points against the grid), the IR map and the hand-off views, with a table of each step |
| `make handoff` | the hand-off views in build/flow/handoff: GDS, LEF abstract, Liberty at SS, TT and FF, final and synthesized netlists, SPEF, SDC |
| `make handoff-commit` | copies the rebuilt LEF abstract and Liberty files into handoff/, which sign-off compares with the rebuilt views |
| `make handoff-readback` | reads the views back beside the platform: LEF and Liberty in OpenROAD, the GDS in KLayout, port timing from the models |
| `make ir-map` | `scripts/ir_map.py`: current and worst drop at each bump, a table and a picture |
| `make ir-map-peak` | the same at 1.25 times the workload's power, against 3% |
| `python3 scripts/route_markers.py DEF PNG --drc RPT` | router markers by class and global-route congestion over the placement |
| `make early` | early sign-off on the globally placed database |
| `scripts/pace_check.sh` | lane pace check (R7) on the workload |
| `python3 scripts/reset_x_check.py NETLIST` | four-state reset simulation in Icarus |
| `python3 scripts/scan_shift_check.py VARIANT` | shift through every scan chain |

## Open items

- Static IR drop at the workload's peak power was 4.28% on VDD and 4.06% on VSS against 2.4% on the third pass (estimate), inside the scratch register files, whose M4 supply pins met one or two M5 straps each. The grid now has macro grids over every macro and M5 every 2.7 um, M7 every 10.8 um; on the third pass's block the own map fell from 3.29% to 1.28% (runs/ir_grid_trial.rst). Sign-off has not yet read the new grid.
- Clock tree: insertion 373.5 ps at SS against 350 and skew 130.2 ps at SS, 115.3 at TT, 109.6 at FF against 80 on the fourth pass's routed tree before its ECO (runs/route_fourth.rst). The split of far clock pins cleared clock pin slew at TT (58.0 ps worst, none over 60), but gave one flop on a third-level net a sibling fed from the second level, which became the earliest sink; the split now touches only true leaves, not yet through a full pass. Six attempts at the tree and what each gave are in runs/clock_attempts.rst. The tree still relies on two undocumented behaviours of the tree builder; listing every net to the builder (`-clk_nets`) gave 167 ps of skew unbalanced.
- Timing on the third pass: -3.6 ps of setup at SS and -12.5 ps of hold at FF on six endpoints into rs_data. The ECO now moves hold delay off the paths that setup-critical paths share (runs/hold_shift_trial.rst). The fourth pass's routed block read -101.2 ps of setup before its ECO, in the FMA of lane 1, for a cause not found; the ECO's setup repair mended it.
- Slew on the third pass: 147 pins over 320 ps at SS, most on the Boys unit's select lines. The flow now aims at 260 ps and splits far loads into groups; the fourth pass's routed block still had 210 pins over 320 ps before its ECO.
- The ECO stage stopped on the fourth pass, first in `repair_design` (RSZ-0074), then in the router on a pin that the new cells had left without access (DRT-1231). Both are fixed in `flow/eco.tcl`, and the run with the fixes routes as this is written (runs/signoff_fourth.rst).
- The timing models' scan input arc (-866 ps on the third pass) came from the read-back top missing the block's clock crossing rules; with them the read-back passes on the third pass's views (runs/handoff_readback.rst).
- R7: the Boys unit sets the pace, so the lanes wait in (d|d) jobs, although the throughput goal is met.
- Three mutants still survive in sign-off, which cannot decide them. SBY proofs show the two result port mutants equal at the ports from the first core reset, assuming legal classes, and a check of all 2^32 inputs shows that the seed mutant changes no reciprocal (runs/mutants_third.rst, `make proofs`).
- Power and IR figures are estimates, since the macros have abstract views with typical power only.
