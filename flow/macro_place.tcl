set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# One macro of a master whose path contains the given name, so the script follows the
# hierarchy that synthesis keeps without naming it.
proc find_macro {master name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*$name*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master named *$name*, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# place_macro moves a macro onto the 48 nm grid of the M4 pin tracks, rounding up, so heights
# are rounded down here to keep the north row inside the core.
proc on_track {y} {
  return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts "macro [$inst getName] at ($x, $y) $orientation"
}

# NORTH ROW
# Five 256x128 memories stand on the north edge with their pins facing the logic between them.
# Pair memory 1 and the charge memory stand back to back, so no row is left between them. The
# two outer memories stand flush with the west and east edges, backs outward, so that no unit is
# split across a memory. On the second full pass Boys memory 1 stood 28.6 um in from the east
# edge with its pins west; the Boys logic filled both sides of it, and its wires crossed the
# memory on M6, where global routing overflowed and detailed routing left its densest markers
# (runs/route_third.rst).
set pair0 [find_macro fakeram_256x128 pair_mem0]
set pair1 [find_macro fakeram_256x128 pair_mem1]
set charge [find_macro fakeram_256x128 charge_mem]
set boys0 [find_macro fakeram_256x128 boys_mem0]
set boys1 [find_macro fakeram_256x128 boys_mem1]
lassign [macro_size $pair0] ram_width ram_height

# The channels take the logic of the units by their share of cell area on the second full pass:
# work input and pair setup 2,950 um2, charge front end 1,740 um2, Boys unit 4,240 um2.
set core_width [expr {$core_right - $core_left}]
set channels [expr {$core_width - 5 * $ram_width}]
set pair_channel [expr {0.35 * $channels}]        ;# work input and pair setup
set front_channel [expr {0.25 * $channels}]       ;# charge front end
set north_y [on_track [expr {$core_top - $ram_height}]]

set x $core_left
put_macro $pair0 $x $north_y MY
set x [expr {$x + $ram_width + $pair_channel}]
put_macro $pair1 $x $north_y R0
set x [expr {$x + $ram_width}]
put_macro $charge $x $north_y MY
set x [expr {$x + $ram_width + $front_channel}]
put_macro $boys0 $x $north_y MY
# The Boys channel takes the remaining 40%.
put_macro $boys1 [expr {$core_right - $ram_width}] $north_y R0

# COEFFICIENT MEMORY
# East edge, below Boys memory 1, pins west towards the contraction logic and lanes. Abutting
# Boys memory 1, it left the only router violation of the third pass, an M4 spacing marker
# between the memory's lowest pin and this memory's blockage, so a 2 um gap stays between them.
set coef [find_macro fakeram7_64x256 coef_mem]
lassign [macro_size $coef] coef_width coef_height
put_macro $coef [expr {$core_right - $coef_width}] [on_track [expr {$north_y - 2.0 - $coef_height}]] R0

# SCRATCH CLUSTER
# Two columns of three banks on the south edge of the lower middle, the west column mirrored,
# so that every bank faces the crossbar channel between the columns.
set crossbar_channel 30.0
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
if {[llength $banks] % 2 != 0} {
  error "scratch banks come in pairs, found [llength $banks]"
}
set rows [expr {[llength $banks] / 2}]
lassign [macro_size [lindex $banks 0 1]] bank_width bank_height
set cluster_width [expr {2 * $bank_width + $crossbar_channel}]
set west_x [expr {($core_left + $core_right - $cluster_width) / 2.0}]
set east_x [expr {$west_x + $bank_width + $crossbar_channel}]
set index 0
foreach entry $banks {
  set inst [lindex $entry 1]
  set row [expr {$index % $rows}]
  set y [expr {$core_bottom + $row * (ceil($bank_height / 0.048) * 0.048)}]
  if {$index < $rows} {
    put_macro $inst $west_x $y MY
  } else {
    put_macro $inst $east_x $y R0
  }
  incr index
}

# Every macro is placed here, so none is left to the macro placer.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    error "macro [$inst getName] was not placed"
  }
}
