# NETLIST AND SDC READ-BACK (OpenSTA: sta -exit scripts/netlist_readback.tcl)
# One corner and one mode a session. The final netlist of the hand-off views is linked against
# that corner's Liberty alone, its SPEF of that corner is read, and the SDC copy of that mode
# from the views is sourced as the chip team would source it. The session prints the worst setup
# and hold slack, the number of unconstrained endpoints and the unannotated nets.
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set views $::env(READBACK_VIEWS)
set platform $::env(PLATFORM_DIR)

if {$corner ni {SS TT FF}} {
  error "corner $corner is none of SS, TT, FF"
}
if {$mode ni {func shift}} {
  error "mode $mode is neither func nor shift"
}
foreach view [list oei.v oei_$corner.spef oei_$mode.sdc] {
  if {![file isfile $views/$view] || [file size $views/$view] == 0} {
    error "no $view in $views"
  }
}

# LIBRARIES
suppress_msg 1212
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

# NETLIST AND PARASITICS
read_verilog $views/oei.v
link_design oei
read_spef $views/oei_$corner.spef
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Not annotated nets\s*:?\s*(\d+)} $annotation -> unannotated]
    && ![regexp -nocase {unannotated\D*(\d+)} $annotation -> unannotated]} {
  puts $annotation
  error "no count of unannotated nets in report_parasitic_annotation"
}

# CONSTRAINTS
set ::clock_tree_built 1
source $views/oei_$mode.sdc
set_propagated_clock [all_clocks]

# SLACK
set setup [sta::format_time [sta::worst_slack_cmd max] 2]
set hold [sta::format_time [sta::worst_slack_cmd min] 2]
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_text [sta::redirect_string_end]
set unconstrained 0
regexp {(\d+) unconstrained endpoints} $unconstrained_text -> unconstrained
puts $unconstrained_text
puts "NETLIST READBACK $mode $corner setup $setup hold $hold unannotated $unannotated unconstrained $unconstrained"
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
puts "NETLIST DONE $mode $corner"
