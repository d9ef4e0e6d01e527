# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, M7 straps that leave most of the top signal layer
# free, and wide M8 and M9 straps that the bumps feed.
# On the third pass sign-off read 4.28% of static drop at peak power against 2.4%, inside the
# scratch register files, whose M4 supply pins met only one or two M5 straps each, and the own
# map read 3.29% at the same place. With the grid below on that pass's routed block (M5 every
# 2.7 um in place of 5.4, M7 every 10.8 um in place of 21.6, and the macro grids below), the
# own map read 1.28% on VDD and 1.30% on VSS (runs/ir_grid_trial.rst).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 10.8 -offset 5.4
# M8 and M9 carry the bump current across the die. Each strap is 1.92 um wide, under the deck's
# 2 um limit, with 1.28 um to its neighbour of the other net, so each net repeats every 6.4 um
# and at least two straps of each lie wholly under every 16 um pad, whichever column it stands
# in. The first pass had 1.6 um straps every 10 um, and only one VSS strap under each VSS pad.
add_pdn_stripe -grid core -layer M8 -width 1.92 -spacing 1.28 -pitch 6.4 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.92 -spacing 1.28 -pitch 6.4 -offset 1.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between these straps break the cut spacing rules of the PDK.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The macros bring their supply on horizontal M4 pins, 0.096 um high, across their full width.
# The scratch register files, 8.36 um wide, draw the most current for their size (5.15 mW each
# at the workload), so each gets its own M5 straps every 1.08 um, M6 every 2.7 um and M7 every
# 4.32 um, joined to the core's M8. The memories get M5 straps every 2.16 um and join the core's
# M6. Without a grid of their own, the M4 to M5 vias of the west pair memory were left out where
# its pins met the core straps at its edge (PDN-0110).
define_pdn_grid -name scratch -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -orient {R0 MY MX R180} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid scratch -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid scratch -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid scratch -layer M7 -width 0.544 -spacing 1.0 -pitch 4.32 -offset 0.5
add_pdn_connect -grid scratch -layers {M4 M5}
add_pdn_connect -grid scratch -layers {M5 M6}
add_pdn_connect -grid scratch -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid scratch -layers {M7 M8}

define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
