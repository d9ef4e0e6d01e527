# SLOW-CORNER SLEW
# repair_design judges slew at one corner only, and it leaves a net alone when the driver's
# input is tied off, which hierarchical synthesis leaves behind at module edges. Drivers that
# break the limit at the slow corner are moved up to the next drive strength here, up to three
# times. A driver that has no larger size gets a BUFx8 at the centre of its loads.
proc slow_slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      dict set drivers [$inst getName] $inst
    }
  }
  return [dict values $drivers]
}

proc next_drive_strength {master_name} {
  if {![regexp {^(.*x)(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $master_name -> stem strength suffix flavor]} {
    return ""
  }
  foreach larger {2 3 4 5 6 8 10 11 12 13 16 24} {
    if {$larger <= $strength} {
      continue
    }
    foreach ending [list $suffix f ""] {
      set master [[ord::get_db] findMaster ${stem}${larger}${ending}_ASAP7_75t_$flavor]
      if {$master ne "NULL"} {
        return $master
      }
    }
  }
  return ""
}

set block [ord::get_db_block]
# An ECO keeps the extracted parasitics of the routed block, so it sets ::oei_keep_parasitics.
# After global routing, ::oei_parasitics names the global route's estimate.
proc slew_parasitics {} {
  if {[info exists ::oei_keep_parasitics]} {
    return
  }
  if {[info exists ::oei_parasitics] && $::oei_parasitics eq "global_routing"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

for {set round 1} {$round <= 3} {incr round} {
  slew_parasitics
  set drivers [slow_slew_drivers]
  set resized 0
  foreach inst $drivers {
    if {$inst eq "NULL" || [$inst isBlock] || [$inst isFixed]} {
      continue
    }
    set clock_output 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_output 1
      }
    }
    if {$clock_output} {
      continue
    }
    set master [next_drive_strength [[$inst getMaster] getName]]
    if {$master ne ""} {
      $inst swapMaster $master
      incr resized
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getBTerms] ne ""} {
        continue
      }
      set loads {}
      set sum_x 0
      set sum_y 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
          lassign [$load getAvgXY] found x y
          incr sum_x $x
          incr sum_y $y
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      set index 0
      while {[$block findInst slew_buffer_$index] ne "NULL" || [$block findNet slew_net_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] slew_buffer_$index]
      set branch [odb::dbNet_create $block slew_net_$index]
      foreach load $loads {
        $load disconnect
        $load connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
      $buffer setPlacementStatus PLACED
      incr resized
    }
  }
  puts "slew repair at the slow corner, round $round: [llength $drivers] drivers over the limit, $resized upsized or buffered"
  if {$resized == 0} {
    break
  }
}
global_connect
detailed_placement
slew_parasitics
puts "slew repair at the slow corner: [llength [slow_slew_drivers]] drivers left over the limit"
