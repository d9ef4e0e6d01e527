set block [ord::get_db_block]

# CLOCK WIRE MODEL
# The platform estimates clock wires at 51 ohm/um, and the tree is routed on M5 at about 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, balanced apart from the flops. Their clock
# pins leave the net here and are hung on the nearest leaf of the flop tree once it is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins held back from the tree"

# CLOCK GATES
# The wrapper's ICGx1 drives the wire to the root of its own branch, which cost about 130 ps at
# SS on the large branches. A gate with many sinks becomes an ICGx4 in SLVT and moves to the
# centre of the box around its sinks, where the builder puts the root of the branch. The mean
# of the sinks lay 67 um away from it on the pair setup branch.
set large_gates {}
foreach inst [$block getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 64} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  $inst setLocation [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  lappend large_gates $inst
}
puts "cts: [llength $large_gates] clock gates upsized and moved to their sinks"

# CLOCK INPUT BUFFER
# The port is modelled with a BUFx2 driver, which took 130 to 170 ps at SS to drive the wire
# from the corner. One BUFx16f at the pin drives it instead. It goes in ahead of the tree, so
# that the builder balances the branches with the drivers that they will have.
set feed_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set port_net [$block findNet clk]
set trunk [odb::dbNet_create $block clk_trunk]
$trunk setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {[[$block getCoreArea] xMin] + [$block getDbUnitsPerMicron]}]
set pin_y [$pin_box yMin]

# LARGE GATE FEEDS
# Left to the builder, the large gates are sinks of the gates' own tree, whose root sits among
# the 36 result gates on the north side, and the clock reached them after 210 ps at SS. Each
# one gets a buffer at the pin and a repeater half way instead. Both are marked as timing
# buffers, which the builder passes through without building a tree on their nets.
set feeds 0
foreach gate $large_gates {
  set clock_pin [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  set wire [odb::dbNet_create $block clk_gate_wire_$feeds]
  $wire setSigType CLOCK
  set feed [odb::dbNet_create $block clk_gate_feed_$feeds]
  $feed setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $feed
  set driver [odb::dbInst_create $block $feed_master clk_gate_driver_$feeds]
  [$driver findITerm A] connect $port_net
  [$driver findITerm Y] connect $wire
  $driver setSourceType TIMING
  $driver setLocation $pin_x $pin_y
  $driver setPlacementStatus PLACED
  set repeater [odb::dbInst_create $block $feed_master clk_gate_repeater_$feeds]
  [$repeater findITerm A] connect $wire
  [$repeater findITerm Y] connect $feed
  $repeater setSourceType TIMING
  $repeater setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
  $repeater setPlacementStatus PLACED
  incr feeds
}
puts "cts: $feeds large clock gates fed from the pin"

# TRUNK REPEATER
# The register tree and the small gates take the rest of the trunk through one repeater half
# way to them, which is the first cell that the builder treats as its own. Repeaters added after
# the tree sped these branches up by about 50 ps against the balance that the builder had
# struck. The builder takes the trees below the first load of the port net as children of the
# first tree that it builds, so the input buffer is connected last, which puts it first.
set xs {}
set ys {}
foreach iterm [$trunk getITerms] {
  lassign [$iterm getAvgXY] found x y
  lappend xs $x
  lappend ys $y
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set trunk_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
set trunk_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
set trunk_wire [odb::dbNet_create $block clk_trunk_wire]
$trunk_wire setSigType CLOCK
set trunk_repeater [odb::dbInst_create $block $feed_master clk_trunk_repeater]
[$trunk_repeater findITerm A] connect $trunk_wire
[$trunk_repeater findITerm Y] connect $trunk
$trunk_repeater setLocation [expr {($trunk_x + $pin_x) / 2}] [expr {($trunk_y + $pin_y) / 2}]
$trunk_repeater setPlacementStatus PLACED
set input_buffer [odb::dbInst_create $block $feed_master clk_input_buffer]
[$input_buffer findITerm Y] connect $trunk_wire
[$input_buffer findITerm A] connect $port_net
$input_buffer setSourceType TIMING
$input_buffer setLocation $pin_x $pin_y
$input_buffer setPlacementStatus PLACED

detailed_placement
