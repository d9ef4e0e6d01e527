set block [ord::get_db_block]

# Tree, delay and input buffers alike, so the search also passes the buffers that the tree
# builder and this script put between the clock pin and the leaves.
proc is_tree_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc distance {iterm inst} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [$inst getLocation] x y
  return [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
}

set held {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm net_name
  lappend held [list $iterm [expr {$net_name eq "clk" ? "clk_trunk" : $net_name}]]
}
set ::macro_clock_pins $held

# MACROS ONTO THE FLOP TREE
# Each macro clock pin joins the leaf net nearest to it, among those that descend from its own
# clock net, so a gated macro stays behind its gate. Nets that drive clock gates are not leaves.
# Hanging the pins one level above the leaf instead, to clock the macros early, raised the skew
# at SS from 131 to 167 ps on the first full tree, so the hold time of the macro inputs is left
# to the hold repair.
foreach entry $::macro_clock_pins {
  lassign $entry iterm net_name
  set root [$block findNet $net_name]
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set below 0
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
        set below 1
      }
      if {[$load isInputSignal] && [is_tree_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
            set below 1
          }
        }
      }
    }
    if {!$below} {
      lappend leaves $net
    }
  }

  set best $root
  set best_distance -1
  foreach leaf $leaves {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set gap [distance $iterm [$driver getInst]]
    if {$best_distance < 0 || $gap < $best_distance} {
      set best $leaf
      set best_distance $gap
    }
  }
  $iterm connect $best
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

source $::env(OEI_FLOW)/scan_restitch.tcl

# LONG LEAF WIRES
# The builder's leaf clusters span up to 50 um, and on the third pass 14 flop clock pins at the
# far ends of leaf wires were over sign-off's 60 ps at TT (82 ps), the same pins that led the
# placement estimate at TT after the tree's repairs (85.6 ps, scripts/clock_report.tcl).
# Clusters of 30 um cured the flops but raised the skew at TT from 83.4 to 89.5 ps on the same
# placement. Here the clock pins whose slew is over a bound at the slow corner get a buffer of
# their own at their centre, one per leaf net, once after the tree and again after the repairs,
# which move cells. On these wires the slew at TT was 0.88 times that at SS (77.7 against
# 88.7 ps at the worst pin), so 68 ps at SS is 60 ps at TT (runs/cts_leaf_trial.rst). The bound
# here is read with placement parasitics, and on the fifth pass the routed slew at SS was up to
# 1.14 times that estimate: four pins of one leaf read 65.6 ps after the tree, under the 68 ps
# that was the bound then, and 73.6 ps at SS (61.2 ps at TT) routed. So 60 ps is the bound
# (runs/slew_groups.rst).
set ::clock_tree_built 1
source $::env(OEI_FLOW_SDC)
proc split_long_leaves {round} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set clock_sinks [sta::all_registers -clock_pins]
  foreach entry $::macro_clock_pins {
    set iterm [lindex $entry 0]
    lappend clock_sinks [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set far_sinks [dict create]
  foreach pin $clock_sinks {
    if {$pin eq "" || $pin eq "NULL" || [get_property $pin slew_max] <= 60.0} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict lappend far_sinks [$net getName] $pin
    }
  }
  set splits 0
  set dbu [$block getDbUnitsPerMicron]
  dict for {net_name pins} $far_sinks {
    # A leaf whose every pin is slow has its buffer at their centre already, and a sibling there
    # would change nothing.
    set loads 0
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {[llength $pins] >= $loads} {
      puts "cts: all $loads clock pins of $net_name are slow, left as they are"
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $pins]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set leaf_driver [[$block findNet $net_name] getFirstOutput]
    set leaf_buffer [expr {$leaf_driver eq "NULL" ? "NULL" : [$leaf_driver getInst]}]
    # Only a true leaf, whose loads are all sinks, gets a sibling. On the fourth pass a flop that
    # the builder had hung on a net of the third level got a sibling fed from the second, and came
    # first of all sinks, 243.3 ps at SS against a median of 324.7 ps (runs/signoff_fourth.rst).
    set true_leaf 1
    foreach load [[$block findNet $net_name] getITerms] {
      if {[$load isInputSignal] && ([is_tree_buffer [$load getInst]] || [string match ICG* [[[$load getInst] getMaster] getName]])} {
        set true_leaf 0
      }
    }
    if {$true_leaf && $leaf_buffer ne "NULL" && [string match BUF* [[$leaf_buffer getMaster] getName]]} {
      # A sibling of the leaf buffer, on the same parent net and of the same size, takes the far
      # pins, so that they keep the depth of the rest of the leaf. A buffer behind the leaf made
      # them about 30 ps later in a trial (runs/cts_leaf_trial.rst).
      set index 0
      while {[$block findInst clk_leaf_split_$index] ne "NULL" || [$block findNet clk_leaf_split_net_$index] ne "NULL"} {
        incr index
      }
      set parent [[$leaf_buffer findITerm A] getNet]
      set sibling [odb::dbInst_create $block [$leaf_buffer getMaster] clk_leaf_split_$index]
      set split_net [odb::dbNet_create $block clk_leaf_split_net_$index]
      $split_net setSigType CLOCK
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $split_net
      }
      [$sibling findITerm A] connect $parent
      [$sibling findITerm Y] connect $split_net
      $sibling setLocation $x $y
      $sibling setPlacementStatus PLACED
    } else {
      insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx8_ASAP7_75t_SL] 0] -load_pins $pins \
        -buffer_name clk_leaf_split_${round}_$splits -net_name clk_leaf_split_net_${round}_$splits \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      # insert_buffer numbers the net name that it is given, so the net is found from a load.
      set split_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
      $split_net setSigType CLOCK
    }
    puts "cts: $count far clock pins of $net_name on [$split_net getName]"
    incr splits
  }
  puts "cts: $splits leaf nets split for clock pin slew, round $round"
  return $splits
}
split_long_leaves 1

# UPPER LEVELS
# Nets that drive tree buffers get double spacing, to cut their coupling. The leaf nets keep the
# default rule so that they reach the flops without detours. Double width broke the deck's rule
# against widths of an even multiple of the minimum (M4.W.3 to M7.W.3, 211 markers in the second
# full pass), and a via must be as wide as its M4 wire (V3.M4.AUX.2), so the width stays.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [is_tree_buffer [$load getInst]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
      break
    }
  }
}
puts "cts: $trunks trunk nets on the double rule"

# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(OEI_FLOW_SDC)
estimate_parasitics -placement

# REPAIR
# A trial tree (OEI_TRIAL_TREE=1) stops here, so that insertion and skew can be read early.
# HOLD REPAIR
# The platform bars every xp cell, the hold buffers too. Without them the first full repair
# had put in 10,900 buffers and still missed hold by 19,400 ps in total when it was stopped.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
if {![info exists ::env(OEI_TRIAL_TREE)] || !$::env(OEI_TRIAL_TREE)} {
  repair_timing_helper
  source $::env(OEI_FLOW)/scan_hold_cells.tcl
  source $::env(OEI_FLOW)/slew_repair.tcl
}
detailed_placement
if {[split_long_leaves 2] > 0} {
  detailed_placement
}
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
