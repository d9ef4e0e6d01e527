# ECO: SHIFT-MODE HOLD, ONE CORNER A SESSION
# The ECO's repair session times the flow SDC, in which scan_mode and scan_en are free and the
# input delays follow the mean clock arrival of that reading. Sign-off times shift mode with
# constraints/oei_shift.sdc, whose input delays follow shift mode's own mean arrival, one corner
# a session, so shift-mode hold is read here as sign-off reads it.
# This session reads the routed block (5_0_eco_in.odb) at the corner SHIFT_CORNER (SS, TT or FF)
# with that corner's Liberty, the block's extracted parasitics and constraints/oei_shift.sdc, as
# sign-off does, and writes every endpoint whose hold slack lies below SHIFT_HOLD_MARGIN (ps) to
# 5_eco_shift_CORNER.txt, one line each: endpoint, slack in ps, whether it is a pin or a port.
# flow/eco.tcl then puts a delay cell on each listed pin.
set corner $::env(SHIFT_CORNER)
set margin $::env(SHIFT_HOLD_MARGIN)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
if {$corner ni {SS TT FF}} {
  error "eco_shift: corner $corner is none of SS, TT, FF"
}

# LIBRARIES, BLOCK, PARASITICS, CONSTRAINTS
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
read_db $results/5_0_eco_in.odb
read_spef $results/5_0_eco_in.spef
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts $annotation
  error "eco_shift: no count of unannotated drivers in report_parasitic_annotation"
}
set ::clock_tree_built 1
source $::env(OEI_ROOT)/constraints/oei_shift.sdc
set_propagated_clock [all_clocks]

# HOLD MISSES
set hold [sta::format_time [sta::worst_slack_cmd min] 2]
set stream [open $results/5_eco_shift_$corner.txt.part w]
set count 0
foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_property $path_end endpoint]
  set kind [expr {[get_property $endpoint is_port] ? "port" : "pin"}]
  set slack [get_property $path_end slack]
  puts $stream [format "%s %.2f %s" [get_full_name $endpoint] $slack $kind]
  incr count
}
close $stream
file rename -force $results/5_eco_shift_$corner.txt.part $results/5_eco_shift_$corner.txt
puts "eco_shift: shift mode at $corner, $unannotated drivers without parasitics and $partial with part, worst hold $hold ps,\
  $count endpoints below $margin ps"
