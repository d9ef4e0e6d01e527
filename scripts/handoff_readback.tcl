set corner $::env(READBACK_CORNER)
set views $::env(READBACK_VIEWS)
set out $::env(READBACK_OUT)
set platform $::env(PLATFORM_DIR)

if {$corner ni {SS TT FF}} {
  error "corner $corner is none of SS, TT, FF"
}
foreach view [list oei.lef oei_$corner.lib] {
  if {![file isfile $views/$view]} {
    error "no $view in $views"
  }
}
file mkdir $out

# PLATFORM AND VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/oei.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $views/oei_$corner.lib

set master [[ord::get_db] findMaster oei]
if {$master eq "NULL"} {
  error "oei.lef holds no macro oei"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ABSTRACT
puts [format "SIZE %.3f %.3f %s" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  [$master getType]]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts [format "PIN %s %s %s %s %.3f %.3f %.3f %.3f" [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
        [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
foreach box [$master getObstructions] {
  puts [format "OBS %s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# TOP
# A top of one instance, with every signal pin of the abstract on a port of its own name.
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set bit -1
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
    dict set widths $name [expr {$bit + 1}]
  }
  dict set directions $name [string tolower [$mterm getIoType]]
}
set declarations {}
set connections {}
dict for {name width} $widths {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend declarations "  [dict get $directions $name] $range$name"
  lappend connections "    .$name\($name\)"
}
set top $out/oei_tile.v
set stream [open $top w]
puts $stream "module oei_tile ("
puts $stream "[join $declarations ,\n]"
puts $stream ");"
puts $stream "  oei u_oei ("
puts $stream "[join $connections ,\n]"
puts $stream "  );"
puts $stream "endmodule"
close $stream
read_verilog $top
link_design oei_tile

# MEAN ARRIVAL
# The model header gives the mean clock arrival at the registers, from which the port budgets count.
set stream [open $views/oei_$corner.lib]
set header [read $stream 2000]
close $stream
if {![regexp {clk ([0-9.]+) ps, reg_clk ([0-9.]+) ps} $header -> core_arrival register_arrival]} {
  error "oei_$corner.lib gives no mean clock arrival in its header"
}
puts "ARRIVAL clk $core_arrival reg_clk $register_arrival"

# CONSTRAINTS
# The top clock reaches the block pin at 0 ps, and the flops on the far side of each port are
# clocked at the block's mean arrival, so every budget is moved by that arrival. The clocks must
# be propagated. With ideal clocks the timer takes the model's clock tree path out of the clocked
# arcs, and the port slack moves by about the insertion delay.
create_clock -name clk -period 1066.6 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# A timing model carries no exception, so the top repeats the block's clock crossing rules
# (constraints/oei_func.sdc, CLOCK CROSSINGS). Without them the top timed scan_in[11], whose
# chain starts on a register of the reg_clk domain, from clk to reg_clk within the 5 ps between
# their nearest edges, and read -865.5 ps at SS on the third pass against +75.8 ps flat.
set_max_delay 1066.6 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1066.6 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# The models were written without a driver on the clock pins, so only the data inputs get one.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

proc budget {clock arrival inputs outputs max_ns} {
  set max [expr {$max_ns * 1000.0}]
  if {[llength $inputs]} {
    set_input_delay -clock $clock -max [expr {$arrival + $max}] [get_ports $inputs]
    set_input_delay -clock $clock -min $arrival [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay -clock $clock -max [expr {$max - $arrival}] [get_ports $outputs]
    set_output_delay -clock $clock -min [expr {-$arrival}] [get_ports $outputs]
  }
}
budget clk $core_arrival {wk_valid wk_kind* wk_data* rs_ready} {wk_ready rs_valid rs_last rs_tag* rs_data*} 0.48
budget clk $core_arrival {scan_in*} {scan_out*} 0.5333
budget reg_clk $register_arrival {rp_req rp_write rp_addr* rp_wdata*} {rp_ack rp_rdata*} 5.0

# PORT SLACK
set unconstrained 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk reg_clk scan_mode scan_en}} {
    continue
  }
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  if {$setup eq "INF" && $hold eq "INF"} {
    incr unconstrained
  }
  puts "SLACK $name [get_property $port direction] $setup $hold"
}
puts "UNTIMED PORTS $unconstrained"
report_checks -path_delay max -group_path_count 3 > $out/setup_$corner.rpt
report_checks -path_delay min -group_path_count 3 > $out/hold_$corner.rpt
puts "READBACK DONE $corner"
