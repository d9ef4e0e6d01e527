# ECO ON THE ROUTED BLOCK
# The routed block of another variant is read with the parasitics of its final report, timing
# and slow-corner slew are repaired at both corners, and only the nets whose pins moved or
# changed lose their wires. The block is saved globally routed (5_3_eco_grt), and
# flow/eco_route.tcl routes it in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_in.odb 5_0_eco_in.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# SLEW LIMIT
# The round reads the routed wires as sign-off does, so it repairs slew at 310 ps, 10 ps inside
# sign-off's 320 ps, where the flow's repairs before routing aim at 260 ps. Every net that the
# round touches is routed again, and the incremental router puts long nets on lower layers than
# the base route did: on release 1.2's routed block, a round at 290 ps took u_boys/u_engine/_04406_
# (AND3x2, eight slew buffers, below 320 ps) from 168.6 um of wire with 4.1 um on M2 and M3 to
# 262.6 um with 120.7 um there, and its far load to 521.3 ps at SS. The round therefore leaves
# alone the nets that already meet the limit. On that block 12 drivers broke 320 ps at SS, 72
# broke 290 ps and 188 broke 260 ps.
set_max_transition 310 [current_design]

# PARASITICS
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_0_eco_in.spef
}
set setup_before [sta::format_time [sta::worst_slack_cmd max] 1]
set hold_before [sta::format_time [sta::worst_slack_cmd min] 1]
puts "eco: before, setup $setup_before, hold $hold_before"

# CLOCK PIN SLEW
# Sign-off holds every clock pin to 60 ps at TT. On release 1.2's routed block a leaf net of four
# flops within 14 um carried 19.6 fF, the wire of a long detour, and its far flop read 83.3 ps at
# SS and 76.9 ps at TT. Such a slew is mostly wire and hardly falls from SS to TT, so a leaf net
# with a flop over 65 ps at SS is routed again, with its driver one size up.
proc eco_slow_clock_nets {limit} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $limit || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}
set slow_clock_nets [eco_slow_clock_nets 65]
puts "eco: before, [llength $slow_clock_nets] clock leaf nets with a flop over 65 ps at SS"

# SHIFT-MODE HOLD
# flow/eco_shift.tcl has read the block in shift mode, one corner a session, and listed each
# endpoint below the round's hold margin. A missing list or an unparsed line stops the round. An
# endpoint below ECO_SKIP_HOLD calls for a round, as in functional timing.
set shift_needs [dict create]
set shift_ports {}
set shift_short [dict create]
foreach corner {SS TT FF} {
  set path $::env(RESULTS_DIR)/5_eco_shift_$corner.txt
  if {![file exists $path]} {
    error "eco: no shift-mode hold list $path (flow/eco_shift.tcl)"
  }
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+) (-?[0-9.]+) (pin|port)$} $line -> endpoint slack kind]} {
      error "eco: unparsed line in $path: $line"
    }
    if {$slack < $::env(ECO_SKIP_HOLD)} {
      dict set shift_short $endpoint 1
    }
    if {$kind eq "port"} {
      lappend shift_ports $endpoint
      continue
    }
    # SS is judged against the slow scene's delays; TT and FF against the fast scene's, the smaller.
    set need [expr {$::env(HOLD_SLACK_MARGIN) - $slack}]
    set side [expr {$corner eq "SS" ? "slow" : "fast"}]
    if {![dict exists $shift_needs $endpoint $side] || [dict get $shift_needs $endpoint $side] < $need} {
      dict set shift_needs $endpoint $side $need
    }
  }
  close $stream
}
set shift_ports [lsort -unique $shift_ports]
puts "eco: before, [dict size $shift_needs] pins and [llength $shift_ports] ports below $::env(HOLD_SLACK_MARGIN) ps of hold in shift mode,\
  [dict size $shift_short] below $::env(ECO_SKIP_HOLD) ps"

# A ROUND THAT IS NOT NEEDED
# Each round ends in a whole detailed route, since the router rips up every net in its first
# pass. A routed block that already meets setup at ECO_SKIP_SETUP ps, hold at ECO_SKIP_HOLD ps
# and every slew and capacitance limit gets no round: the session writes the figures to
# 5_eco_none.txt and writes no block. Read this way, hold lay up to 4.5 ps above sign-off's
# reading of the same block (+3.7 ps against -0.8 ps at FF on the sixth pass's first ECO block,
# runs/signoff_sixth.rst), and setup below it (+1.5 ps against +9.4 ps).
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [regexp -all -line {\(VIOLATED\)} [sta::redirect_string_end]]
puts "eco: before, $violators slew and capacitance violators"
if {$setup_before >= $::env(ECO_SKIP_SETUP) && $hold_before >= $::env(ECO_SKIP_HOLD) && $violators == 0
    && [llength $slow_clock_nets] == 0 && [dict size $shift_short] == 0} {
  set stream [open $::env(RESULTS_DIR)/5_eco_none.txt w]
  puts $stream "setup $setup_before ps, hold $hold_before ps, $violators slew and capacitance violators, no shift-mode hold miss"
  close $stream
  puts "eco: the routed block meets setup at $::env(ECO_SKIP_SETUP) ps and hold at $::env(ECO_SKIP_HOLD) ps; no round"
  exit
}

# PLACEMENT BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# LOCKED LEGALIZATION
# Only new and resized cells move: every other placed cell is locked around the legalizer. On the
# fourth pass an unlocked legalization moved 1,023 cells for 16 hold buffers, some dozens of
# delay cells and 345 slew repairs, and the router then stopped with DRT-1231 on the scan enable
# pin of a flop that had moved in the Boys unit. A cell that the repairs moved without resizing
# it is not locked either: on the sixth pass flow/scan_hold_cells.tcl had moved two hold cells of
# the routed block next to their scan inputs, off the sites, and locked there they failed the
# placement check (DPL-0006, DPL-0033). flow/slew_repair.tcl legalizes through this procedure
# too: on release 1.2's routed block its own unlocked legalization moved cells by 471.5 um in
# all, and the round then rerouted 5,119 nets.
proc eco_legalize {} {
  global before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# REPAIR
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
# A margin of 10 ps for the change in parasitics that rerouting brings: on the fourth pass the
# repair reached only +0.4 ps, read with the parasitics of the block before the ECO. A block
# that already meets setup gets no setup repair: on release 1.2's routed block (+9.3 ps) the
# setup repair stopped with RSZ-0074, because the global route of a Boys buffer net reached 1 of
# its 34 pins.
if {$setup_before < 0} {
  repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
} else {
  puts "eco: setup met at $setup_before ps, no setup repair"
}
# Slew at the slow corner with the routed wires, ahead of hold repair, so that hold is judged on
# the final drivers. repair_design is not run here: on the fourth pass it stopped the ECO with
# RSZ-0074 (no tree from the global routes for a net of the routed block).
set ::oei_keep_parasitics 1
source $::env(OEI_FLOW)/slew_repair.tcl
foreach net $slow_clock_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [next_drive_strength [[[$iterm getInst] getMaster] getName]]
      if {$master ne ""} {
        [$iterm getInst] swapMaster $master
      }
    }
  }
}
# Shift-mode hold first, read on the block as routed, so that hold repair in the flow SDC then
# times its delay cells.
source $::env(OEI_FLOW)/hold_shift_procs.tcl
source $::env(OEI_FLOW)/eco_shift_repair.tcl
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source $::env(OEI_FLOW)/hold_shift.tcl
source $::env(OEI_FLOW)/scan_hold_cells.tcl

# LEGALIZATION
eco_legalize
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

# NEIGHBOURS
# A cell that the ECO put or moved beside an unchanged one can take the access to that cell's
# pins. On the fourth pass the ECO's detailed route stopped with DRT-1231 on the scan enable pin
# of a flop in the Boys unit. The signal nets of every cell within 0.5 um of a changed cell in
# its own row are routed again too (1 um and the rows next to it took 12,780 more nets on the
# fourth pass). Clock nets keep their wires.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.5 * $dbu)}]
set bucket_size [expr {5 * $dbu}]
set buckets [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend buckets "[expr {[$box xMin] / $bucket_size}],[expr {[$box yMin] / $bucket_size}]" $inst
}
proc eco_neighbours {inst buckets bucket_size reach} {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y0 [expr {[$box yMin] + 1}]
  set y1 [expr {[$box yMax] - 1}]
  set found {}
  for {set i [expr {$x0 / $bucket_size - 1}]} {$i <= $x1 / $bucket_size} {incr i} {
    for {set j [expr {$y0 / $bucket_size - 1}]} {$j <= $y1 / $bucket_size} {incr j} {
      if {![dict exists $buckets "$i,$j"]} {
        continue
      }
      foreach other [dict get $buckets "$i,$j"] {
        set b [$other getBBox]
        if {[$b xMax] >= $x0 && [$b xMin] <= $x1 && [$b yMax] >= $y0 && [$b yMin] <= $y1} {
          lappend found $other
        }
      }
    }
  }
  return $found
}
# A long net keeps its wires when only a neighbour of one of its pins changed: rerouted, such a net
# can come out on lower layers and slower than before (runs/release_1_2_eco.rst). Should its pin
# then lack access, the route session names the cell and the next session reroutes it.
set kept_long [dict create]
proc eco_unroute_around {inst buckets bucket_size reach changed_name} {
  upvar $changed_name changed
  global kept_long
  foreach other [eco_neighbours $inst $buckets $bucket_size $reach] {
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        if {[slew_net_span $net] > 60.0} {
          dict set kept_long [$net getName] 1
          continue
        }
        dict set changed [$net getName] $net
      }
    }
  }
}
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend moved_cells $inst
  }
}
set touched [dict size $changed]
foreach inst $moved_cells {
  eco_unroute_around $inst $buckets $bucket_size $reach changed
}
set stream [open $::env(RESULTS_DIR)/5_eco_moved.txt w]
foreach inst $moved_cells {
  puts $stream [$inst getName]
}
close $stream
puts "eco: [llength $moved_cells] cells new, moved or resized; [expr {[dict size $changed] - $touched}] nets of their neighbours added"
set kept_count 0
foreach name [dict keys $kept_long] {
  if {![dict exists $changed $name]} {
    incr kept_count
  }
}
puts "eco: $kept_count nets longer than 60 um beside a changed cell keep their wires"

foreach net $slow_clock_nets {
  dict set changed [$net getName] $net
}

# WIRES CUT ON THEIR OWN PINS
# On release 1.0 the second round's route stopped with DRT-1231 on the scan input of a Boys flop
# that the ECO had not touched. Its net had carried such a cut since the base route, and the
# round's violations opened the work box beside it in the router's third pass. Every net with
# such a cut is routed again (6 to 10 nets a round on release 1.0).
source $::env(OEI_FLOW)/split_pin_ends.tcl
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [split_pin_ends $net] > 0} {
    dict set changed [$net getName] $net
    incr split
  }
}
puts "eco: $split nets with a wire cut on one of their own pins"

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

# SAVE
# The block as globally routed is saved, and flow/eco_route.tcl routes it in a new session. In
# this session the timer with the parasitics of both corners sits beside the router: on release
# 1.0 its detailed route climbed from 24,766 MB at 10% of pass 0 to 46,640 MB at 30% and the
# kernel ended it on a machine of 48 GB. A second detailed_route in a session that failed also
# restarted from 58,538 violations on the fourth pass.
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_3_eco_grt.sdc
