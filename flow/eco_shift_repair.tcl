# SHIFT-MODE HOLD DELAY
# Sourced by flow/eco.tcl after hold repair, with shift_needs and shift_ports read from the
# lists of flow/eco_shift.tcl. shift_needs gives each endpoint pin the hold that it lacks in shift
# mode (ps): at the slow scene for SS, at the fast scene for TT and FF. Each such pin gets delay
# cells right at it, driving it alone, up to three in series, each the smallest that suffices,
# until their own delay, read on the flow SDC's earliest path through them at each scene, covers
# what the pin lacks there. The gain is read across the cells, from the first one's input to the
# pin: the net ahead of them has lost its extracted wire to the pin, and the slack at the pin
# would count that loss against the cells. No cell goes where the flow SDC's setup slack through
# it would fall below 20 ps at the slow scene. A pin that cannot be mended, and every listed port,
# is printed and left to the next reading. A pin that the delay cells drive too slowly gets a buffer
# between them and it (eco_shift_drive).
proc eco_shift_gain {first_input pin_name scene} {
  foreach path_end [find_timing_paths -through $first_input -to $pin_name -path_delay min -scenes $scene -group_path_count 1] {
    set start ""
    set arrival ""
    foreach point [get_property $path_end points] {
      if {[get_full_name [get_property $point pin]] eq $first_input} {
        set start [get_property $point arrival]
      }
      set arrival [get_property $point arrival]
    }
    if {$start ne ""} {
      return [expr {$arrival - $start}]
    }
  }
  return ""
}

# The place of the pin itself: a macro's pins lie along its edge, far from its origin. Placed at
# the origin of fakeram_256x128, the delay cells of the first ECO block of make signoff of 3498c4c
# drove their macro inputs over up to 24.7 fF of wire and read up to 573 ps of slew at SS.
proc eco_shift_pin_place {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  }
  return [list $x $y]
}

proc eco_shift_mend {pin_name needs} {
  set block [ord::get_db_block]
  set cells [hold_shift_delay_cells]
  set added 0
  set first_input ""
  for {set stage 1} {$stage <= 3} {incr stage} {
    set pin [sta::find_pin $pin_name]
    set index 0
    while {[$block findInst eco_shift_$index] ne "NULL" || [$block findNet eco_shift_net_$index] ne "NULL"} {
      incr index
    }
    lassign [eco_shift_pin_place $pin] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell [lindex [get_lib_cells */[[lindex $cells 0] getName]] 0] -load_pins [list $pin] \
      -buffer_name eco_shift_$index -net_name eco_shift_net_$index \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    # insert_buffer may number the names that it is given, so the cell is found as the new
    # driver of the pin.
    set cell_output [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [sta::sta_to_db_inst [get_cells -of_objects $cell_output]]
    if {$first_input eq ""} {
      set first_input [get_full_name [get_pins -of_objects [get_cells -of_objects $cell_output] -filter "direction == input"]]
    }
    set kept ""
    set mended 0
    foreach master $cells {
      $cell swapMaster $master
      if {[hold_shift_pin_slack $cell_output max slow] < 20} {
        break
      }
      set kept $master
      set mended 1
      dict for {scene need} $needs {
        set gain [eco_shift_gain $first_input $pin_name $scene]
        if {$gain eq "" || $gain < $need} {
          set mended 0
        }
      }
      if {$mended} {
        break
      }
    }
    if {$kept eq ""} {
      set load [sta::sta_to_db_pin $pin]
      set original [[$cell findITerm A] getNet]
      set branch [[$cell findITerm Y] getNet]
      $load disconnect
      $load connect $original
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $branch
      puts "eco shift: no setup slack at $pin_name for another delay cell"
      break
    }
    $cell swapMaster $kept
    incr added
    set gained {}
    dict for {scene need} $needs {
      set gain [eco_shift_gain $first_input $pin_name $scene]
      lappend gained [expr {$gain eq "" ? "$scene no path" : [format "%s +%.1f of %.1f ps" $scene $gain $need]}]
    }
    puts "eco shift: [$cell getName] ([$kept getName]) at $pin_name, [join $gained {, }]"
    if {$mended} {
      break
    }
  }
  if {$added > 0} {
    incr added [eco_shift_drive $pin_name]
  }
  if {!$mended} {
    puts "eco shift: $pin_name not mended after $added cells"
  }
  return $added
}

# A delay cell drives weakly. Where the pin's slew, as read in this session, exceeds 250 ps, a
# BUFx4f goes between the delay cells and the pin.
proc eco_shift_drive {pin_name} {
  set slew [get_property [get_pins $pin_name] slew_max]
  if {$slew <= 250.0} {
    return 0
  }
  set block [ord::get_db_block]
  set pin [sta::find_pin $pin_name]
  set index 0
  while {[$block findInst eco_shift_$index] ne "NULL" || [$block findNet eco_shift_net_$index] ne "NULL"} {
    incr index
  }
  lassign [eco_shift_pin_place $pin] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_R] 0] -load_pins [list $pin] \
    -buffer_name eco_shift_$index -net_name eco_shift_net_$index \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts [format "eco shift: BUFx4f at %s, whose slew was %.1f ps behind the delay cells, now %.1f ps" $pin_name $slew \
    [get_property [get_pins $pin_name] slew_max]]
  return 1
}

set shift_cells 0
dict for {pin_name needs} $shift_needs {
  incr shift_cells [eco_shift_mend $pin_name $needs]
}
foreach port $shift_ports {
  puts "eco shift: port $port misses hold in shift mode, not mended here"
}
puts "eco shift: $shift_cells delay cells for [dict size $shift_needs] pins short of hold in shift mode"
