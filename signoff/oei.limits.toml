# Bengbu-OEI engine, one flat level
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the 50,000-instance estimate

[limits]
ir_drop_pct = 2.4              # 3% of 0.7 V at 1.25 x the peak workload's power

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0666          # crossings and asynchronous inputs, one core period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0666             # 937.5 MHz
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.032]

# PORTS
[[timing.port]]
name = ["wk_*", "rs_*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["rp_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["wk_*", "rs_*", "rp_*", "scan_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "dd_lane_cycles_per_charge"
value = "bench_dd_cycles_per_charge * bench_lanes"
max = 132.0

# OUTLINE
# Set at RTL freeze: the frozen netlist's 25,446 um2 of cells and macros at 53% starting
# utilization is a 48,011 um2 core, and a 2.16 um pin ring around a near-square core makes
# the die 49,923 um2.
[[goal]]
figure = "die_area_um2"
max = 49925.0
