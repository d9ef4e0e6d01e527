# Feed points of the bump checkerboard for the [power] sources of the sign-off configuration.
# Bumps stand on a 50 um pitch from the southwest corner of the die, centred at (25 + 50i,
# 25 + 50j) um, VDD where i + j is even. Each is a 16 um pad, and it feeds every M9 strap of its
# own net that lies wholly under the pad, over the length of strap that the pad covers. That
# length is given as ten points 1.6 um apart. A strap only partly under a pad is not fed. The
# database is named by BUMP_ODB.
read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set pitch 50.0
set pad 16.0

# M9 STRAPS
set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
      dict lappend straps $name [list $centre [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $width]
    }
  }
}

# PADS
set sources {VDD {} VSS {}}
set pads 0
for {set i 0} {[expr {$pitch / 2 + $i * $pitch + $pad / 2}] <= $die_width} {incr i} {
  for {set j 0} {[expr {$pitch / 2 + $j * $pitch + $pad / 2}] <= $die_height} {incr j} {
    set x [expr {$pitch / 2 + $i * $pitch}]
    set y [expr {$pitch / 2 + $j * $pitch}]
    set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    set fed 0
    foreach strap [dict get $straps $net] {
      lassign $strap centre low high width
      if {abs($centre - $x) + $width / 2 > $pad / 2 || $y < $low || $y > $high} {
        continue
      }
      foreach offset {-7.2 -5.6 -4.0 -2.4 -0.8 0.8 2.4 4.0 5.6 7.2} {
        set point_y [expr {$y + $offset}]
        if {$point_y >= $low && $point_y <= $high} {
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $centre $point_y]
        }
      }
      incr fed
    }
    if {$fed < 2} {
      puts stderr "$fed $net straps wholly under the bump at ($x, $y), fewer than the two that flow/pdn.tcl plans"
      exit 1
    }
    incr pads
  }
}

# OpenROAD's standard output garbles long strings near 4 kB, so each line goes out alone.
puts "# $pads bumps on a [format %.2f $die_width] x [format %.2f $die_height] um die, from scripts/bump_sources.tcl"
foreach net {VDD VSS} {
  puts "sources.$net = \["
  set points [dict get $sources $net]
  set last [expr {[llength $points] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    puts "  [lindex $points $index][expr {$index < $last ? "," : ""}]"
  }
  puts "\]"
}
