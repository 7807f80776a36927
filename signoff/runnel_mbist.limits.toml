# Runnel-MBIST limits, from the specification

kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 1.8
fakeram7_256x32 = 1.2
fakeram7_64x28 = 0.6

# Clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "rclk*"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "wclk*"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.008, 0.027]

# Clocks, scan shift at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Write lanes: data within 40 ps of the forwarded clock at the pins
[[timing.port]]
name = "wr0_*"
modes = ["func"]
output_ns = [0.040, -0.040]
against = "pin"

[[timing.port]]
name = "wr1_*"
modes = ["func"]
output_ns = [0.040, -0.040]
against = "pin"

# Read lanes: data within 60 ps of rclk at the pins, captured on the next edge
[[timing.port]]
name = "rd0_*"
modes = ["func"]
input_ns = [-0.060, 0.060]
against = "pin"

[[timing.port]]
name = "rd1_*"
modes = ["func"]
input_ns = [-0.060, 0.060]
against = "pin"

# APB on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Repair stream on clk_core
[[timing.port]]
name = "fuse_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput of each pseudo-channel, from the workload's FIGURE pc_gbps
[[goal]]
figure = "bench_pc_gbps"
min = 162.0

# Outline at RTL freeze: 2:1, long edge west, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 24800

# The pass that follows a PAUSE keeps one access per cycle, as every other
# pass does (design review row E7). The testbench prints pc_gbps_pause as
# the lower lane's rate over the first pass that follows a PAUSE, in
# accesses per cycle times 144 bits at 1.125 GHz.
[[goal]]
figure = "bench_pc_gbps_pause"
min = 162.0
