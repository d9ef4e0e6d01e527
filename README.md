# Bengbu-OEI

Bengbu-OEI is the one-electron integral engine of the quantum chemistry accelerator. It computes nuclear attraction and other point-charge integrals over Gaussian primitive pairs, up to d shells on each centre, by the McMurchie-Davidson method in FP32. The host sends primitive pairs and blocks of charges on a 256-bit work port and receives, for every pair and block, the Cartesian integral tensor on a 128-bit result port. Pair setup builds the Hermite coefficients once per pair, the charge front end and Boys unit form the Boys function values for each charge, and three FMA lanes run the Hermite Coulomb recursion through a banked scratch and contract the summed tensor. The block `oei` is hardened flat in ASAP7 at 937.5 MHz, with 12 SRAM macros and a power grid fed from package bumps.

**The block is not signed off.** The sixth pass ran the steps of `make signoff` from a clean clone: the flow of commit 014f010 through routing and the ECO stage of 029eb29 on the routed block (runs/route_sixth.rst). Sign-off judged the ECO block (variant `eco`): `SIGNOFF FAIL oei (not signed off): 27 passed; failed: slack` (runs/signoff_sixth.rst). One input port path, `wk_valid` into `u_work_in/beat_data[145]`, misses hold at FF by 0.7 ps in both modes; every other sign-off check passes, electrical and clocks among them, which the fifth pass had left open: the wide select lines of the Boys engine are now split into load groups instead of having their drivers upsized, and the far clock pins get their own leaf buffer at a lower bound (runs/slew_groups.rst). Setup meets at SS, TT and FF in both modes (+9.4 ps at SS), and routing, DRC, LVS, rtl and the IR drop pass (1.74% on VDD and 1.77% on VSS against 2.4%, an estimate). Since commit 960cb18, `make signoff` adds a second ECO round (`eco2`, from `eco` with its own extracted parasitics and 12 ps of hold margin), and sign-off judges that variant; at this commit that round has not been judged by sign-off. Of the own checks, the clock tree misses its insertion (367.5 ps at SS against 350) and skew (92.6 ps against 80) targets, and the lane pace check (R7) is a listed miss. Open items are listed in `signoff/pending` and below.

![sixth pass, routed with its first ECO round](runs/layout_sixth_pass.png)

## Targets and results

RTL freeze is declared as of commit 2d31d32 (doc/spec.rst, section RTL freeze). The figures come from the sixth pass: the flow of 014f010 from a clean clone through routing and the ECO stage of 029eb29 (runs/route_sixth.rst), then `signoff run --record -D variant=eco` and the own checks on that block (runs/signoff_sixth.rst), unless the run column names another.

| target | limit | measured | run (commit) |
|---|---|---|---|
| setup, func mode | no negative slack at SS | +9.4 ps at SS (rs_ready into rs_data[9]), +163.6 ps at TT, +232.8 ps at FF | signoff_sixth (029eb29) |
| setup, shift mode | no negative slack | +219.1 ps at SS | signoff_sixth (029eb29) |
| hold, both modes | no negative slack at SS, TT and FF | -0.7 ps at FF in both modes on one endpoint (wk_valid into u_work_in/beat_data[145]), open; +10.7 ps at SS, +9.6 ps at TT | signoff_sixth (029eb29) |
| throughput, (d\|d) lane-cycles per charge | at most 132 | 111.96 (37.32 cycles per charge at 3 lanes) | signoff_sixth (029eb29) |
| die area | at most 49,925 um2 | 49,919 um2 (223.56 x 223.29 um) | signoff_sixth (029eb29) |
| bench | 12 runs pass bit for bit | passes (16 of 16 items) | signoff_sixth (029eb29) |
| coverage | 90% of lines and branches | 99.685% of lines, 99.743% of branches | signoff_sixth (029eb29) |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20 caught; the 3 survivors proved equal at the ports or shown unchanged on every input | signoff_sixth (029eb29), mutants_third |
| gate-level bench | every run on both netlists from 3 random starts and all ones | passes (24 of 24 items) | signoff_sixth (029eb29) |
| final netlist against synthesized and RTL | proved equal | equal; the rtl check pairs every register | signoff_sixth (029eb29) |
| lanes never wait on the Boys unit (R7) | no missed body start | 301 missed body starts, open | signoff_sixth (029eb29) |
| cells | 50,000 planned, sign-off bar 150,000 | 127,819 synthesized, 127,538 placed | signoff_sixth (029eb29) |
| SLVT share | at most 28% of cells | 22.9% of 127,538 cells | signoff_sixth (029eb29) |
| utilization, aspect ratio | 53% start, at most 1.3 | 53.0% start, 57.0% final, 1.00 | signoff_sixth (029eb29) |
| core insertion delay | at most 350 ps | 367.5 ps at SS, 305.7 at TT, 275.7 at FF (routed, SPEF) | signoff_sixth (029eb29) |
| core clock skew | at most 80 ps | 92.6 ps at SS, 93.2 at TT, 95.2 at FF (routed, SPEF); 106.3 / 95.6 / 94.2 on the fifth pass | signoff_sixth (029eb29), signoff_fifth (0596a86) |
| clock pin slew | at most 60 ps at TT | 56.593 ps, 0 of 15,752 pins over (sign-off's clocks check, 13 of 13 items) | signoff_sixth (029eb29) |
| signal slew and load | 320 ps, Liberty capacitance | no pin over at any corner: worst slew 308 ps at SS, worst load 22.61 fF at FF against 23.04 (electrical, 13 of 13 items) | signoff_sixth (029eb29) |
| global routing | no overflow | no overflow on M2 to M7 | route_sixth (014f010) |
| detailed routing | no violation | 0 violations: 8 passes in the flow, 9 in the ECO stage | route_sixth (029eb29) |
| DRC | no class beyond a stock block's | passes on 106 of 529 windows | signoff_sixth (029eb29) |
| LVS | no short or open | no short, no open | signoff_sixth (029eb29) |
| power at the (d\|d) workload | estimate | 126.3 mW at TT, 79.8 mW of it in macros with their floors | signoff_sixth (029eb29) |
| static IR drop at workload power | at most 2.4% per rail, macros at their floors | estimate: sign-off 1.74% VDD, 1.77% VSS; own map 1.27% VDD, 1.30% VSS | signoff_sixth (029eb29) |
| static IR drop at 1.25 times | at most 3% per rail | estimate: own map 1.59% VDD, 1.62% VSS | signoff_sixth (029eb29) |
| scan | 16 balanced chains | 16 chains of 984 or 985 flops (15,752), shift simulation passes | signoff_sixth (029eb29) |
| reset four-state check (R3) | no unknown control output | passes | signoff_sixth (029eb29) |
| hand-off views | built and read back | built from the sixth pass's ECO block, committed, and equal to the rebuilt ones (rebuilt, 4 of 4 items); read back on the fifth pass's block: READBACK PASS, every port group meets its budget from the models and on the flat layout at SS, TT and FF | signoff_sixth (029eb29), handoff_readback (0596a86) |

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
| `make signoff` | the whole flow from an empty variant with two ECO rounds (`eco`, then `eco2` with 12 ps of hold margin), the hand-off views, `signoff run --record` in both modes on the `eco2` variant, the own checks on the final layout (clock tree at SS, TT and FF, SLVT share, reset X, scan shift, floorplan, lane pace, bump feed points against the grid), the IR map and the hand-off views, with a table of each step |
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

- Hold (sign-off, open on the last judged block): `wk_valid` into `u_work_in/beat_data[145]` at -0.7 ps at FF in func and shift mode, on the sixth pass's first ECO block (runs/signoff_sixth.rst). That round had repaired hold to +5.0 ps with the parasitics of the block before its reroute. Since 960cb18 `make signoff` runs a second ECO round with 12 ps of hold margin on the rerouted block's own parasitics and signs off its result (`eco2`); that round has not been judged by sign-off at this commit.
- Clock tree (own check): insertion 367.5 ps at SS against 350 and skew 92.6 / 93.2 / 95.2 ps at SS / TT / FF against 80, from `u_result_out/g_word[21].value[8]` (earliest) to the core reset synchronizer (latest). Seven attempts are in runs/clock_attempts.rst, with what limits the tree. The tree still relies on two undocumented behaviours of the tree builder.
- The sixth pass's first ECO round stopped at its placement check (two moved hold cells locked off the sites) and ran again from the same routed block after the fix of 029eb29 (runs/route_sixth.rst).
- R7: the Boys unit sets the pace, so the lanes wait in (d|d) jobs, although the throughput goal is met.
- Three mutants still survive in sign-off, which cannot decide them. SBY proofs show the two result port mutants equal at the ports from the first core reset, assuming legal classes, and a check of all 2^32 inputs shows that the seed mutant changes no reciprocal (runs/mutants_third.rst, `make proofs`).
- Power and IR figures are estimates, since the macros have abstract views with typical power only.
- The hand-off views were read back on the fifth pass's block (runs/handoff_readback.rst); the views of the sixth pass were built and compared by sign-off's `rebuilt` check, not read back.
- Release 1.0 is not made: the block is not signed off.
