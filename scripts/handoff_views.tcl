set started [clock seconds]
set odb $::env(HANDOFF_ODB)
set folder $::env(HANDOFF_DIR)

# The writers report a failed write without raising an error, so each view is checked on disk.
proc view {name command} {
  set path $::folder/$name
  if {![file isfile $path] || [file size $path] == 0 || [file mtime $path] < $::started} {
    error "$command wrote nothing to $path"
  }
  puts "VIEW $name handoff_views.tcl: $command"
}

if {![file exists $odb]} {
  error "no database at $odb"
}
file mkdir $folder
read_db $odb
set block [ord::get_db_block]

# SUPPLY PINS
# The flow leaves the supply pins as slivers where the M8 and M9 straps meet the die edge, which
# a top could take for edge connections. They are removed, and every M9 strap becomes a pin shape
# of its net instead, which is where the bumps land. This is done in memory only and never
# written back to the database.
set straps 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    error "no $name net or port"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
  }
}
if {$straps == 0} {
  error "no M9 strap to make a supply pin of"
}
puts "abstract: $straps M9 straps as supply pins"

# ABSTRACT
# Every layer that the block uses, M9 included, is blocked whole over the outline. The top
# reaches the grid through the bumps above the block and routes no signal across it.
write_abstract_lef -bloat_occupied_layers $folder/oei.lef
set stream [open $folder/oei.lef]
set text [read $stream]
close $stream
set stream [open $folder/oei.lef w]
puts $stream "# Abstract of oei, written by scripts/handoff_views.tcl from the routed database (make handoff)."
puts $stream "# The copy in handoff/ is refreshed by make handoff-commit. Do not edit it by hand."
puts -nonewline $stream $text
close $stream
view oei.lef "write_abstract_lef -bloat_occupied_layers"

# NETLISTS
# Taps, fillers and decaps have no signal pin. The timing netlist leaves them out, and the LVS
# netlist keeps them with every supply connection.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $folder/oei.v
view oei.v "write_verilog -remove_cells {taps, fillers, decaps}"

write_verilog -include_pwr_gnd $folder/oei_lvs.v
view oei_lvs.v "write_verilog -include_pwr_gnd"

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr count
  }
}
puts "netlists: [llength [$block getInsts]] instances, $count of them physical only"
