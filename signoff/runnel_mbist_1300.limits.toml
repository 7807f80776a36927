# Runnel-MBIST limits of the 1.3 GHz grade, from the specification
#
# The grade runs the PHY at 5.2 Gb/s in its 1:4 gear, so clk_core, rclk0/1
# and wclk0/1 run at 1.3 GHz. The lane windows, uncertainty, corners, IR
# drop, threshold mix, outline and routing are those of the 1.125 GHz grade.

kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM power estimates of the 1.125 GHz grade, scaled with the clock
[power.macro_mw]
fakeram_256x64 = 2.1
fakeram7_256x32 = 1.4
fakeram7_64x28 = 0.7

# Clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "rclk*"
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "wclk*"
modes = ["func"]
period_ns = 0.769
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

# Repair stream on clk_core: the specification's 445 ps at either grade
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

# Throughput of each pseudo-channel. The testbench prints each pc_gbps
# figure as its accesses per core cycle times 144 bits at 1.125 GHz, so
# 162 Gb/s there is one access per cycle, which carries 187.2 Gb/s at
# 1.3 GHz.
[[goal]]
figure = "pc_gbps_1300"
value = "bench_pc_gbps / 162.0 * 187.2"
min = 187.2

[[goal]]
figure = "pc_gbps_four_sids_1300"
value = "bench_pc_gbps_four_sids / 162.0 * 187.2"
min = 187.2

[[goal]]
figure = "pc_gbps_down_1300"
value = "bench_pc_gbps_down / 162.0 * 187.2"
min = 187.2

[[goal]]
figure = "pc_gbps_read_write_1300"
value = "bench_pc_gbps_read_write / 162.0 * 187.2"
min = 187.2

[[goal]]
figure = "pc_gbps_sid_fastest_1300"
value = "bench_pc_gbps_sid_fastest / 162.0 * 187.2"
min = 187.2

[[goal]]
figure = "pc_gbps_refi34_1300"
value = "bench_pc_gbps_refi34 / 162.0 * 187.2"
min = 187.2

[[goal]]
figure = "pc_gbps_refi48_1300"
value = "bench_pc_gbps_refi48 / 162.0 * 187.2"
min = 187.2

# Outline of the die's slot: 2:1, long edge west, as at 1.125 GHz
[[goal]]
figure = "die_area_um2"
max = 24800

# The pass that follows a PAUSE keeps one access per cycle, as every other
# pass does (design review row E7), printed at 1.125 GHz like the others.
[[goal]]
figure = "pc_gbps_pause_1300"
value = "bench_pc_gbps_pause / 162.0 * 187.2"
min = 187.2
