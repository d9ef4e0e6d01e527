# Bengbu-OEI

Bengbu-OEI is the one-electron integral engine of the quantum chemistry accelerator. It computes nuclear attraction and other point-charge integrals over Gaussian primitive pairs, up to d shells on each centre, by the McMurchie-Davidson method in FP32. The host sends primitive pairs and blocks of charges on a 256-bit work port and receives, for every pair and block, the Cartesian integral tensor on a 128-bit result port. Pair setup builds the Hermite coefficients once per pair, the charge front end and Boys unit form the Boys function values for each charge, and three FMA lanes run the Hermite Coulomb recursion through a banked scratch and contract the summed tensor. The block `oei` is hardened flat in ASAP7 at 937.5 MHz, with 12 SRAM macros and a power grid fed from package bumps.

**The block is not signed off.** The second full pass (commit d0bcbe7) ran `make signoff` to its end from a clean clone: the block was built to GDS, and the whole sign-off run judged it in both modes at SS, TT and FF. It ended SIGNOFF FAIL, with detailed routing left at 8,420 violations after three passes, setup missed by 130 ps at SS on scan inputs and the clock tree over its insertion and skew targets. Open items are listed in `signoff/pending` and below.

![second full pass, routed](runs/layout_second_pass.png)

## Targets and results

RTL freeze is declared as of commit 2d31d32 (doc/spec.rst, section RTL freeze). The figures come from the second full pass, `make signoff` on commit d0bcbe7 (runs/route_second.rst, runs/signoff_second.rst), unless the run column names another. Commits b39c309 (synthesis keeps array registers apart) and 0466448 (clock tree feeds and trunk rule) came after it and have not yet been through a full pass.

| target | limit | measured | run (commit) |
|---|---|---|---|
| setup, func mode | no negative slack at SS | -130 ps at SS on 37 scan inputs (1.24 ns in all); +162 ps at TT, +236 ps at FF | signoff_second (d0bcbe7) |
| setup, shift mode | no negative slack | +127 ps at SS | signoff_second (d0bcbe7) |
| hold, both modes | no negative slack at SS, TT and FF | -28 ps at FF on 98 endpoints, -19 ps at SS | signoff_second (d0bcbe7) |
| throughput, (d\|d) lane-cycles per charge | at most 132 | 111.96 (37.32 cycles per charge at 3 lanes) | signoff_second (d0bcbe7) |
| bench | 12 runs pass bit for bit | passes (16 of 16 items) | signoff_second (d0bcbe7) |
| coverage | 90% of lines and branches | 99.685% of lines, 99.743% of branches | signoff_second (d0bcbe7) |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20 caught, 3 survivors listed | signoff_second (d0bcbe7) |
| gate-level bench | every run on both netlists from 3 random starts and all ones | passes | signoff_second (d0bcbe7) |
| final netlist against synthesized | proved equal | equal (15,773 registers, 180 outputs, 1,824 macro inputs) | signoff_second (d0bcbe7) |
| final netlist against RTL | proved equal | open on d0bcbe7 (4,645 of 15,753 registers); 16,102 of 16,102 register points proved on a placed database of b39c309 | signoff_second, rtl_pairing (b39c309) |
| lanes never wait on the Boys unit (R7) | no missed body start | 301 missed body starts, open | signoff_second (d0bcbe7) |
| cells | 50,000 planned, sign-off bar 150,000 | 128,735 synthesized, 126,179 placed | signoff_second (d0bcbe7) |
| SLVT share | at most 28% of cells | 24.2% of 126,179 cells | signoff_second (d0bcbe7) |
| utilization, aspect ratio | 53% start, at most 1.3 | 53.7% final, 1.02 | signoff_second (d0bcbe7) |
| hold cells | kept down by early macro clocks (R6) | 2,427 hold buffers at the tree; the macros hang on their nearest leaf, since clocking them a level early raised the skew | route_second (d0bcbe7) |
| core insertion delay | at most 350 ps | 461 ps at SS, 392 at TT, 360 at FF (routed, SPEF); 412, 339, 306 on the tree of 0466448 after repair, placement parasitics | signoff_second (d0bcbe7), cts_trial4 (0466448) |
| core clock skew | at most 80 ps | 146 ps at SS, 142 at TT, 142 at FF (routed, SPEF); 86.5, 71.8, 77.2 on the tree of 0466448 after repair, placement parasitics | signoff_second (d0bcbe7), cts_trial4 (0466448) |
| clock pin slew | at most 60 ps at TT | 134 ps on 78 of 15,771 pins | signoff_second (d0bcbe7) |
| signal slew and load | 320 ps, Liberty capacitance | 3,379 pins over the slew limit and 3 over capacitance at SS | signoff_second (d0bcbe7) |
| global routing | no overflow | no overflow on M2 to M7 | route_second (d0bcbe7) |
| detailed routing | no violation | 8,420 router violations after three passes, 593 shorts | signoff_second (d0bcbe7) |
| DRC | no class beyond a stock block's | 756 markers in 14 rules on 111 of 552 windows | signoff_second (d0bcbe7) |
| LVS | no short or open | 276 shorts, no open | signoff_second (d0bcbe7) |
| power at the workload | estimate | 82.2 mW at TT, 59.1 mW of it in macros with their floors added | signoff_second (d0bcbe7) |
| static IR drop at workload power | at most 2.4% per rail, macros at their floors | estimate: sign-off 1.65% VDD, 1.57% VSS; own map 1.07% VDD, 1.24% VSS at 60.3 mW | signoff_second (d0bcbe7), ir_second (8889b80) |
| scan | 16 balanced chains | 16 chains of 985 or 986 flops, shift simulation passes | signoff_second (d0bcbe7) |
| reset four-state check (R3) | no unknown control output | passes on the final netlist | signoff_second (d0bcbe7) |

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
| `make signoff` | the whole flow from an empty variant, `signoff run --record` in both modes, the own checks on the final layout (clock tree at SS, TT and FF, SLVT share, reset X, scan shift, floorplan, lane pace, bump feed points against the grid), the IR map and the hand-off views, with a table of each step |
| `make handoff` | the hand-off views in build/flow/handoff: GDS, LEF abstract, Liberty at SS, TT and FF, netlists, SPEF, SDC |
| `make ir-map` | `scripts/ir_map.py`: current and worst drop at each bump, a table and a picture |
| `make early` | early sign-off on the globally placed database |
| `scripts/pace_check.sh` | lane pace check (R7) on the workload |
| `python3 scripts/reset_x_check.py NETLIST` | four-state reset simulation in Icarus |
| `python3 scripts/scan_shift_check.py VARIANT` | shift through every scan chain |

## Open items

- Detailed routing left 8,420 violations after three passes (8,899 in the router's count), most of them end-of-line keep-out on M2 and M4. With that, routing, DRC and LVS are open (runs/route_second.rst).
- Setup misses by 130 ps at SS in func mode on scan inputs fed through chains of HB4xp67 hold cells, and hold by up to 28 ps at FF on paths into the pair setup unit, whose clock leaves come latest (runs/signoff_second.rst).
- Clock tree: 461 ps of insertion and 146 ps of skew at SS against 350 and 80 on the routed tree of d0bcbe7. The tree of 0466448 meets both targets at TT and FF after repair and reads 412 ps and 86.5 ps at SS with placement parasitics (runs/cts_trial4.rst). It has not been routed.
- Slew: 3,379 pins over 320 ps at SS and 78 clock pins over 60 ps at TT. The slow-corner slew repair runs only before global routing.
- The `rtl` check fails on d0bcbe7, since synthesis renamed small arrays. Synthesis of b39c309 keeps them apart and the check proved every register point on a placed database (runs/rtl_pairing.rst), but no full pass has run with it.
- R7: the Boys unit sets the pace, so the lanes wait in (d|d) jobs, although the throughput goal is met.
- Three mutants survive, each argued unreachable at the ports (runs/mutants_second.rst).
- The ECO stage (`make flow-eco`, flow/eco.tcl) has not been run.
- CI took 22 minutes 50 seconds from a clean clone of cb4f495 against an aim of 20 (runs/ci_s3.rst).
- Power and IR figures are estimates, since the macros have abstract views with typical power only. IR at 1.25 times peak power was not run.
