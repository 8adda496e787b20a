# Reference window fetch unit: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000 cells as placed

[limits]
ir_drop_pct = 2                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

[timing]
max_delay_ns = 7.5                 # longest bound on a crossing or asynchronous input

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695                  # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 7.518                  # 133 MHz
uncertainty_ns = [0.05, 0.225]

# Clocks, scan shift at 25 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.225]

# Ports, functional mode
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

# Ports, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput on the sustained workload and window-hit latency
[[goal]]
figure = "bench_cycles_per_macroblock"
max = 400

[[goal]]
figure = "bench_hit_latency_cycles"
max = 12

# Outline fixed at RTL freeze: 3:2 at 52% utilization, 2,640 um x 1,760 um
[[goal]]
figure = "die_area_um2"
min = 4646399
max = 4646401

# Power on the sustained workload at 115 MHz, from release 1.2 on
[[goal]]
figure = "power_mw"
max = 50.0
