# Bengbu-OEI

Bengbu-OEI is the one-electron integral engine of the quantum chemistry accelerator. It computes nuclear attraction and other point-charge integrals over Gaussian primitive pairs, up to d shells on each centre, by the McMurchie-Davidson method in FP32. The host sends primitive pairs and blocks of charges on a 256-bit work port and receives, for every pair and block, the Cartesian integral tensor on a 128-bit result port. Pair setup builds the Hermite coefficients once per pair, the charge front end and Boys unit form the Boys function values for each charge, and three FMA lanes run the Hermite Coulomb recursion through a banked scratch and contract the summed tensor. The block `oei` is hardened flat in ASAP7 at 937.5 MHz, with 12 SRAM macros and a power grid fed from package bumps.

**The block is not signed off.** The fifth pass ran the steps of `make signoff` from a clean clone: the flow of commit 2b512af through routing, and the ECO stage of 0596a86 on the routed block (runs/route_fifth.rst). For the first time the ECO stage gave a routed block, with 0 router violations, and sign-off judged it (variant `eco`): `SIGNOFF OPEN oei (not signed off): 26 passed; open: clocks, electrical` (runs/signoff_fifth.rst). Setup and hold now meet at SS, TT and FF in both modes, and routing, DRC, LVS, rtl and the IR drop pass (1.74% on VDD and 1.77% on VSS against 2.4%, an estimate). Hold meets by only 0.09 ps at FF, into the coefficient memory. What stays open: one select line of the Boys engine (18 loads) with 5 pins over the slew limit at SS (339.5 ps against 320), one driver there over its capacitance at FF (23.32 fF against 23.04), and 4 flop clock pins on one leaf net at 61.2 ps against 60 at TT. Of the own checks, the clock tree misses its insertion (366.1 ps at SS against 350) and skew (106.3 ps against 80) targets, and the lane pace check (R7) is a listed miss. Open items are listed in `signoff/pending` and below.

![fifth pass, routed with its ECO](runs/layout_fifth_pass.png)

## Targets and results

RTL freeze is declared as of commit 2d31d32 (doc/spec.rst, section RTL freeze). The figures come from the fifth pass: the flow of 2b512af from a clean clone through routing and the ECO stage of 0596a86 (runs/route_fifth.rst), then `signoff run --record -D variant=eco` and the own checks on that block (runs/signoff_fifth.rst), unless the run column names another.

| target | limit | measured | run (commit) |
|---|---|---|---|
| setup, func mode | no negative slack at SS | +9.6 ps at SS (rs_ready into rs_data[14]), +165.2 ps at TT, +242.8 ps at FF | signoff_fifth (0596a86) |
| setup, shift mode | no negative slack | +213.4 ps at SS | signoff_fifth (0596a86) |
| hold, both modes | no negative slack at SS, TT and FF | +0.09 ps at FF (u_sequencer/mem_ce into the coefficient memory's ce_in, an estimate on the typical-only macro model), +13.3 ps at SS, +10.6 ps at TT, in both modes | signoff_fifth (0596a86) |
| throughput, (d\|d) lane-cycles per charge | at most 132 | 111.96 (37.32 cycles per charge at 3 lanes) | signoff_fifth (0596a86) |
| die area | at most 49,925 um2 | 49,919 um2 (223.56 x 223.29 um) | signoff_fifth (0596a86) |
| bench | 12 runs pass bit for bit | passes (16 of 16 items) | signoff_fifth (0596a86) |
| coverage | 90% of lines and branches | 99.685% of lines, 99.743% of branches | signoff_fifth (0596a86) |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20 caught; the 3 survivors proved equal at the ports or shown unchanged on every input | signoff_fifth (0596a86), mutants_third |
| gate-level bench | every run on both netlists from 3 random starts and all ones | passes (24 of 24 items) | signoff_fifth (0596a86) |
| final netlist against synthesized and RTL | proved equal | equal; the rtl check pairs every register | signoff_fifth (0596a86) |
| lanes never wait on the Boys unit (R7) | no missed body start | 301 missed body starts, open | signoff_fifth (0596a86) |
| cells | 50,000 planned, sign-off bar 150,000 | 127,819 synthesized, 126,669 placed | signoff_fifth (0596a86) |
| SLVT share | at most 28% of cells | 23.0% of 126,669 cells | signoff_fifth (0596a86) |
| utilization, aspect ratio | 53% start, at most 1.3 | 53.0% start, 56.9% final, 1.00 | signoff_fifth (0596a86) |
| core insertion delay | at most 350 ps | 366.1 ps at SS, 303.0 at TT, 275.6 at FF (routed, SPEF) | signoff_fifth (0596a86) |
| core clock skew | at most 80 ps | 106.3 ps at SS, 95.6 at TT, 94.2 at FF (routed, SPEF); 130.2 / 115.3 / 109.6 on the fourth pass | signoff_fifth (0596a86), route_fourth (cc2a22e) |
| clock pin slew | at most 60 ps at TT | 61.243 ps on 4 of 15,752 pins (sign-off's clocks check, 11 of 13 items) | signoff_fifth (0596a86) |
| signal slew and load | 320 ps, Liberty capacitance | 5 pins over the slew limit at SS (339.5 ps worst), 3 at TT (323.4 ps), and 1 over its capacitance at FF (23.32 fF against 23.04), all on the Boys engine's select lines | signoff_fifth (0596a86) |
| global routing | no overflow | no overflow on M2 to M7 | route_fifth (2b512af) |
| detailed routing | no violation | 0 violations: 8 passes in the flow, 10 in the ECO stage | route_fifth (0596a86) |
| DRC | no class beyond a stock block's | passes on 106 of 529 windows | signoff_fifth (0596a86) |
| LVS | no short or open | no short, no open | signoff_fifth (0596a86) |
| power at the (d\|d) workload | estimate | 126.0 mW at TT, 79.8 mW of it in macros with their floors | signoff_fifth (0596a86) |
| static IR drop at workload power | at most 2.4% per rail, macros at their floors | estimate: sign-off 1.74% VDD, 1.77% VSS; own map 1.27% VDD, 1.29% VSS | signoff_fifth (0596a86) |
| static IR drop at 1.25 times | at most 3% per rail | estimate: own map 1.59% VDD, 1.62% VSS | signoff_fifth (0596a86) |
| scan | 16 balanced chains | 16 chains of 984 or 985 flops (15,752), shift simulation passes | signoff_fifth (0596a86) |
| reset four-state check (R3) | no unknown control output | passes | signoff_fifth (0596a86) |
| hand-off views | built and read back | built from the ECO block, committed, and read back: READBACK PASS, every port group meets its budget from the models and on the flat layout at SS, TT and FF | signoff_fifth (0596a86) |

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
| `make flow-eco` | repair of the routed block in variant `eco` (flow/eco.tcl), then the final report and the GDS; a pin without access in the router sends it on to `make flow-eco-route` |
| `make flow-eco-route` | the ECO's detailed route again from its saved global route, in a new session, with the wires of each blocked cell's nets taken off (flow/eco_route.tcl), at most three times |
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

- Electrical (sign-off, open): the select line `u_boys/u_engine/_08843_` (an AND3x4 driving 18 loads over 51 x 36 um) reaches 339.5 ps at SS on 5 pins and 323.4 ps at TT on 3, and `u_boys/u_engine/_16437_` (AOI21x1) drives 23.32 fF at FF against 23.04. The ECO's slew repair had judged them under its 260 ps target with the parasitics of the block before the ECO; its reroute made them slower (runs/signoff_fifth.rst).
- Clock pin slew (sign-off, open): 4 pins of `u_sequencer/u_lanes/u_contract.rw_index` on one leaf net at 61.243 ps against 60 at TT (the fourth pass read 58.0 ps).
- Clock tree (own check): insertion 366.1 ps at SS against 350 and skew 106.3 / 95.6 / 94.2 ps at SS / TT / FF against 80, from the register port's flops (earliest) to the pair setup unit behind its large gate (latest). Seven attempts are in runs/clock_attempts.rst, with what limits the tree. The tree still relies on two undocumented behaviours of the tree builder.
- Hold margin: +0.09 ps at FF from `u_sequencer/mem_ce` into the coefficient memory's `ce_in`, on the macro's typical-only timing view, so an estimate.
- The flow's last run stopped once for memory, before its detailed route, and continued from the global route; the ECO stage ran from commit 0596a86, pulled into the clone before it started (runs/route_fifth.rst). The pending list was set once during the sign-off steps, and the sign-off run was started again (runs/signoff_fifth.rst).
- R7: the Boys unit sets the pace, so the lanes wait in (d|d) jobs, although the throughput goal is met.
- Three mutants still survive in sign-off, which cannot decide them. SBY proofs show the two result port mutants equal at the ports from the first core reset, assuming legal classes, and a check of all 2^32 inputs shows that the seed mutant changes no reciprocal (runs/mutants_third.rst, `make proofs`).
- Power and IR figures are estimates, since the macros have abstract views with typical power only.
- A second ECO round (eco2 from eco, with a clock leaf driver upsize and capacitance repair at every corner) was tried on the fifth pass's block and taken out again: it mended the select line and the capacitance, but another select line of the Boys engine came out at 330.2 ps at SS after its reroute, and the four clock pins went from 61.2 to 67.3 ps at TT (runs/eco_second_round_trial.rst). The next fix lies before routing: load groups for every select line of more than 12 loads, and a leaf buffer of their own for the `rw_index` clock pins.
- Release 1.0 is not made: the block is not signed off.
