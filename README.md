# Bengbu-OEI

Bengbu-OEI is the one-electron integral engine of the quantum chemistry accelerator. It computes nuclear attraction and other point-charge integrals over Gaussian primitive pairs, up to d shells on each centre, by the McMurchie-Davidson method in FP32. The host sends primitive pairs and blocks of charges on a 256-bit work port and receives, for every pair and block, the Cartesian integral tensor on a 128-bit result port. Pair setup builds the Hermite coefficients once per pair, the charge front end and Boys unit form the Boys function values for each charge, and three FMA lanes run the Hermite Coulomb recursion through a banked scratch and contract the summed tensor. The block `oei` is hardened flat in ASAP7 at 937.5 MHz, with 12 SRAM macros and a power grid fed from package bumps.

**The block is not signed off.** The fourth pass ran the flow from a clean clone through routing (the flow files of commit cc2a22e), and its ECO stage did not give a routed block, so sign-off judged the routed block without its ECO (variant `base`): `SIGNOFF OPEN oei (not signed off): 26 passed; open: slack, electrical` (runs/signoff_fourth.rst). Routing converged to 0 violations, DRC, LVS, rtl and the clocks check pass, and static IR drop at the workload's peak power is 1.77% against 2.4% (4.28% on the third pass). Setup misses by 101.2 ps at SS and hold by 21.5 ps at FF, and 210 pins are over the slew limit at SS, on a block that had no ECO. Open items are listed in `signoff/pending` and below.

![fourth pass, routed](runs/layout_fourth_pass.png)

## Targets and results

RTL freeze is declared as of commit 2d31d32 (doc/spec.rst, section RTL freeze). The figures come from the fourth pass: the flow of cc2a22e from a clean clone through routing and the final report (runs/route_fourth.rst), then `signoff run -D variant=base` and the own checks on that routed block (runs/signoff_fourth.rst), unless the run column names another. Fixes made after that run, and not yet through a full pass, are listed under open items.

| target | limit | measured | run (commit) |
|---|---|---|---|
| setup, func mode | no negative slack at SS | -101.2 ps at SS on 44 endpoints (FMA of lane 1), no ECO; +131 ps at TT | signoff_fourth (cc2a22e) |
| setup, shift mode | no negative slack | +206 ps at SS | signoff_fourth (cc2a22e) |
| hold, both modes | no negative slack at SS, TT and FF | -21.5 ps at FF on 72 endpoints (mem_ce into the coefficient memory the worst), -8.6 ps at SS, -7.9 ps at TT, no ECO | signoff_fourth (cc2a22e) |
| throughput, (d\|d) lane-cycles per charge | at most 132 | 111.96 (37.32 cycles per charge at 3 lanes) | signoff_fourth (cc2a22e) |
| die area | at most 49,925 um2 | 49,919 um2 (223.56 x 223.29 um) | signoff_fourth (cc2a22e) |
| bench | 12 runs pass bit for bit | passes (16 of 16 items) | signoff_fourth (cc2a22e) |
| coverage | 90% of lines and branches | 99.685% of lines, 99.743% of branches | signoff_fourth (cc2a22e) |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20 caught; the 3 survivors proved equal at the ports or shown unchanged on every input | signoff_fourth (cc2a22e), mutants_third |
| gate-level bench | every run on both netlists from 3 random starts and all ones | passes | signoff_fourth (cc2a22e) |
| final netlist against synthesized and RTL | proved equal | equal; the rtl check pairs every register | signoff_fourth (cc2a22e) |
| lanes never wait on the Boys unit (R7) | no missed body start | 301 missed body starts, open | signoff_fourth (cc2a22e) |
| cells | 50,000 planned, sign-off bar 150,000 | 127,819 synthesized, 126,140 placed | signoff_fourth (cc2a22e) |
| SLVT share | at most 28% of cells | 23.1% of 126,140 cells | signoff_fourth (cc2a22e) |
| utilization, aspect ratio | 53% start, at most 1.3 | 53.0% start, 56.7% final, 1.00 | signoff_fourth (cc2a22e) |
| core insertion delay | at most 350 ps | 373.5 ps at SS, 309.8 at TT, 279.4 at FF (routed, SPEF) | route_fourth (cc2a22e) |
| core clock skew | at most 80 ps | 130.2 ps at SS, 115.3 at TT, 109.6 at FF (routed, SPEF); 94.5 / 89.1 / 90.3 on the third pass | route_fourth (cc2a22e), signoff_third (0bb7e67) |
| clock pin slew | at most 60 ps at TT | passes (sign-off's clocks check, 13 of 13); own read 58.0 ps worst | signoff_fourth (cc2a22e) |
| signal slew and load | 320 ps, Liberty capacitance | 210 pins over the slew limit at SS (84 at TT, 67 at FF) and 1 over capacitance, all on the Boys unit's select lines, no ECO | signoff_fourth (cc2a22e) |
| global routing | no overflow | no overflow on M2 to M7 | route_fourth (cc2a22e) |
| detailed routing | no violation | 0 violations after 8 passes | route_fourth (cc2a22e) |
| DRC | no class beyond a stock block's | passes on 106 of 529 windows | signoff_fourth (cc2a22e) |
| LVS | no short or open | no short, no open | signoff_fourth (cc2a22e) |
| power at the (d\|d) workload | estimate | 126.0 mW at TT, 79.8 mW of it in macros with their floors | signoff_fourth (cc2a22e) |
| static IR drop at workload power | at most 2.4% per rail, macros at their floors | estimate: sign-off 1.74% VDD, 1.77% VSS; own map 1.27% VDD, 1.29% VSS | signoff_fourth (cc2a22e) |
| static IR drop at 1.25 times | at most 3% per rail | estimate: own map 1.59% VDD, 1.62% VSS | signoff_fourth (cc2a22e) |
| scan | 16 balanced chains | 16 chains of 984 or 985 flops, shift simulation passes | signoff_fourth (cc2a22e) |
| reset four-state check (R3) | no unknown control output | passes | signoff_fourth (cc2a22e) |
| hand-off views | built and read back | built from variant `base` and committed; read back on the third pass's views (READBACK PASS), not yet on these | signoff_fourth (cc2a22e), handoff_readback |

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

- ECO: the fourth pass's ECO stage gave no routed block. It stopped first in `repair_design` (RSZ-0074, since removed), then in the router on a flop's scan enable pin that the slew repair's new cells had left without access (DRT-1231). Moving that flop two sites and running the router again in the same session passed the pin, but the router then started from 58,538 violations and stayed between 8,012 and 8,002 for its last 12 passes (runs/signoff_fourth.rst). The next step is to keep new cells off the pins they would block, or to check pin access before routing. The ECO's setup repair had reached +0.4 ps.
- Timing (block without ECO): setup -101.2 ps at SS on 44 endpoints in the FMA of lane 1, where global routing read -101.3 ps against -9.7 ps on the third pass for a cause not found; hold -21.5 ps at FF on 72 endpoints.
- Slew (block without ECO): 210 pins over 320 ps at SS and one over its capacitance, all on the Boys unit's select lines, which the repair after global routing had left with no violation at its 260 ps target.
- Clock tree: insertion 373.5 ps at SS against 350 and skew 130.2 / 115.3 / 109.6 ps at SS / TT / FF against 80. The split of far clock pins cleared clock pin slew, but gave one flop on a third-level net a sibling fed from the second level, the earliest sink; the split now touches only true leaves, not yet through a full pass. Six attempts at the tree are in runs/clock_attempts.rst, with what limits it. The tree still relies on two undocumented behaviours of the tree builder.
- The hand-off views of the fourth pass are from the block without ECO, and were not read back; the read-back passes on the third pass's views since the top carries the clock crossing rules (runs/handoff_readback.rst).
- R7: the Boys unit sets the pace, so the lanes wait in (d|d) jobs, although the throughput goal is met.
- Three mutants still survive in sign-off, which cannot decide them. SBY proofs show the two result port mutants equal at the ports from the first core reset, assuming legal classes, and a check of all 2^32 inputs shows that the seed mutant changes no reciprocal (runs/mutants_third.rst, `make proofs`).
- Power and IR figures are estimates, since the macros have abstract views with typical power only.
