set started [clock seconds]
set odb $::env(HANDOFF_ODB)
set folder $::env(HANDOFF_DIR)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

if {![file exists $odb]} {
  error "no database at $odb"
}
file mkdir $folder
read_db $odb
set block [ord::get_db_block]

# ROUTED NETS
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "$odb has no routed signal net to extract"
}
puts "spef: $routed routed signal nets"

# EXTRACTION
# The kit's rules hold a single RC model, so one extraction serves SS, TT and FF. The rules hold
# no via resistance either. It is taken from the database, where the flow's setRC.tcl has put it.
set tech [ord::get_db_tech]
foreach cut {V1 V2 V3 V4 V5 V6 V7} {
  if {[[$tech findLayer $cut] getResistance] <= 0} {
    error "$cut has no resistance in $odb"
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# One file for each corner of the timing models. They hold the same extraction, since the rules
# hold one RC model, but a top reads each corner's parasitics by that corner's name.
set first ""
foreach corner {SS TT FF} {
  set spef $folder/oei_$corner.spef
  file delete $spef
  if {$first eq ""} {
    write_spef $spef
    set first $spef
    set how "extract_parasitics -ext_model_file rcx_patterns.rules; write_spef"
  } else {
    file copy $first $spef
    set how "copy of [file tail $first] (one RC model in the rules)"
  }
  if {![file isfile $spef] || [file size $spef] == 0 || [file mtime $spef] < $started} {
    error "nothing was written to $spef"
  }
  puts "VIEW oei_$corner.spef handoff_spef.tcl: $how"
}
