# SLOW-CORNER SLEW
# repair_design judges slew at one corner only, and it leaves a net alone when the driver's
# input is tied off, which hierarchical synthesis leaves behind at module edges. Drivers that
# break the limit at the slow corner are moved up to the next drive strength here, up to three
# times. A driver that has no larger size gets one buffer for each group of its loads.
proc slow_slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes slow
  # Capacitance at every corner that is loaded: the fifth pass's ECO block had one driver over
  # its capacitance at FF only (23.32 fF against 23.04, runs/signoff_fifth.rst).
  report_check_types -max_capacitance -violators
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

# LOAD GROUPS
# One buffer at the centre of all loads left the Boys unit's select lines of 23 to 33 loads, spread
# over 50 um, at up to 420 ps after routing on the third pass. The loads are split in halves across
# the longer side of their box until a group has at most 8 loads within 30 um (half perimeter),
# and each group gets a BUFx4f at its centre.
proc slew_load_groups {loads} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend points [list $x $y $load]
  }
  set xs [lsort -integer [lmap p $points {lindex $p 0}]]
  set ys [lsort -integer [lmap p $points {lindex $p 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] <= 8 && $width + $height <= 30 * $dbu || [llength $points] < 2} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set first [lmap p [lrange $points 0 [expr {$half - 1}]] {lindex $p 2}]
  set second [lmap p [lrange $points $half end] {lindex $p 2}]
  return [concat [slew_load_groups $first] [slew_load_groups $second]]
}

proc slew_buffer_group {net loads} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set index 0
  while {[$block findInst slew_buffer_$index] ne "NULL" || [$block findNet slew_net_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] slew_buffer_$index]
  set branch [odb::dbNet_create $block slew_net_$index]
  foreach load $loads {
    $load disconnect
    $load connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
}

# WIDE NETS
# A net of more than 12 loads spread over more than 30 um (half perimeter) is slow because of its
# wire, not its driver. On the fifth pass the Boys engine's select line _08843_ (18 loads, 51 by
# 36 um) read 234.6 ps at SS with placement parasitics, 325.4 ps routed with AND3x2, and 339.5 ps
# after the ECO had moved its driver up to AND3x4 and rerouted it. The 17 other nets of the unit
# over 320 ps after routing met the limit after that ECO, the ones whose drivers had no larger
# size through load groups, but _07577_, upsized from AND2x2 to AND2x4, rose to 330.2 ps again
# when a second ECO round rerouted it. The routed slew of such nets in the Boys unit was up to
# 2.28 times the placement estimate (runs/slew_groups.rst). A larger driver does not shorten the wire,
# so such a net, once over the target, is split into load groups instead of being resized. In
# the ECO this leaves every rerouted branch short.
proc slew_net_loads {net} {
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  return $loads
}

proc slew_wide_net {net} {
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getBTerms] ne ""} {
    return 0
  }
  set loads [slew_net_loads $net]
  if {[llength $loads] <= 12} {
    return 0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] > 30 * $dbu}]
}

# LONG NETS
# The half-perimeter of all the pins of a signal net, in um, 0 for a net on a port.
proc slew_net_span {net} {
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getBTerms] ne ""} {
    return 0
  }
  set box [$net getTermBBox]
  return [expr {double([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc slew_split_net {net} {
  set groups [slew_load_groups [slew_net_loads $net]]
  foreach group $groups {
    slew_buffer_group $net $group
  }
  return [llength $groups]
}

# DRIVER BOOST
# An ECO judges slew on the routed block's extracted wires, but a net that it creates has no
# parasitics until the next extraction. Load groups hung on a trunk there are therefore judged
# without its wire: on release 1.2's routed block the first ECO round regrouped the slew buffers
# behind Boys decodes, and after its reroute the new trunks read up to 839 ps at SS (a trunk of
# five buffers from one AND3x4 carried 71.8 fF, against 37.6 fF before). In an ECO, a driver
# that has no larger size, or that drives a wide net, gets a BUFx16f beside it instead, which
# drives the net as it is routed.
proc slew_boost_driver {inst} {
  set block [ord::get_db_block]
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getBTerms] ne ""} {
      continue
    }
    set index 0
    while {[$block findInst slew_boost_$index] ne "NULL" || [$block findNet slew_boost_net_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] slew_boost_$index]
    set stub [odb::dbNet_create $block slew_boost_net_$index]
    $iterm disconnect
    $iterm connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm Y] connect $net
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}

proc slew_boost_allowed {inst} {
  return [expr {[info exists ::oei_keep_parasitics] && ![regexp {^BUFx(16|24)f?_} [[$inst getMaster] getName]]}]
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
    set wide 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [slew_wide_net [$iterm getNet]]} {
        set wide 1
      }
    }
    if {$wide && [slew_boost_allowed $inst]} {
      incr resized [slew_boost_driver $inst]
      continue
    }
    # In an ECO a driver whose net spans more than 60 um gets the BUFx16f too, whatever its load
    # count: such a net's slew is mostly wire, which a size up of the driver barely moves. On the
    # routed block of make signoff of 3498c4c the trunk from the Boys decode AND3x2
    # u_boys/u_engine/_12343_ to nine load-group buffers spanned 66 by 48 um and read 321 ps at
    # SS in sign-off.
    set long 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [slew_net_span [$iterm getNet]] > 60.0} {
        set long 1
      }
    }
    if {$long && [slew_boost_allowed $inst]} {
      incr resized [slew_boost_driver $inst]
      continue
    }
    if {$wide} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [slew_wide_net [$iterm getNet]]} {
          incr resized [slew_split_net [$iterm getNet]]
        }
      }
      continue
    }
    set master [next_drive_strength [[$inst getMaster] getName]]
    if {$master ne ""} {
      $inst swapMaster $master
      incr resized
      continue
    }
    if {[slew_boost_allowed $inst]} {
      incr resized [slew_boost_driver $inst]
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getBTerms] ne ""} {
        continue
      }
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      foreach group [slew_load_groups $loads] {
        slew_buffer_group $net $group
        incr resized
      }
    }
  }
  puts "slew repair at the slow corner, round $round: [llength $drivers] drivers over the limit, $resized upsized or buffered"
  if {$resized == 0} {
    break
  }
}
global_connect
if {[llength [info procs eco_legalize]]} {
  eco_legalize
} else {
  detailed_placement
}
slew_parasitics
puts "slew repair at the slow corner: [llength [slow_slew_drivers]] drivers left over the limit"
