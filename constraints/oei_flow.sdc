# CLOCKS
create_clock -name clk -period 1066.6 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM and register file views are typical only, so they get twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# SLEW MARGIN
# Sign-off holds every pin to the library's 320 ps. The flow's repairs aim at 260 ps, since
# routed wires come out longer than global routing estimates them: on the third pass, nets that
# the repair after global routing had left with no violation had 147 pins over 320 ps at SS.
set_max_transition 260 [current_design]

source /opt/signoff/sdc.tcl

# TEST INPUTS
# scan_mode and scan_en are left free here, unlike in the sign-off modes, so that clock gates
# pass clk and the flow times and hold-repairs the shift paths behind them. Both are static
# within a mode, so their own paths are not timed.
set_false_path -from [get_ports {scan_mode scan_en}]

# ROUTER PORTS ON CLK
set core_clock [at_mean_arrival clk]
set router_inputs [get_ports {wk_valid wk_kind* wk_data* rs_ready}]
set router_outputs [get_ports {wk_ready rs_valid rs_last rs_tag* rs_data*}]
set_input_delay {*}$core_clock -max 480 $router_inputs
set_input_delay {*}$core_clock -min 0 $router_inputs
set_output_delay {*}$core_clock -max 480 $router_outputs
set_output_delay {*}$core_clock -min 0 $router_outputs

# SCAN PORTS ON CLK
set_input_delay {*}$core_clock -max 533.3 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 533.3 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
# scan_in also reaches the register port's flops under reg_clk, at their scan inputs, through the
# crossing bound below. Its input delay carries clk's latency at the reference register, which
# -ignore_clock_latency leaves in, so the bound leaves that path little room (about 24 ps at SS).
# Functional sign-off (constraints/oei_func.sdc) reads it the same way, so the flow times it too,
# and the ECO puts no shift-mode delay cell where that path would then miss.

# REGISTER PORT ON REG_CLK
set register_clock [at_mean_arrival reg_clk]
set register_inputs [get_ports {rp_req rp_write rp_addr* rp_wdata*}]
set register_outputs [get_ports {rp_ack rp_rdata*}]
set_input_delay {*}$register_clock -max 5000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 5000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs
# With scan_mode free the clock mux also passes clk to the register port flops. These port
# paths between reg_clk and clk exist only here, and shift mode times them against clk.
set_false_path -from [get_ports {rp_req rp_write rp_addr* rp_wdata*}] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -to [get_ports {rp_ack rp_rdata*}]

# RESETS
# Both reset pins are asynchronous and enter through two-flop synchronizers. A core period bounds
# the skew between the first stages, and hold has no meaning on the raw pin.
set_max_delay 1066.6 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLOCK CROSSINGS
# The register port hands requests and replies between the domains by a four-phase handshake
# with two-flop synchronizers and data held stable while the request is up. One core period
# bounds the held data so that it settles before the synchronized request is seen.
set_max_delay 1066.6 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1066.6 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The handshake keeps the data still around every capturing edge, so hold across it is not checked.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
