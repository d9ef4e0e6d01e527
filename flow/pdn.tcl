# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 that also run over the macros, sparse M7 straps that
# leave most of the top signal layer free, and wide M8 and M9 straps that the bumps feed.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 21.6 -offset 5.4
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

# MACRO GRID
# The macros bring their supply on horizontal M4 pins, which the core M5 straps cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
