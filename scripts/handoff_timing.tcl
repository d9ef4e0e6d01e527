set started [clock seconds]
set corner $::env(HANDOFF_CORNER)
set odb $::env(HANDOFF_ODB)
set folder $::env(HANDOFF_DIR)
set platform $::env(PLATFORM_DIR)
set root [file normalize [file dirname [info script]]/..]

if {$corner ni {SS TT FF}} {
  error "corner $corner is none of SS, TT, FF"
}
if {![file exists $odb]} {
  error "no database at $odb"
}
file mkdir $folder

# LIBRARIES
# Only this corner is loaded. With several corners in one session the fast model takes the slow
# clock to output, which hides hold misses at the top.
suppress_message STA 1212
foreach flavor {LVT RVT SLVT} {
  foreach part {AO_%s_nldm_211120.lib.gz INVBUF_%s_nldm_220122.lib.gz OA_%s_nldm_211120.lib.gz
                SEQ_%s_nldm_220123.lib SIMPLE_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $part ${flavor}_$corner]
  }
}
# The macros have a typical view only, which every corner reads. The SDC derates them.
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $odb

# PARASITICS
if {[info exists ::env(HANDOFF_SPEF)]} {
  if {![file exists $::env(HANDOFF_SPEF)]} {
    error "no parasitics at $::env(HANDOFF_SPEF)"
  }
  read_spef $::env(HANDOFF_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "timing: no SPEF given, placement estimate used"
}

# CONSTRAINTS
# The model is written from a copy of the functional SDC without set_driving_cell. The driver of
# the clock port would otherwise be counted into every arc of the model, and again at the top.
set original [open $root/constraints/oei_func.sdc]
set text [read $original]
close $original
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  error "oei_func.sdc has no set_driving_cell to drop"
}
set sdc $folder/oei_func_model_$corner.sdc
set copy [open $sdc w]
puts -nonewline $copy [join $kept \n]
close $copy

set ::clock_tree_built 1
source $sdc
file delete $sdc
set_propagated_clock [all_clocks]

# MODEL
set model oei_$corner.lib
write_timing_model -library_name oei_$corner -cell_name oei $folder/$model
set path $folder/$model
if {![file isfile $path] || [file size $path] == 0 || [file mtime $path] < $started} {
  error "write_timing_model wrote nothing to $path"
}

# HEADER
# The port budgets count from the mean clock arrival at the registers, which the model does not
# hold. The header gives it, so that the top can place its own port delays.
set arrivals {}
foreach clock {clk reg_clk} {
  set mean [mean_clock_arrival $clock]
  if {$mean <= 0} {
    error "no propagated arrival of $clock at the registers"
  }
  lappend arrivals [format "%s %.1f ps" $clock $mean]
  puts [format "MEAN ARRIVAL %s %.1f" $clock $mean]
}
set stream [open $path]
set text [read $stream]
close $stream
set stream [open $path w]
puts $stream "/* Timing model of oei at $corner, written by scripts/handoff_timing.tcl from the routed database"
puts $stream "   and its SPEF (make handoff). The copy in handoff/ is refreshed by make handoff-commit. Do not"
puts $stream "   edit it by hand. Port budgets count from the mean clock arrival at the registers:"
puts $stream "   [join $arrivals {, }]. */"
puts -nonewline $stream $text
close $stream
puts "VIEW $model handoff_timing.tcl: write_timing_model -library_name oei_$corner (corner $corner alone, oei_func.sdc without set_driving_cell)"
