# ECO: DETAILED ROUTE
# Starts from the ECO's globally routed block (5_3_eco_grt.odb) in a new session, which reads
# no parasitics and builds no timing graph. Should an earlier session have stopped on a pin
# without access (DRT-1231), every cell in 5_eco_blocked.txt loses the wires of all its signal
# nets; a cell that the ECO put or moved also goes two sites along its row and is legalized with
# every other cell locked, so that no other cell moves. Then flow/eco_finish.tcl routes.
source $::env(SCRIPTS_DIR)/load.tcl

# The router needs neither Liberty nor constraints, so the block alone is read. The two
# corners' Liberty took 1.3 GB of the session, whose detailed route peaked at 40.6 GB on release
# 1.0's first round, and the constraints go on to 5_route.sdc unchanged.
read_db $::env(RESULTS_DIR)/5_3_eco_grt.odb
set block [ord::get_db_block]

proc eco_read_names {path} {
  set names {}
  if {[file exists $path]} {
    set stream [open $path]
    foreach line [split [read $stream] "\n"] {
      if {[string trim $line] ne ""} {
        lappend names [string trim $line]
      }
    }
    close $stream
  }
  return $names
}
set blocked_names [lsort -unique [eco_read_names $::env(RESULTS_DIR)/5_eco_blocked.txt]]
set moved_names [eco_read_names $::env(RESULTS_DIR)/5_eco_moved.txt]
if {[llength $blocked_names] == 0} {
  puts "eco_route: no cell without pin access named, the global route is taken as saved"
  source $::env(OEI_FLOW)/eco_finish.tcl
  exit
}

global_route -start_incremental
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set shift {}
foreach name $blocked_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_route: no cell $name"
  }
  if {[lsearch -exact $moved_names $name] >= 0} {
    lappend shift $inst
  }
}
set nets [dict create]
if {[llength $shift] > 0} {
  set places [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $shift $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $shift {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 2 * $site_width}] $y
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if {[dict get $places [$inst getName]] ne [$inst getLocation]} {
      puts "eco_route: [$inst getName] moved from [dict get $places [$inst getName]] to [$inst getLocation]"
    }
  }
}
foreach name $blocked_names {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set unrouted 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco_route: [llength $blocked_names] cells without pin access, [llength $shift] of them moved, $unrouted nets unrouted"
global_route -end_incremental
source $::env(OEI_FLOW)/eco_finish.tcl
