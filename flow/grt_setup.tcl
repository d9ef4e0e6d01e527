# GLOBAL ROUTE LAYER ADJUSTMENT
# The first full pass routed with the platform's 0.25 on every layer. Global routing used 43% of
# M2 and 45% of M3 but at most 24% of M4 to M7, and detailed routing then left 65,941 violations
# after its first pass, 22,206 of them end-of-line keep-out on M2 (runs/route_first.rst). Less
# room on M2 and M3 sends the global router's wires up to the layers that have it.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15

source $::env(OEI_FLOW)/slew_repair.tcl

# CLOCK LAYERS
source $::env(OEI_FLOW)/clock_layers.tcl
