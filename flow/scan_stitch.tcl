# SCAN CHAINS
# The scan flops are cut into balanced chains in the order of a serpentine through bands of the
# placed design, so every chain stays local. A flop whose output only feeds the data input of
# the next flop (a synchronizer, a delay line) is kept just before that flop, so the chain adds
# no load to a synchronizer's first stage and never ends on one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(OEI_SCAN_CHAINS)
set band [expr {int(10.0 * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan: $flop_count flops for $chain_count chains"
}

# FOLLOWERS
set next [dict create]
set has_leader [dict create]
foreach inst $flops {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set follower [$load getInst]
  if {$follower ne $inst && [[$load getMTerm] getName] eq "D" && [string match SDFH* [[$follower getMaster] getName]]} {
    dict set next [$inst getName] $follower
    dict set has_leader [$follower getName] 1
  }
}

# Groups start at flops without a leader. Rings of followers have none, so one member of each
# ring that is left over starts a group of its own.
set groups {}
set grouped [dict create]
proc follow {inst} {
  upvar next next grouped grouped
  set group {}
  while {$inst ne "" && ![dict exists $grouped [$inst getName]]} {
    dict set grouped [$inst getName] 1
    lappend group $inst
    set inst [expr {[dict exists $next [$inst getName]] ? [dict get $next [$inst getName]] : ""}]
  }
  return $group
}
foreach inst $flops {
  if {![dict exists $has_leader [$inst getName]]} {
    lappend groups [follow $inst]
  }
}
foreach inst $flops {
  if {![dict exists $grouped [$inst getName]]} {
    lappend groups [follow $inst]
  }
}

# SERPENTINE ORDER
set keyed {}
foreach group $groups {
  lassign [[lindex $group 0] getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 == 0 ? $x : -$x}]
  lappend keyed [list $row $along $group]
}
set ordered {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend ordered [lindex $entry 2]
}

# BALANCED CUT
# Every chain ends on a flop whose synchronous reset wins over its enable (Yosys $_SDFF_ and
# $_SDFFE_ cells), so each scan_out is known in functional mode once the core reset has acted.
# A chain takes the next groups of the serpentine that fit its length, and its last place goes
# to a free flop of that kind that no follower group holds.
# Yosys also names a flop $_SDFF_ where a data condition clears it, so the flop's data input
# must also come from a gate that the core reset, or a buffered copy of it, drives.
set reset_nets [dict create]
set pending [list [$block findNet core_rst]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $reset_nets [$net getName]]} {
    continue
  }
  dict set reset_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

proc reset_on_input {inst} {
  upvar reset_nets reset_nets
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    return 0
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $reset_nets [[$iterm getNet] getName]]} {
      return 1
    }
  }
  return 0
}

# Flops that take requests from the register port are left out too. The core can leave reset
# before the register port has been reset, and until then they take whatever the port sends.
# The Boys table's read pipe is one of them: chain 10 of the third pass ended on tb_read[1], and
# its scan output was unknown in the reset check with the register port reset last.
set request_takers {*u_reg_port* u_boys/memory_* u_boys/tb_*}

set terminals {}
foreach group $ordered {
  set inst [lindex $group 0]
  set name [$inst getName]
  set taker 0
  foreach pattern $request_takers {
    set taker [expr {$taker || [string match $pattern $name]}]
  }
  if {[llength $group] == 1 && !$taker && [regexp {\$_SDFFE?_} $name] && [reset_on_input $inst]} {
    lassign [$inst getLocation] x y
    lappend terminals [list $inst $x $y]
  }
}
if {[llength $terminals] < $chain_count} {
  error "scan: [llength $terminals] flops with a synchronous reset for $chain_count chain ends"
}

set taken [dict create]
set ends [dict create]
set chains {}
set carry {}
set next_group 0
for {set c 0} {$c < $chain_count} {incr c} {
  set length [expr {round(($c + 1) * double($flop_count) / $chain_count) - round($c * double($flop_count) / $chain_count)}]

  # The end is reserved first, near where the serpentine will leave this chain, so that the
  # last chain cannot be left without one.
  set guess [lindex $ordered [expr {min($next_group + $length - 1, [llength $ordered] - 1)}] 0]
  lassign [$guess getLocation] guess_x guess_y
  set best ""
  set best_distance -1
  foreach entry $terminals {
    lassign $entry inst x y
    if {[dict exists $taken [$inst getName]] || [dict exists $ends [$inst getName]]} {
      continue
    }
    set distance [expr {abs($x - $guess_x) + abs($y - $guess_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "scan: no flop with a synchronous reset left to end chain $c"
  }
  dict set ends [$best getName] 1

  set chain {}
  set skipped {}
  while {[llength $chain] < $length - 1} {
    if {[llength $carry] > 0} {
      set group [lindex $carry 0]
      set carry [lrange $carry 1 end]
    } elseif {$next_group < [llength $ordered]} {
      set group [lindex $ordered $next_group]
      incr next_group
    } else {
      break
    }
    if {[dict exists $ends [[lindex $group 0] getName]]} {
      continue
    }
    if {[llength $chain] + [llength $group] > $length - 1} {
      lappend skipped $group
      continue
    }
    foreach inst $group {
      dict set taken [$inst getName] 1
    }
    lappend chain {*}$group
  }
  set carry [concat $skipped $carry]
  dict set taken [$best getName] 1
  lappend chain $best
  lappend chains $chain
}
set chained 0
foreach chain $chains {
  incr chained [llength $chain]
}
if {$chained != $flop_count} {
  error "scan: $chained of $flop_count flops cut into chains"
}

# STITCH
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lengths {}
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [lindex $chains $c]
  set scan_in [$block findBTerm "scan_in\[$c\]"]
  set scan_out [$block findBTerm "scan_out\[$c\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: ports of chain $c are missing"
  }

  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$c\]"]
    $scan_in connect $port_net
  }

  # Each scan input gets its own buffer too. Left to the port buffering, scan_in[2] of release
  # 1.2 reached its first flop directly and failed sign-off's port buffer check.
  set source [odb::dbNet_create $block "scan_in_port_$c"]
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] "scan_in_buffer_$c"]
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm Y] connect $source
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  $port_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] + 3 * $dbu}]
  $port_buffer setPlacementStatus PLACED

  foreach inst $chain {
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm QN] connect $source
    }
  }

  # scan_out is tied low in RTL. Its tie cell goes once the port is moved to the chain's end.
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tied getBTerms]] == 0} {
      set sinks 0
      foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} {
          incr sinks
        }
      }
      if {$sinks == 0} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
          break
        }
        odb::dbNet_destroy $tied
      }
    }
  }
  # A chain's last flop can also feed logic, and the port buffering left scan_out[3] of the
  # third pass on such a net without a buffer, so each scan output gets its own buffer here.
  set port_net [odb::dbNet_create $block "scan_out_port_$c"]
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] "scan_out_buffer_$c"]
  [$port_buffer findITerm A] connect $source
  [$port_buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  $port_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] + 3 * $dbu}]
  $port_buffer setPlacementStatus PLACED

  puts $report "chain $c length [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  lappend lengths [llength $chain]
}
close $report
puts "scan: $flop_count flops in $chain_count chains, lengths [lsort -integer $lengths]"
