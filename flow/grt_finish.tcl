# SLEW AND LOAD AFTER GLOBAL ROUTE
# The repairs before global routing saw placement parasitics, and the second full pass still
# had 3,379 pins over the slew limit at SS after routing. The global route's wires are judged
# here at both corners and at the slow corner alone, and the nets that change are routed again.
global_connect
estimate_parasitics -global_routing
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set before [regexp -all -line {\(VIOLATED\)} [sta::redirect_string_end]]

global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -verbose
set ::oei_parasitics global_routing
source $::env(OEI_FLOW)/slew_repair.tcl
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt

estimate_parasitics -global_routing
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set after [regexp -all -line {\(VIOLATED\)} [sta::redirect_string_end]]
puts "grt: slew and load violators $before before the repair and $after after"
report_worst_slack -max
report_worst_slack -min
global_connect
