# CLOCK LAYERS
# Every clock net that drives no register clock pin routes on M6 and M7: the distribution, the
# 16 tap nets and the first-stage nets (the global router gives the clock range to each clock net
# without a register clock pin among its loads). The platform's layer RC gives M6 and M7 11.9
# and 12.5 ohm/um, against 20.3 and 19.3 on M4 and M5. With no clock range the distribution
# routed on M4 and M5 (clk_level1: 231 um of guide on M4, 167 on M5, 41 on M6), and on release
# 1.2's routed block its level-1 and tap stages took 53 to 88 ps at SS, most of it in the wires,
# so the latest sink came at 378.7 ps against the 350 ps limit. These nets are a few hundred of
# about 160,000 and need about 1% of the M6 and M7 tracks; each of their loads takes a via stack
# from M1. Leaf nets, which drive the flip-flops and macros, keep M2 to M7 like the signals.
# Every session that routes globally sources this file, since the range is not kept in the
# database.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M6-$::env(MAX_ROUTING_LAYER)
