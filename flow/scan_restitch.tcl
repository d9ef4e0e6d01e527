# SCAN ORDER AFTER THE TREE
# Chains stitched by location step between clock branches whose arrivals differ by up to 115 ps,
# and the first trial of hold repair after the tree met 12,986 hold misses, most on scan inputs.
# Each chain keeps its flops and its last flop, and is put in order again by clock leaf, so that
# most steps stay inside one leaf. A follower group (a flop that only feeds the next flop's data
# input) stays together and in its order.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The port buffers that the flow put on scan_in and scan_out are passed through, and so are
# hold cells when the chains are ordered again on a repaired database.
proc is_scan_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list [$iterm getInst] $net]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_scan_buffer [$iterm getInst]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL" && [set found [scan_load $output]] ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc reaches_port {net port} {
  if {[lsearch -exact [$net getBTerms] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_scan_buffer [$iterm getInst]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL" && [reaches_port $output $port]} {
        return 1
      }
    }
  }
  return 0
}

proc step_cost {from to penalty} {
  lassign $from - - exit_x exit_y leaf
  lassign $to entry_x entry_y - - next_leaf
  return [expr {abs($exit_x - $entry_x) + abs($exit_y - $entry_y) + ($leaf eq $next_leaf ? 0 : $penalty)}]
}

proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}


set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set left {}
set lengths {}
set steps_before 0
set steps_after 0
set long_step [expr {30 * $dbu}]
set long_steps_before 0
set long_steps_after 0
set longest_before 0
set longest_after 0
set groups_moved 0
for {set c 0} {[$block findBTerm "scan_in\[$c\]"] ne "NULL"} {incr c} {
  set scan_in [$block findBTerm "scan_in\[$c\]"]
  set scan_out [$block findBTerm "scan_out\[$c\]"]

  # CHAIN AS STITCHED
  set chain {}
  set net [$scan_in getNet]
  set head ""
  while {[set found [scan_load $net]] ne ""} {
    lassign $found inst si_net
    if {$head eq ""} {
      set head $si_net
    }
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $chain] > 100000} {
      error "scan: chain $c does not end"
    }
  }
  if {[llength $chain] == 0 || ![reaches_port $net $scan_out]} {
    error "scan: chain $c does not reach scan_out\[$c\]"
  }

  # GROUPS
  set last [lindex $chain end]
  set groups {}
  set group {}
  set previous ""
  foreach inst [lrange $chain 0 end-1] {
    set follows [expr {$previous ne "" && [[$inst findITerm D] getNet] eq [[$previous findITerm QN] getNet]}]
    if {!$follows && [llength $group] > 0} {
      lappend groups $group
      set group {}
    }
    lappend group $inst
    set previous $inst
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }

  # ORDER BY LEAF
  # The chain is built backwards from its last flop, which stays, taking the nearest group each
  # time, where a group on another clock leaf counts 15 um further away. A serpentine through
  # the leaf drivers left 134 steps over 30 um on the tree of 0466448, some of them 180 um, and
  # the hold cells on such a step drove the wire. Whole leaves taken nearest first still left 66.
  set leaf_penalty [expr {15 * $dbu}]
  set pool {}
  foreach group $groups {
    lassign [[lindex $group end] getLocation] exit_x exit_y
    lappend pool [list $exit_x $exit_y [[[lindex $group 0] findITerm CLK] getNet] $group]
  }
  lassign [$last getLocation] here_x here_y
  set here_leaf [[$last findITerm CLK] getNet]
  set backward {}
  while {[llength $pool] > 0} {
    set best_index 0
    set best_gap -1
    set index 0
    foreach entry $pool {
      lassign $entry exit_x exit_y leaf
      set gap [expr {abs($here_x - $exit_x) + abs($here_y - $exit_y) + ($leaf eq $here_leaf ? 0 : $leaf_penalty)}]
      if {$best_gap < 0 || $gap < $best_gap} {
        set best_index $index
        set best_gap $gap
      }
      incr index
    }
    set member [lindex $pool $best_index 3]
    set here_leaf [lindex $pool $best_index 2]
    set pool [lreplace $pool $best_index $best_index]
    lappend backward $member
    lassign [[lindex $member 0] getLocation] here_x here_y
  }
  # A group that the nearest-first walk left behind is moved to the place where it adds the
  # least length, as long as that shortens the chain.
  set sequence {}
  foreach member [lreverse $backward] {
    lassign [[lindex $member 0] getLocation] entry_x entry_y
    lassign [[lindex $member end] getLocation] exit_x exit_y
    lappend sequence [list $entry_x $entry_y $exit_x $exit_y [[[lindex $member 0] findITerm CLK] getNet] $member]
  }
  lassign [$last getLocation] last_x last_y
  lappend sequence [list $last_x $last_y $last_x $last_y [[$last findITerm CLK] getNet] {}]
  set moved 0
  for {set pass 0} {$pass < 3} {incr pass} {
    for {set index 0} {$index < [llength $sequence] - 1} {incr index} {
      set entry [lindex $sequence $index]
      set next [lindex $sequence [expr {$index + 1}]]
      set before [expr {$index > 0 ? [step_cost [lindex $sequence [expr {$index - 1}]] $entry $leaf_penalty] : 0}]
      set after [step_cost $entry $next $leaf_penalty]
      if {$before <= $long_step && $after <= $long_step} {
        continue
      }
      set rest [lreplace $sequence $index $index]
      set gain [expr {$before + $after - ($index > 0 ? [step_cost [lindex $rest [expr {$index - 1}]] $next $leaf_penalty] : 0)}]
      set best_place -1
      set best_added $gain
      for {set place 0} {$place < [llength $rest]} {incr place} {
        set following [lindex $rest $place]
        if {$place == 0} {
          set added [step_cost $entry $following $leaf_penalty]
        } else {
          set previous [lindex $rest [expr {$place - 1}]]
          set added [expr {[step_cost $previous $entry $leaf_penalty] + [step_cost $entry $following $leaf_penalty] - [step_cost $previous $following $leaf_penalty]}]
        }
        if {$added < $best_added} {
          set best_added $added
          set best_place $place
        }
      }
      if {$best_place >= 0} {
        set sequence [linsert $rest $best_place $entry]
        incr moved
      }
    }
  }
  incr groups_moved $moved
  set order {}
  foreach entry [lrange $sequence 0 end-1] {
    lappend order {*}[lindex $entry 5]
  }
  lappend order $last
  if {[llength $order] != [llength $chain]} {
    error "scan: chain $c has [llength $chain] flops, [llength $order] after ordering"
  }

  # STITCH
  set source $head
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $source} {
      lappend left [[$si getNet] getName]
      $si disconnect
      $si connect $source
    }
    set source [[$inst findITerm QN] getNet]
  }

  foreach list_name {chain order} {
    set steps 0
    set previous ""
    set suffix [expr {$list_name eq "chain" ? "before" : "after"}]
    foreach inst [set $list_name] {
      if {$previous ne ""} {
        if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
          incr steps
        }
        set gap [manhattan [$previous getLocation] [$inst getLocation]]
        if {$gap > $long_step} {
          incr long_steps_$suffix
        }
        set longest_$suffix [expr {max([set longest_$suffix], $gap)}]
      }
      set previous $inst
    }
    incr steps_$suffix $steps
  }

  puts $report "chain $c length [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  lappend lengths [llength $order]
}
close $report

# Repair buffers that fed only a scan input that has moved are removed.
set removed 0
while {[llength $left] > 0} {
  set net [$block findNet [lindex $left 0]]
  set left [lrange $left 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads > 0 || $driver eq "" || ![is_scan_buffer $driver]} {
    continue
  }
  set upstream [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$upstream ne "NULL"} {
    lappend left [$upstream getName]
  }
}
puts "scan: [llength $lengths] chains ordered by clock leaf, lengths [lsort -integer $lengths], steps between leaves $steps_before before and $steps_after after, steps over 30 um $long_steps_before before and $long_steps_after after, longest [expr {$longest_before / $dbu}] um before and [expr {$longest_after / $dbu}] um after, $groups_moved groups moved, $removed buffers removed"
