# ECO ON THE ROUTED BLOCK
# The routed block of another variant is read with the parasitics of its final report, timing
# and slow-corner slew are repaired at both corners, and only the nets whose pins moved or
# changed are routed again. The result is this variant's 5_route, which the flow's finish
# stage then takes through the final report and the GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_in.odb 5_0_eco_in.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# PARASITICS
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_0_eco_in.spef
}
puts "eco: before, setup [sta::format_time [sta::worst_slack_cmd max] 1], hold [sta::format_time [sta::worst_slack_cmd min] 1]"

# PLACEMENT BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
# Slew at the slow corner with the routed wires, ahead of hold repair, so that hold is judged on
# the final drivers. repair_design is not run here: on the fourth pass it stopped the ECO with
# RSZ-0074 (no tree from the global routes for a net of the routed block).
set ::oei_keep_parasitics 1
source $::env(OEI_FLOW)/slew_repair.tcl
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source $::env(OEI_FLOW)/hold_shift.tcl
source $::env(OEI_FLOW)/scan_hold_cells.tcl
detailed_placement
check_placement -verbose

# CHANGED NETS
# Every net on a new, moved or resized cell loses its wires and is routed again.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
set unrouted 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco: [dict size $changed] nets touched, $unrouted of them unrouted"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
