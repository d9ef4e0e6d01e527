export DESIGN_NAME = oei
export DESIGN_NICKNAME = oei
export PLATFORM = asap7

export OEI_ROOT ?= $(realpath $(dir $(DESIGN_CONFIG))/..)
export OEI_FLOW = $(OEI_ROOT)/flow

# SOURCES
export VERILOG_FILES ?= $(OEI_ROOT)/rtl/oei_pkg.sv $(filter-out %/oei_pkg.sv,$(sort $(wildcard $(OEI_ROOT)/rtl/*.sv)))
export SDC_FILE = $(OEI_ROOT)/constraints/oei_flow.sdc
# The flow unsets SDC_FILE after placement, and the SDC is read again once the tree is built.
export OEI_FLOW_SDC = $(SDC_FILE)

# MACROS
OEI_MACROS = fakeram_256x128 fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(OEI_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(OEI_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
# The schedule and program tables are ROMs built from gates, the largest 2048 x 112 bits.
export SYNTH_MEMORY_MAX_BITS = 262144
# Every RTL array is mapped to flops before synthesis, which would otherwise merge, widen or pad
# its words and give the flops names that the rtl check of sign-off cannot pair with the RTL.
export SYNTH_CANONICALIZE_TCL = $(OEI_FLOW)/synth_arrays.tcl
export ADDER_MAP_FILE :=
# The wrappers instantiate RVT clock cells, so RVT stays loaded beside LVT and SLVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Core of 219.24 x 218.97 um (48,007 um2, aspect 1.00) from the frozen netlist's 25,446 um2 of
# cells and macros at 53% starting utilization, on the site grid (4,060 sites of 0.054 um, 811
# rows of 0.27 um), inside a 2.16 um margin that keeps the pins clear of the core straps. The die
# of 223.56 x 223.29 um (49,919 um2) stays under the outline goal of 49,925 um2.
export DIE_AREA = 0 0 223.56 223.29
export CORE_AREA = 2.16 2.16 221.40 221.13
export MACRO_PLACEMENT_TCL = $(OEI_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export IO_CONSTRAINTS = $(OEI_FLOW)/pins.tcl
export TAPCELL_TCL = $(OEI_FLOW)/tapcell.tcl
export PDN_TCL = $(OEI_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(OEI_FLOW)/scan_swap.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
# Routability rounds took 1,028 of 1,376 placer iterations on the first full placement and moved
# the worst 0.5% of routing congestion only from 1.06 to 1.04, so they are left out.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(OEI_FLOW)/global_place_finish.tcl
export POST_RESIZE_TCL = $(OEI_FLOW)/slew_repair.tcl
export POST_DETAIL_PLACE_TCL = $(OEI_FLOW)/supply_connect.tcl
export OEI_SCAN_CHAINS = 16

# REPORTS
# Each stage writes its reports. On the clock tree database of 0466448 the whole set took under
# a minute (runs/route_third.rst).
export SKIP_REPORT_METRICS = 0

# CLOCK TREE
# flow/cts_setup.tcl builds every net of clk and stands in for the tree builder in its session,
# so the builder takes no arguments here.
export PRE_CTS_TCL = $(OEI_FLOW)/cts_setup.tcl
export POST_CTS_TCL = $(OEI_FLOW)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# With 20 ps, 10,907 endpoints missed hold after the tree, most of them scan inputs. The scan
# input of SDFHx1 has a negative hold time (about -4 ps at FF), so a step between two flops of
# one clock leaf needs only a small margin.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# ROUTING
# The stock repair after global routing is left out: flow/grt_finish.tcl repairs timing in its
# own order (setup, slow-corner slew, hold, then the delay cells' places), as the ECO does.
export SKIP_INCREMENTAL_REPAIR = 1
# flow/grt_finish.tcl repairs setup and hold with the global route's parasitics, with these
# margins in ps (the reasons are given there). With 8 ps of hold margin, release 1.1's make
# signoff read hold +6.99 ps after global routing and +0.5 ps on the routed block (the ECO's
# reading, against the 5 ps at which it skips a round), so routing took 6.5 ps of hold here and
# the first ECO round ran. A larger margin might save that round, but it gives another layout,
# and the release's hand-off models are those of the block built with 8 ps.
export GRT_SETUP_MARGIN = 5
export GRT_HOLD_MARGIN = 8
export PRE_GLOBAL_ROUTE_TCL = $(OEI_FLOW)/grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(OEI_FLOW)/grt_finish.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Global routing repairs antennas with diodes, and the routed block is checked and repaired
# again after detailed routing.
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export PRE_FINAL_REPORT_TCL = $(OEI_FLOW)/final_report_setup.tcl
