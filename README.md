# Bengbu-OEI

Bengbu-OEI is the one-electron integral engine of the quantum chemistry accelerator. It computes nuclear attraction and other point-charge integrals over Gaussian primitive pairs, up to d shells on each centre, by the McMurchie-Davidson method in FP32. The host sends primitive pairs and blocks of charges on a 256-bit work port and receives, for every pair and block, the Cartesian integral tensor on a 128-bit result port. Pair setup builds the Hermite coefficients once per pair, the charge front end and Boys unit form the Boys function values for each charge, and three FMA lanes run the Hermite Coulomb recursion through a banked scratch and contract the summed tensor. The block `oei` is hardened flat in ASAP7 at 937.5 MHz, with 12 SRAM macros and a power grid fed from package bumps.

**Release 1.1. The block is signed off by the sign-off command; one own check, the lane pace (R7), stays a listed miss.** `make signoff` of commit 0acd6ea ran in one piece from a clean clone on a machine of this project's kind (15 cores, 48,330 MB) in 3:41:19: the flow, both ECO rounds, the hand-off views, the sign-off run, every own check, both IR maps and both read-backs (runs/release_1_1_final.rst). Sign-off passes on the final block (`SIGNOFF PASS oei: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record`), with the views that the run rebuilt equal byte for byte to the committed ones, and the release bars then passed on the same block (`signoff run --release`: `SIGNOFF PASS oei: 29 passed`, record 20 of 20). Every own check passes except the lane pace check (R7: 301 missed body starts, 16,401 lane wait cycles in the workload), which stands in `signoff/pending` and under Open items, so `make signoff` ends with that one step failed. The clock tree is built by design (doc/spec.rst, section Clock tree; review findings C1 to C14 in doc/design_review.rst): a trunk and two H levels to taps, two-stage local trees placed by clustering, cloned clock gates and macro leaves, every sink seven cells from the pin. Routed, it meets both clock targets at every corner: insertion 332.9 / 271.3 / 240.4 ps and skew 49.7 / 43.0 / 40.8 ps at SS / TT / FF against 350 and 80, with 14.0 mW of clock power at TT (release 1.0: 367.6 ps and 92.6 ps at SS). The flow repairs timing after global routing and routes once, an ECO round runs only where the routed block misses, and every detailed route left more than 28 GB free (peaks 20.7, 19.4 and 19.4 GB at 12, 6 and 6 threads). The hand-off views were read back beside the platform (READBACK PASS), and the final netlist and SDC copies in OpenSTA (NETLIST READBACK PASS, functional mode within 0.55 ps of sign-off). Every database of the run equals that of the earlier one-piece run of ae3bd94 (runs/release_1_1.rst). The RTL and the outline are release 1.0's. The commits after 0acd6ea change only this README, doc/ and runs/ other than runs/signoff.csv, none of which the flow, the sign-off run or the own checks read.

Release 1.0 (commit 038ff38) passed the sign-off command on its final block but missed the clock insertion delay (367.6 ps at SS) and skew (92.6 ps) targets and the lane pace check, and `make signoff` of it did not complete on a 48 GB machine (Open items).

![release 1.1: the final block (eco2) of make signoff of 0acd6ea, cells coloured by unit](runs/layout_release_1_1.png)

## Targets and results

RTL freeze is declared as of commit 2d31d32 (doc/spec.rst, section RTL freeze). The figures come from release 1.1's `make signoff` of 0acd6ea in one piece (runs/release_1_1_final.rst): its sign-off run with `--record` on the final block `eco2` and its own checks.

| target | limit | measured | run (commit) |
|---|---|---|---|
| setup, func mode | no negative slack at SS | +13.4 ps at SS (rs_ready into u_result_out/rs_data[44]), +164.4 ps at TT, +246.6 ps at FF | release_1_1_final (0acd6ea) |
| setup, shift mode | no negative slack | +191.5 ps at SS | release_1_1_final (0acd6ea) |
| hold, both modes | no negative slack at SS, TT and FF | +12.0 ps at FF in both modes (inside lane 1's FMA), +30.1 ps at SS, +18.5 ps at TT (func) | release_1_1_final (0acd6ea) |
| throughput, (d\|d) lane-cycles per charge | at most 132 | 111.96 (37.32 cycles per charge at 3 lanes) | release_1_1_final (0acd6ea) |
| die area | at most 49,925 um2 | 49,919 um2 (223.56 x 223.29 um) | release_1_1_final (0acd6ea) |
| bench | 12 runs pass bit for bit | passes (16 of 16 items) | release_1_1_final (0acd6ea) |
| coverage | 90% of lines and branches | 99.685% of lines, 99.743% of branches | release_1_1_final (0acd6ea) |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20 caught; the 3 survivors proved equal at the ports or shown unchanged on every input (mutants_third) | release_1_1_final (0acd6ea) |
| gate-level bench | every run on both netlists from 3 random starts and all ones | passes (24 of 24 items) | release_1_1_final (0acd6ea) |
| final netlist against synthesized and RTL | proved equal | equal (equiv and rtl, 6 of 6 items each); the rtl check pairs every register | release_1_1_final (0acd6ea) |
| lanes never wait on the Boys unit (R7) | no missed body start | 301 missed body starts, 16,401 lane wait cycles; open, a listed miss | release_1_1_final (0acd6ea) |
| cells | planned about 128,000 (the architecture's first estimate was 50,000), sign-off bar 150,000 | 127,819 synthesized, 127,618 placed | release_1_1_final (0acd6ea) |
| SLVT share | at most 28% of cells | 23.2% of 127,618 cells | release_1_1_final (0acd6ea) |
| utilization, aspect ratio | 53% start, at most 1.3 | 53.0% start, 56.9% final, 1.00 | release_1_1_final (0acd6ea) |
| core insertion delay | at most 350 ps | 332.9 ps at SS, 271.3 at TT, 240.4 at FF (routed, SPEF); release 1.0: 367.6 / 305.7 / 275.7 | release_1_1_final (0acd6ea) |
| core clock skew | at most 80 ps | 49.7 ps at SS, 43.0 at TT, 40.8 at FF (routed, SPEF); release 1.0: 92.6 / 93.2 / 95.3 | release_1_1_final (0acd6ea) |
| clock pin slew | at most 60 ps at TT | 26.7 ps, 0 of 15,752 pins over (sign-off's clocks check, 13 of 13 items) | release_1_1_final (0acd6ea) |
| signal slew and load | 320 ps, Liberty capacitance | no pin over at any corner: worst slew 265.9 ps at SS, worst load 22.56 fF at FF against 23.04 (electrical, 13 of 13 items) | release_1_1_final (0acd6ea) |
| global routing | no overflow | no overflow on M2 to M7 (27.9% of the resources used) | release_1_1_final (0acd6ea) |
| detailed routing | no violation | 0 violations: 6 passes in the flow, 10 in the first ECO round and 12 in the second, each in one session | release_1_1_final (0acd6ea) |
| DRC | no class beyond a stock block's | passes, 0 violations (drc, 3 of 3 items) | release_1_1_final (0acd6ea) |
| LVS | no short or open | no short, no open (lvs, 7 of 7 items) | release_1_1_final (0acd6ea) |
| power at the (d\|d) workload | estimate | 123.5 mW at TT, 79.8 mW of it in macros with their floors, 11.4 mW in the clock | release_1_1_final (0acd6ea) |
| static IR drop at workload power | at most 2.4% per rail, macros at their floors | estimate: sign-off 1.73% VDD, 1.77% VSS; own map 1.26% VDD, 1.29% VSS | release_1_1_final (0acd6ea) |
| static IR drop at 1.25 times | at most 3% per rail | estimate: own map 1.57% VDD, 1.61% VSS | release_1_1_final (0acd6ea) |
| scan | 16 balanced chains | 16 chains of 984 or 985 flops (15,752), shift simulation passes | release_1_1_final (0acd6ea) |
| reset four-state check (R3) | no unknown control output | passes | release_1_1_final (0acd6ea) |
| hand-off views | built and read back | rebuilt equal byte for byte to the committed abstract and models (rebuilt, 4 of 4 items); READBACK PASS, every port group within its budget from the models and on the flat layout at SS, TT and FF (least: setup +13.4 ps at SS on rs_ready, hold +13.2 ps at FF on the scan inputs, flat); final netlist and SDC copies: NETLIST READBACK PASS | release_1_1_final (0acd6ea) |
| release run | SIGNOFF PASS with --release | SIGNOFF PASS oei: 29 passed (record 20 of 20), on the same block after the run | release_1_1_final (0acd6ea) |

## Release 1.0

The sixth pass ran the steps of `make signoff` from a clean clone: the flow of commit 014f010 through routing, the first ECO round of 029eb29 and the second ECO round of 960cb18 (variant `eco2`, 12 ps of hold margin on the first round's own extracted parasitics), each routed to 0 violations (runs/route_sixth.rst). Setup and hold meet at SS, TT and FF in both modes (setup +6.7 ps at SS, hold +2.5 ps at FF), no pin is over its slew or capacitance limit, clock pin slew is 56.6 ps at TT against 60, and routing, DRC, LVS, rtl and the IR drop pass (1.74% on VDD and 1.77% on VSS against 2.4%, an estimate). The first ECO round alone had signed off FAIL on one hold path at FF (-0.7 ps). The release run on the same block (`signoff run signoff/oei.toml --release -D variant=eco2`, runs/release.rst, with the worst setup and hold paths at SS and FF) passed with the record check (20 of 20 figures). The hand-off views of this block were built by `make signoff` (GDS, LEF abstract, Liberty at SS, TT and FF, netlists, SPEF at each corner, SDC), the abstract and the three models are committed in handoff/, and the abstract, the models and the GDS were read back beside the platform with READBACK PASS (runs/handoff_readback.rst; the netlists and SDC copies were not read), the IR map at 1.25 times the workload's power reads 1.59% on VDD and 1.62% on VSS against 3% (an estimate), and doc/integration.rst gives the chip team this block's pins, clocks, port timing, bumps, resets, register port, scan and views.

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

The project needs the installed tools and nothing else: the sign-off command `signoff` (the project's sign-off, configured in `signoff/oei.toml`), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout (GDS) and Python 3 with numpy (IR map) and mpmath (model only), and jemalloc (Debian package `libjemalloc2`), which the route sessions preload (runs/route_memory.rst).

## Commands

| command | what it does |
|---|---|
| `.ci/run` | the test command: lock, design, bench, coverage and mutants beside the flow through global placement, the floorplan check and the early sign-off run |
| `make bench` | `signoff run signoff/oei.toml --only lock,design,bench` |
| `make cases` | regenerates tests/cases/ from the model (about 3 minutes) |
| `make flow-place`, `make flow-cts`, `make flow-route`, `make flow-final` | synthesis to placement, the clock tree with timing repair, routing, and the final report with the GDS |
| `make flow-clock-report` | insertion and skew of the tree at SS, TT and FF |
| `make flow-eco` | reads the routed block with its own extracted parasitics in one session (flow/eco.tcl); where it misses setup (0 ps), hold (5 ps) or a slew or capacitance limit, repairs it in variant `eco`, saves it globally routed and runs `make flow-eco-route`; else writes `5_eco_none.txt` and no block |
| `make flow-eco-route` | the ECO's detailed route from its saved global route in a new session with jemalloc (flow/eco_route.tcl), after a check for wires cut on their own pins; a session stopped by a pin without access (DRT-1231) is followed by a new one with that cell's nets taken off, at most three in all; any other failure stops the stage with its exit status |
| `make signoff` | the whole flow from an empty variant (timing repaired after the tree and after global routing, one detailed route), an ECO round only where the routed block misses (a second, with 12 ps of hold margin, only where the first ran and its block still misses), the hand-off views, then side by side `signoff run --record` in both modes on the last routed variant, the own checks on the final layout (clock tree at SS, TT and FF, SLVT share, reset X, scan shift, floorplan, lane pace, bump feed points against the grid), the IR maps and the views' read-back, and last the netlist read-back, with a table of each step; build/flow/signoff_variant names the variant judged |
| `make handoff` | the hand-off views in build/flow/handoff from the block that sign-off judges (running the flow first where that database is missing): GDS, LEF abstract, Liberty at SS, TT and FF, final and synthesized netlists, SPEF at SS, TT and FF, SDC of each mode |
| `make handoff-commit` | copies the rebuilt LEF abstract and Liberty files into handoff/, which sign-off compares with the rebuilt views |
| `make FLOW_VARIANT=V handoff-readback` | reads the views back beside the platform: LEF and Liberty in OpenROAD, the GDS in KLayout, port timing from the models |
| `make FLOW_VARIANT=V netlist-readback` | reads the final netlist and the SDC copies back in OpenSTA with each corner's SPEF, one mode and corner a session, and sets the worst slacks beside the sign-off run's (functional mode within 2 ps; shift mode printed, not compared, since OpenSTA leaves the registers behind clock gates untimed there) |
| `make ir-map` | `scripts/ir_map.py`: current and worst drop at each bump, a table and a picture |
| `make ir-map-peak` | the same at 1.25 times the workload's power, against 3% |
| `python3 scripts/route_markers.py DEF PNG --drc RPT` | router markers by class and global-route congestion over the placement |
| `make early` | early sign-off on the globally placed database |
| `scripts/pace_check.sh` | lane pace check (R7) on the workload |
| `python3 scripts/reset_x_check.py NETLIST` | four-state reset simulation in Icarus |
| `python3 scripts/scan_shift_check.py VARIANT` | shift through every scan chain |

## Open items

- R7: the Boys unit sets the pace, so the lanes wait in (d|d) jobs (301 missed body starts, 16,401 lane wait cycles in the workload), although the throughput goal is met (111.96 lane-cycles per charge against 132). The fix studied, Boys operations issued on the front end's FMA, needs a register-aware scheduler and a larger packet buffer and has not been built (doc/design_review.rst, R7); unlike the clock tree, this item has not had three attempts.
- Release 1.0: the sixth pass's first ECO round stopped at its placement check (two moved hold cells locked off the sites) and ran again from the same routed block after the fix of 029eb29; the second round was added (960cb18) after the first round's block had signed off FAIL on one hold path, and ran from that block in the same clone; its same-session route stopped on DRT-1231 and `make flow-eco-route` finished it (runs/route_sixth.rst, runs/signoff_sixth.rst).
- Hold meets by 12.0 ps at FF on release 1.1's final block (runs/release_1_1_final.rst); on release 1.0 it met by 2.5 ps at FF on an input port path, and the flow's own reading of hold was 4 to 8 ps lower than sign-off's on the sixth pass.
- Three mutants still survive in sign-off, which cannot decide them. SBY proofs show the two result port mutants equal at the ports from the first core reset, assuming legal classes, and a check of all 2^32 inputs shows that the seed mutant changes no reciprocal (runs/mutants_third.rst, `make proofs`).
- Power and IR figures are estimates, since the macros have abstract views with typical power only.
- The hand-off read-back timed only mode `func` from the models and routed no top to the abstract; the netlist read-back times shift mode but does not compare it, since OpenSTA leaves the 26,729 endpoints behind the clock gates untimed with `scan_en` held at 1 (runs/netlist_readback.rst). The timing models read hold 14 to 65 ps better than the flat layout, so a top must keep its own margin at the block's ports (doc/integration.rst, Port timing).
- A global-route hold margin of 15 ps (in place of 8) and an ECO gate that counts slew against sign-off's 320 ps (in place of the flow's 260 ps target) might save one or both ECO rounds (about 40 minutes each in runs/release_1_1_final.rst). Each gives another layout and other models, and neither has been run; release 1.1 keeps the settings that built its models.
- `make signoff` of release 1.0 did not complete on a machine of this project's kind (15 cores, 48,330 MB, no swap), run from a clean clone of 038ff38. The base detailed route reached 0 violations (47,604 after pass 0, as on the sixth pass) in 2:03:09 with `Peak memory: 48733972KB`, 740 MB short of the machine. The first ECO round's session (flow/eco.tcl, 12 threads) was then killed by the kernel for want of memory in pass 0 of its detailed route, after `Completing 50% with 8254 violations` (its memory line read 46,639.54 MB at 30% of pass 0, against 24,766 MB at 10%), and `make flow-eco-route` stopped with `eco: no routed block and no new pin without access`, so the ECO blocks, the views, the sign-off run and every own check after them failed for want of a database. The ECO stage reported the killed router as a missing pin-access case. The ECO stage now routes in a new session with jemalloc and reroutes nets cut on their own pins: both ECO rounds of release 1.0's block then routed in one session each (no DRT-1231), with peaks of 41,019 and 41,129 MB, which leave 7.2 to 7.3 GB of the machine, short of the 8 GiB goal. The router's batch sets most of the peak; on 6 threads the ECO's route session peaked at 39.7 GB in pass 0 (8.6 GB left), so the ECO routes are now pinned to 6 threads at twice the route time (runs/route_memory.rst, runs/eco_sessions.rst), and a complete route at that count has not been run on release 1.0's block. The designed tree's base route then peaked at 21.2 GB on 12 threads and its first ECO route at 19.4 GB in pass 0 on 6 threads (runs/release_1_1.rst).
- Release 1.0: the release run and the sign-off run ran in a clean clone at 6d3468f, whose flow and ECO stages were continued twice (runs/release.rst); `make signoff` was not repeated in one piece. Its flow was started again from a clean checkout of a02f9f2 at the same thread counts, and the routed block and the first ECO round's block came out equal to the sixth pass's (DEF, netlist and SPEF, runs/release.rst); the second ECO round matched up to its stop on the same pin without access, where the repeat was stopped, and the rest of it, the sign-off run and the own checks were not repeated. At the release commit, the flow's files differ from those that each stage ran with only in comments, and the make files and hand-off scripts also in the `make handoff` target and one SPEF per corner (with which the views were rebuilt and read back in the clone, unchanged); the files that sign-off reads are unchanged apart from the wording of two own rows' reasons in signoff/pending.
- In the clones of both releases the `lock` check had no reference copy of the locked limits to compare with and was not applicable; in the working checkout `signoff run --only lock` passes (2 of 2 items), and CI runs it.
