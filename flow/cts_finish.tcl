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

# CLOCK INPUT BUFFER
# The port is modelled with a BUFx2 driver, which took 130 to 170 ps at SS to drive the wire
# from the corner to the root buffers of the tree. One BUFx16f at the pin drives it instead.
set port_net [$block findNet clk]
set trunk [odb::dbNet_create $block clk_trunk]
$trunk setSigType CLOCK
set loads [$port_net getITerms]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $trunk
}
set input_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clk_input_buffer]
[$input_buffer findITerm A] connect $port_net
[$input_buffer findITerm Y] connect $trunk
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
$input_buffer setLocation [expr {[[$block getCoreArea] xMin] + [$block getDbUnitsPerMicron]}] [$pin_box yMin]
$input_buffer setPlacementStatus PLACED
# The builder puts no repeater on the wire from the pin to a distant branch root (150 um to
# the root of the clock gates' tree, 144 ps at SS), so one goes half way on each such wire.
set pin_x [[$block getCoreArea] xMin]
set pin_y [$pin_box yMin]
set repeaters 0
foreach iterm [$trunk getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) < 80 * [$block getDbUnitsPerMicron]} {
    continue
  }
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clk_trunk_repeater_$repeaters]
  set branch [odb::dbNet_create $block clk_trunk_$repeaters]
  $branch setSigType CLOCK
  $iterm disconnect
  $iterm connect $branch
  [$repeater findITerm A] connect $trunk
  [$repeater findITerm Y] connect $branch
  $repeater setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
  $repeater setPlacementStatus PLACED
  incr repeaters
}
puts "cts: $repeaters repeaters on the trunk"

set held {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm net_name
  lappend held [list $iterm [expr {$net_name eq "clk" ? "clk_trunk" : $net_name}]]
}
set ::macro_clock_pins $held
puts "cts: clk_input_buffer drives [llength $loads] loads from the pin"

# MACROS ONTO THE FLOP TREE
# Each macro clock pin joins the leaf net nearest to it, among those that descend from its own
# clock net, so a gated macro stays behind its gate. Hanging the pins one level above the leaf
# instead, to clock the macros early, raised the skew at SS from 131 to 167 ps on the first full
# tree, so the hold time of the macro inputs is left to the hold repair.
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

# UPPER LEVELS
# Nets that drive tree buffers get double width and spacing, to cut their resistance and
# coupling. The leaf nets keep the default rule so that they reach the flops without detours.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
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
  source $::env(OEI_FLOW)/slew_repair.tcl
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
