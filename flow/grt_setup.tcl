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
# No clock layer range is set. The router gives set_routing_layers -clock to every clock net that
# drives no register, which here means the 16 tap nets and about 200 first-stage nets as well as
# the distribution. Routed with -clock M6-M7 (make signoff of 6e7f998), the distribution lay on M6
# and M7 as asked, but the latest sink came at 435.5 ps at SS against 378.7 ps on M2 to M7, the
# median at 353.5 against 315.0 ps, and skew rose to 135.6 ps (runs/release_1_2_6e7f998.rst).
# The distribution nets carry the clock_trunk spacing rule instead, and every clock net routes on
# M2 to M7.
