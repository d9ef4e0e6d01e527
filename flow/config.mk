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
# Core of 226.80 x 222.75 um from (16,763 um2 of cells at the first synthesis + 9,983 um2 of
# macros) / 0.53, on the site grid, inside a 2.16 um margin that keeps the pins clear of the
# core straps.
export DIE_AREA = 0 0 231.12 227.07
export CORE_AREA = 2.16 2.16 228.96 224.91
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
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(OEI_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(OEI_FLOW)/supply_connect.tcl
export POST_RESIZE_TCL = $(OEI_FLOW)/slew_repair.tcl
export POST_DETAIL_PLACE_TCL = $(OEI_FLOW)/supply_connect.tcl
export OEI_SCAN_CHAINS = 16

# REPORTS
# The stage reports time paths from inputs whose clock is chosen by the test mux, which took
# more than six minutes at the clock tree stage without finishing.
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The flags are given in full, since CTS_ARGS replaces the stock set. The stock set also repairs
# clock nets after the tree, which put three buffers on the wire from the clk pin.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
	-root_buf BUFx16f_ASAP7_75t_SL \
	-buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
export PRE_CTS_TCL = $(OEI_FLOW)/cts_setup.tcl
export POST_CTS_TCL = $(OEI_FLOW)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# With 20 ps, 10,907 endpoints missed hold after the tree, most of them scan inputs. The scan
# input of SDFHx1 has a negative hold time (about -4 ps at FF), so a step between two flops of
# one clock leaf needs only a small margin.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# ROUTING
# Timing is repaired after the tree only. The global-route repair would take the hold repair of
# about 15,000 scan and macro inputs through a second pass on 160,000 cells.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(OEI_FLOW)/grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(OEI_FLOW)/supply_connect.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Detailed routing stops after DETAILED_ROUTE_END_ITERATION passes (flow/flow.mk). Its first
# pass took 48 minutes and each later one about an hour on the first full pass.
# Antenna repair after detailed routing starts the router again on every violation left, so it
# is skipped while violations remain. Global routing repairs antennas with diodes before it.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_FINAL_REPORT_TCL = $(OEI_FLOW)/final_report_setup.tcl
