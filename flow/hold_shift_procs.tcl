# PROCEDURES OF flow/hold_shift.tcl
# Also sourced by flow/eco.tcl ahead of flow/eco_shift_repair.tcl, which uses them.

# Paths as plain names: a new search or an edit frees the path objects of the last search.
proc hold_shift_paths {args} {
  set paths {}
  foreach path_end [find_timing_paths {*}$args] {
    set pins {}
    foreach point [get_property $path_end points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    lappend paths [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $pins]
  }
  return $paths
}

proc hold_shift_pin_slack {pin kind corner} {
  set worst 1e30
  foreach path_end [find_timing_paths -through $pin -path_delay $kind -scenes $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

proc hold_shift_delay_cells {} {
  set cells {}
  foreach size {1 2 3 4} {
    set master [[ord::get_db] findMaster HB${size}xp67_ASAP7_75t_R]
    if {$master ne "NULL"} {
      lappend cells $master
    }
  }
  return $cells
}

# SETUP SIDE
proc hold_shift_unload {slow fast} {
  set block [ord::get_db_block]
  set smallest [lindex [hold_shift_delay_cells] 0]
  set changed 0
  foreach path [hold_shift_paths -path_delay max -scenes $slow -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    lassign $path endpoint slack pin_names
    foreach pin_name $pin_names {
      set pin [sta::find_pin $pin_name]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || ![string match HB* [[$inst getMaster] getName]]} {
        continue
      }
      set old [$inst getMaster]
      if {$old eq $smallest} {
        continue
      }
      set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
      $inst swapMaster $smallest
      if {[hold_shift_pin_slack $output min $fast] < 0} {
        $inst swapMaster $old
        continue
      }
      puts "hold shift: [$inst getName] from [$old getName] to [$smallest getName] for setup at $endpoint"
      incr changed
    }
  }
  return $changed
}

# LAUNCH SIDE
proc hold_shift_launch {slow fast} {
  set block [ord::get_db_block]
  set cells [hold_shift_delay_cells]
  set inserted 0
  foreach path [hold_shift_paths -path_delay min -scenes $fast -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    lassign $path endpoint hold pin_names
    set placed 0
    # The first point is the launching register's clock pin and the second its output.
    foreach pin_name [lrange $pin_names 2 end-1] {
      set pin [sta::find_pin $pin_name]
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[hold_shift_pin_slack $pin max $slow] < 30} {
        continue
      }
      set index 0
      while {[$block findInst hold_shift_$index] ne "NULL" || [$block findNet hold_shift_net_$index] ne "NULL"} {
        incr index
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell [lindex [get_lib_cells */[[lindex $cells 0] getName]] 0] -load_pins [list $pin] \
        -buffer_name hold_shift_$index -net_name hold_shift_net_$index \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      # insert_buffer may number the names that it is given, so the cell is found as the new
      # driver of the pin.
      set cell_output [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set cell [sta::sta_to_db_inst [get_cells -of_objects $cell_output]]
      # The smallest cell that mends hold, unless setup through the pin cannot take it.
      set kept ""
      foreach master $cells {
        $cell swapMaster $master
        if {[hold_shift_pin_slack $cell_output max $slow] < 20} {
          break
        }
        set kept $master
        if {[hold_shift_pin_slack $cell_output min $fast] >= 0} {
          break
        }
      }
      if {$kept eq ""} {
        # Undone by hand: remove_buffers with a name that does not match strips every buffer.
        set load [sta::sta_to_db_pin $pin]
        set original [[$cell findITerm A] getNet]
        set branch [[$cell findITerm Y] getNet]
        $load disconnect
        $load connect $original
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $branch
        continue
      }
      $cell swapMaster $kept
      puts "hold shift: [$cell getName] ([[$cell getMaster] getName]) at [get_full_name $pin] for $endpoint, hold [format %.1f $hold] ps before"
      incr inserted
      set placed 1
      break
    }
    if {!$placed} {
      puts "hold shift: no pin with setup slack to spare on the path to $endpoint"
    }
  }
  return $inserted
}
