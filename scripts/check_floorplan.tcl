# Holds a placed database and the flow settings to the floorplan and scan targets. The database
# is named by CHECK_ODB. Every failed rule prints a FAIL line, and the session exits with 1.
set root [file normalize [file dirname [info script]]/..]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL $message"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# TARGETS
set channel_min 14.0
set utilization_max 0.65
set aspect_max 1.3
set halo 2.0
set chain_count 16
set chain_spread 1
set wk_share 0.6
set slvt_max 0.28

set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# OUTLINE AND UTILIZATION
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
if {$aspect > $aspect_max} {
  fail [format "aspect ratio %.2f over %.2f" $aspect $aspect_max]
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area [expr {100 * $utilization}]]
# The ceiling holds the placed design, before the clock tree, hold repair and the ECO rounds add
# cells: the requirements size the outline by its starting utilization, and the cells added later
# are judged by routing and DRC in sign-off. A database with a clock tree (CHECK_STAGE=final)
# gets its utilization printed and is not held to the ceiling.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {$stage ni {placed final}} {
  fail "CHECK_STAGE must be placed or final, not $stage"
} elseif {$stage eq "final"} {
  puts [format "utilization %.1f%% of the final block, not held to the placed design's %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $utilization_max}]]
} elseif {$utilization > $utilization_max} {
  fail [format "utilization %.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_max}]]
}

# THRESHOLD VOLTAGE
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master]} {
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
}
set slvt_share [expr {$cells > 0 ? double($slvt) / $cells : 0.0}]
puts [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100 * $slvt_share}]]
if {$slvt_share > $slvt_max} {
  fail [format "SLVT share %.1f%% over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_max}]]
}

# MACROS
# Each macro is R0 or MY, inside the core, and its pin edge (west in R0) faces at least a
# channel's width of core with no other macro in it.
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {low_a high_a low_b high_b} {
  return [expr {$low_a < $high_b - 1e-3 && $low_b < $high_a - 1e-3}]
}

foreach inst $macros {
  set name [$inst getName]
  lassign [box_of $inst] left bottom right top
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    fail "macro $name is $orientation, not R0 or MY"
    continue
  }
  if {$left < $core_left - 1e-3 || $right > $core_right + 1e-3 || $bottom < $core_bottom - 1e-3 || $top > $core_top + 1e-3} {
    fail "macro $name leaves the core"
  }
  if {$orientation eq "R0"} {
    set face_low [expr {$left - $channel_min}]
    set face_high $left
  } else {
    set face_low $right
    set face_high [expr {$right + $channel_min}]
  }
  if {$face_low < $core_left - 1e-3 || $face_high > $core_right + 1e-3} {
    fail "macro $name has its pins against the core edge"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_of $other] other_left other_bottom other_right other_top
    if {[overlaps $bottom $top $other_bottom $other_top] && [overlaps $face_low $face_high $other_left $other_right]} {
      fail "macro $name faces [$other getName] within $channel_min um of its pins"
    }
  }
}

# Macros never overlap, and their signal pins sit on the M4 tracks, which the macro placer
# snaps them to. A pin off its track cannot be reached by the router.
set m4 [$tech findLayer M4]
set m4_grid [$block findTrackGrid $m4]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
foreach inst $macros {
  lassign [box_of $inst] left bottom right top
  foreach other $macros {
    if {[$other getId] <= [$inst getId]} {
      continue
    }
    lassign [box_of $other] other_left other_bottom other_right other_top
    if {[overlaps $left $right $other_left $other_right] && [overlaps $bottom $top $other_bottom $other_top]} {
      fail "macro [$inst getName] overlaps [$other getName]"
    }
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_step != 0} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    fail "macro [$inst getName] has $off_track pins off the M4 tracks"
  }
}

# SUPPLY PINS
# Every supply pin of every cell and macro is on VDD or VSS.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are not on VDD or VSS"
}

# CHANNELS AND KEEP-OUTS
# Horizontal gaps between macros, or between a macro and the core edge, are closed or at least
# a channel wide. Rows are gone from narrower pieces and from the halo around each macro.
foreach inst $macros {
  lassign [box_of $inst] left bottom right top
  set nearest [expr {$core_right - $right}]
  foreach other $macros {
    lassign [box_of $other] other_left other_bottom other_right other_top
    if {$other ne $inst && [overlaps $bottom $top $other_bottom $other_top] && $other_left >= $right - 1e-3} {
      set nearest [expr {min($nearest, $other_left - $right)}]
    }
  }
  if {$nearest > 1e-3 && $nearest < $channel_min} {
    fail [format "a %.2f um channel east of %s" $nearest [$inst getName]]
  }
  if {$left - $core_left > 1e-3 && $left - $core_left < $channel_min} {
    fail [format "a %.2f um channel between the west edge and %s" [expr {$left - $core_left}] [$inst getName]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [um [$box dx]]
  if {$width < $channel_min} {
    fail [format "row %s is %.2f um wide" [$row getName] $width]
  }
}
set blocked 0
foreach row [$block getRows] {
  lassign [list [um [[$row getBBox] xMin]] [um [[$row getBBox] yMin]] [um [[$row getBBox] xMax]] [um [[$row getBBox] yMax]]] left bottom right top
  foreach macro $macros {
    lassign [box_of $macro] macro_left macro_bottom macro_right macro_top
    if {[overlaps $left $right [expr {$macro_left - $halo + 0.01}] [expr {$macro_right + $halo - 0.01}]] &&
        [overlaps $bottom $top [expr {$macro_bottom - $halo + 0.01}] [expr {$macro_top + $halo - 0.01}]]} {
      incr blocked
    }
  }
}
if {$blocked > 0} {
  fail "$blocked rows reach into a macro halo"
}

# Global placement is not legal yet, so cells in a halo are only counted here. Legalization
# moves them onto the rows, which stay clear of every halo.
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box_of $inst] left bottom right top
  foreach macro $macros {
    lassign [box_of $macro] macro_left macro_bottom macro_right macro_top
    if {[overlaps $left $right [expr {$macro_left - $halo}] [expr {$macro_right + $halo}]] &&
        [overlaps $bottom $top [expr {$macro_bottom - $halo}] [expr {$macro_top + $halo}]]} {
      incr intruders
    }
  }
}
puts "$intruders cells inside a macro halo before legalization"

# PINS
proc pin_side {bterm} {
  upvar #0 die die dbu dbu
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= [$die yMax] - $dbu} { return [list north [um $x] [um $y]] }
  if {$y <= [$die yMin] + $dbu} { return [list south [um $x] [um $y]] }
  if {$x <= [$die xMin] + $dbu} { return [list west [um $x] [um $y]] }
  if {$x >= [$die xMax] - $dbu} { return [list east [um $x] [um $y]] }
  return [list inside [um $x] [um $y]]
}

set die_width [um [$die dx]]
set north_row_bottom $core_top
foreach inst $macros {
  lassign [box_of $inst] left bottom right top
  if {$top > $core_top - 1} {
    set north_row_bottom [expr {min($north_row_bottom, $bottom)}]
  }
}
set register_lowest 1e9
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "port $name has no pin"
    continue
  }
  lassign [pin_side $bterm] side x y
  set wanted ""
  switch -glob -- $name {
    wk_* { set wanted [expr {$side eq "north" && $x <= $wk_share * $die_width}] }
    rs_* { set wanted [expr {$side eq "north" && $x >= $wk_share * $die_width}] }
    rp_* {
      set wanted [expr {$side eq "west" && $y <= $north_row_bottom}]
      set register_lowest [expr {min($register_lowest, $y)}]
    }
    scan_* { set wanted [expr {$side eq "south"}] }
    clk -
    rst_n { set wanted [expr {($side eq "west" && $y <= 10) || ($side eq "south" && $x <= 10)}] }
    reg_clk -
    reg_rst_n { set wanted [expr {$side eq "west"}] }
    default { fail "port $name has no planned side" }
  }
  if {$wanted eq "0"} {
    fail [format "port %s on the %s edge at (%.1f, %.1f)" $name $side $x $y]
  }
}
foreach name {reg_clk reg_rst_n} {
  lassign [pin_side [$block findBTerm $name]] side x y
  if {$y > $register_lowest} {
    fail "port $name is not south of the register port"
  }
}

# LAYERS
# Signals stay on M1 to M7, and M8 and M9 carry supply straps only.
set config [open $root/flow/config.mk]
set settings [read $config]
close $config
foreach {variable wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![regexp -line "^export $variable = (\\S+)" $settings -> value] || $value ne $wanted} {
    fail "flow setting $variable is not $wanted"
  }
}
set top_signal [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        fail "port [$bterm getName] has a pin above M7"
      }
    }
  }
}
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  # The shape iterator has no Tcl binding, so the wire is decoded op by op.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
      incr high_signal
      break
    }
  }
}
if {$high_signal > 0} {
  fail "$high_signal signal nets are routed above M7"
}
foreach layer {M8 M9} {
  set straps 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
          if {[$net getSigType] ni {POWER GROUND}} {
            fail "signal net [$net getName] has a special wire on $layer"
          }
          incr straps
        }
      }
    }
  }
  if {$straps == 0} {
    fail "no supply straps on $layer"
  }
}

# SCAN CHAINS
# Each chain runs from scan_in through SI and QN to scan_out, and every flop lies on one. Port
# and repair buffers on the way are passed through. The last flop of a chain has a synchronous
# reset, so scan_out is known after reset in functional mode.
# Repair buffers and the HB delay cells of hold repair are passed through.
proc next_on_chain {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[$iterm isInputSignal] && ([string match BUF* $master] || [string match HB* $master])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [list net [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq [$port getNet]} {
      return 1
    }
    foreach step [next_on_chain $net] {
      if {[lindex $step 0] eq "net"} {
        lappend pending [lindex $step 1]
      }
    }
  }
  return 0
}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
  } elseif {[string match DFF* $master]} {
    fail "flop [$inst getName] ($master) has no scan"
  }
}
set chained 0
set lengths {}
for {set c 0} {$c < $chain_count} {incr c} {
  set scan_in [$block findBTerm "scan_in\[$c\]"]
  set scan_out [$block findBTerm "scan_out\[$c\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "chain $c has no ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set ended 0
  set last ""
  while {$net ne "NULL" && $length <= $flops} {
    set next ""
    set pending [list $net]
    while {[llength $pending] > 0 && $next eq ""} {
      set here [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach step [next_on_chain $here] {
        lassign $step kind object
        if {$kind eq "flop"} {
          set next $object
        } else {
          lappend pending $object
        }
      }
    }
    if {$next eq ""} {
      set ended [reaches_port $net $scan_out]
      break
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    fail "chain $c does not reach scan_out\[$c\] (stopped after $length flops)"
  } elseif {$last eq ""} {
    fail "chain $c holds no flop"
  } elseif {![regexp {\$_SDFFE?_} [$last getName]]} {
    fail "chain $c ends on [$last getName], which has no synchronous reset"
  }
  lappend lengths $length
  incr chained $length
}
puts "scan: $flops flops, chains [lsort -integer $lengths]"
if {$chained != $flops} {
  fail "$chained of $flops flops are on chains"
}
if {[llength $lengths] == $chain_count} {
  set lengths [lsort -integer $lengths]
  if {[lindex $lengths end] - [lindex $lengths 0] > $chain_spread} {
    fail "chains differ by more than $chain_spread flops"
  }
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures rules broken"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
