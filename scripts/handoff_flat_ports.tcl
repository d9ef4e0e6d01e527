set corner $::env(READBACK_CORNER)
set platform $::env(PLATFORM_DIR)
set root [file normalize [file dirname [info script]]/..]

if {$corner ni {SS TT FF}} {
  error "corner $corner is none of SS, TT, FF"
}
foreach file [list $::env(READBACK_ODB) $::env(READBACK_SPEF)] {
  if {![file isfile $file]} {
    error "no $file"
  }
}

# LIBRARIES AND LAYOUT
suppress_message STA 1212
foreach flavor {LVT RVT SLVT} {
  foreach part {AO_%s_nldm_211120.lib.gz INVBUF_%s_nldm_220122.lib.gz OA_%s_nldm_211120.lib.gz
                SEQ_%s_nldm_220123.lib SIMPLE_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $part ${flavor}_$corner]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(READBACK_ODB)
read_spef $::env(READBACK_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
source $root/constraints/oei_func.sdc
set_propagated_clock [all_clocks]

# PORT SLACK
foreach port [get_ports *] {
  puts "SLACK [get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}
puts "FLAT DONE $corner"
