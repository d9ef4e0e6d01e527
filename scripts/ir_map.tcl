set platform $::env(PLATFORM_DIR)
set out $::env(IR_OUT)
set supply 0.7
set scale 1.0
if {[info exists ::env(IR_SCALE)]} {
  set scale $::env(IR_SCALE)
}

# LIBRARIES AND DESIGN
# With a power table only the macro Liberty is read, because the solver adds the timer's own
# power of every cell that has a Liberty view to the power set here.
set table ""
if {[info exists ::env(IR_POWER)]} {
  set table $::env(IR_POWER)
}
if {$table eq ""} {
  foreach flavor {L R SL} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}VT_TT_nldm_2*.lib*] {
      read_liberty $file
    }
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "DIE %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# GRID RESISTANCE
# The platform gives M8 and M9 none. These are the values of the extraction rules.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SUPPLY PINS
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      if {$loose < 10} {
        puts "LOOSE [$inst getName] [[$iterm getMTerm] getName]"
      }
      incr loose
    }
  }
}
puts "LOOSE PINS $loose"

# FEED POINTS
# Each point is held at the rail voltage over a square of the strap width, which the solver
# clips to the strap. A point must lie on a wire of its own net on its layer.
set feeds [open $::env(IR_FEEDS) r]
set vsrc {}
set stray 0
while {[gets $feeds line] >= 0} {
  lassign $line name layer x y
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set strap ""
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
        set strap $box
        break
      }
    }
    if {$strap ne ""} {
      break
    }
  }
  if {$strap eq ""} {
    puts "NO STRAP $name $layer $x $y"
    incr stray
    continue
  }
  set size [expr {min([$strap getDX], [$strap getDY]) / double($dbu)}]
  set volts [expr {$name eq "VDD" ? $supply : 0.0}]
  dict lappend vsrc $name [format "%.4f, %.4f, %.4f, %.2f" $x $y $size $volts]
  puts [format "FEED %s %s %.3f %.3f %.3f" $name $layer $x $y $size]
}
close $feeds
if {$stray > 0} {
  puts "STOP: $stray feed points on no strap"
  exit 1
}

# INSTANCE POWER
set floors {fakeram_256x128 0.004 fakeram7_64x256 0.004 fakeregfile_64x64 0.0015}
set scene [sta::cmd_scene]
set total 0.0
if {$table ne ""} {
  set stream [open $table r]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    set watts([lindex $fields 0]) [lindex $fields 5]
  }
  close $stream
  set missing 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![info exists watts($name)]} {
      if {[[$inst getMaster] getType] in {CORE BLOCK}} {
        incr missing
      }
      continue
    }
    set power $watts($name)
    unset watts($name)
    set total [expr {$total + $power * $scale}]
    if {[dict exists $floors [[$inst getMaster] getName]]} {
      set own($name) $power
    } elseif {$power > 0} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * $scale}]
    }
  }
  puts "TABLE MISSING $missing"
  puts "TABLE EXTRA [array size watts]"
  puts "ACTIVITY table $table"
} else {
  source $::env(IR_SDC)
  if {[info exists ::env(IR_SPEF)]} {
    read_spef $::env(IR_SPEF)
  } else {
    estimate_parasitics -placement
  }
  # Every non-clock pin toggles at the given rate per clk cycle, and gated clocks run at the
  # full rate, which stands for the peak workload with every unit busy.
  set_power_activity -global -activity $::env(IR_TOGGLE) -duty 0.5
  puts "ACTIVITY estimate $::env(IR_TOGGLE)"
  # Beyond a scale of 1 each cell gets the rest of its scaled power on top of the timer's own.
  foreach inst [sta::network_leaf_instances] {
    set power [lindex [sta::instance_power $inst $scene] 3]
    set total [expr {$total + $power * $scale}]
    if {$scale != 1.0 && $power > 0 && ![dict exists $floors [get_property $inst ref_name]]} {
      set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$power * ($scale - 1.0)}]
    }
  }
}

# MACRO FLOORS
# The solver adds a set power to the timer's own, so a macro is given only what its own
# Liberty power lacks. The floor applies before the scale.
set macros [open $out/macros.tsv w]
puts $macros "instance\tmaster\town_mw\tfloor_mw\tused_mw\tscaled_mw"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $floors $master]} {
    if {[[$inst getMaster] isBlock]} {
      puts "NO FLOOR [$inst getName] $master"
    }
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set timer [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
  set power [expr {[info exists own($name)] ? $own($name) : $timer}]
  set used [expr {max($power, [dict get $floors $master])}]
  set scaled [expr {$used * $scale}]
  if {$scaled > $timer} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scaled - $timer}]
  }
  set total [expr {$total + ($used - $power) * $scale}]
  puts $macros [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name $master [expr {$power * 1e3}] \
    [expr {[dict get $floors $master] * 1e3}] [expr {$used * 1e3}] [expr {$scaled * 1e3}]]
}
close $macros
puts [format "SCALE %g" $scale]
puts [format "POWER %.6f" $total]

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach name {VDD VSS} {
  set file [open $out/$name.vsrc w]
  puts $file [join [dict get $vsrc $name] \n]
  close $file
  analyze_power_grid -net $name -vsrc $out/$name.vsrc -error_file $out/$name.errors.rpt \
    -voltage_file $out/$name.voltage.csv -enable_em -em_outfile $out/$name.current.csv
}
puts "ANALYSIS DONE"
