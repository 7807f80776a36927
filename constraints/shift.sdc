# ============================================================================
# shift.sdc
# Scan shift mode constraints at 200 MHz (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives every clock port at the shift rate.
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name rclk0    -period 5000 [get_ports rclk0]
create_clock -name rclk1    -period 5000 [get_ports rclk1]
create_clock -name pclk     -period 5000 [get_ports pclk]

# Forwarded write clock of lane 0: clk_core through the lane's clock gate
# (u_wlane0.u_launch.u_wclk_gate), which scan enable holds open.
create_generated_clock -name wclk0 -source [get_ports clk_core] -divide_by 1 [get_ports wclk0]
# Forwarded write clock of lane 1, likewise.
create_generated_clock -name wclk1 -source [get_ports clk_core] -divide_by 1 [get_ports wclk1]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: every flop takes its scan input, every clock gate is open and every
# reset synchronizer follows its pin.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have a typical view only, so they carry 10% at every corner.
foreach macro {fakeram7_64x28 fakeram_256x64 fakeram7_256x32} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

set core_mean  [at_mean_arrival clk_core]
set rclk0_mean [at_mean_arrival rclk0]
set rclk1_mean [at_mean_arrival rclk1]
set pclk_mean  [at_mean_arrival pclk]

# Every chain is shifted from the tester on the clk_core timing, and each
# scan port gets half a shift period.
set_input_delay  {*}$core_mean -max 2500 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_mean -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$core_mean -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_mean -min 0    [get_ports {scan_out[*]}]

# The lane ports carry no words while shifting and get half a shift period.
set lane_outputs [get_ports {wr0_data[*] wr0_cmd[*] wr1_data[*] wr1_cmd[*]}]
set_output_delay {*}$core_mean  -max 2500 $lane_outputs
set_output_delay {*}$core_mean  -min 0    $lane_outputs
set_input_delay  {*}$rclk0_mean -max 2500 [get_ports {rd0_data[*] rd0_valid}]
set_input_delay  {*}$rclk0_mean -min 0    [get_ports {rd0_data[*] rd0_valid}]
set_input_delay  {*}$rclk1_mean -max 2500 [get_ports {rd1_data[*] rd1_valid}]
set_input_delay  {*}$rclk1_mean -min 0    [get_ports {rd1_data[*] rd1_valid}]

# APB and the repair stream keep their functional budgets.
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$pclk_mean -max 4500 $apb_inputs
set_input_delay  {*}$pclk_mean -min 0    $apb_inputs
set_output_delay {*}$pclk_mean -max 4500 $apb_outputs
set_output_delay {*}$pclk_mean -min 0    $apb_outputs

set fuse_inputs  [get_ports fuse_ready]
set fuse_outputs [get_ports {fuse_valid fuse_data[*]}]
set_input_delay  {*}$core_mean -max 445 $fuse_inputs
set_input_delay  {*}$core_mean -min 0   $fuse_inputs
set_output_delay {*}$core_mean -max 445 $fuse_outputs
set_output_delay {*}$core_mean -min 0   $fuse_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# In test mode the reset pins reach the reset pipelines' outputs directly.
# They are still asynchronous, so their paths are bounded by one shift
# period, clock latency aside.
set reset_ports [get_ports {rst_core_n presetn}]
set_max_delay 5000 -ignore_clock_latency -from $reset_ports
# No removal or hold check: the tester holds the resets still while shifting.
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Receive FIFO crossings, rclk0 and rclk1 into clk_core
# ----------------------------------------------------------------------------

# The functional crossings keep their bounds, now one shift period. No chain
# crosses a clock domain.

# Registers are named by regular expressions with [./] between levels: the
# flat netlist joins levels with a dot, and synthesis puts a slash behind
# each module that it keeps.

set pointer0_from [get_cells -regexp {u_rlane0[./]u_fifo[./]write_pointer.*}]
set pointer0_to   [get_pins -regexp {u_rlane0[./]u_fifo[./]u_pointer_sync[./]first_stage.*/D}]
# Lane 0 write pointer, Johnson coded, into its two-flop synchronizer.
set_max_delay 5000 -ignore_clock_latency -from $pointer0_from -to $pointer0_to
# Synchronizer input: either value is taken.
set_false_path -hold -from $pointer0_from -to $pointer0_to

set words0_from [get_cells -regexp {u_rlane0[./]u_fifo[./]g_entry.*data.*}]
set words0_to   [get_pins -regexp {u_rlane0[./]u_fifo[./]word.*/D}]
# Lane 0 FIFO entries into the received-word register, read only after the
# synchronized pointer has passed the entry.
set_max_delay 5000 -ignore_clock_latency -from $words0_from -to $words0_to
# The entry is still when it is read.
set_false_path -hold -from $words0_from -to $words0_to

set pointer1_from [get_cells -regexp {u_rlane1[./]u_fifo[./]write_pointer.*}]
set pointer1_to   [get_pins -regexp {u_rlane1[./]u_fifo[./]u_pointer_sync[./]first_stage.*/D}]
# Lane 1 write pointer, Johnson coded, into its two-flop synchronizer.
set_max_delay 5000 -ignore_clock_latency -from $pointer1_from -to $pointer1_to
# Synchronizer input: either value is taken.
set_false_path -hold -from $pointer1_from -to $pointer1_to

set words1_from [get_cells -regexp {u_rlane1[./]u_fifo[./]g_entry.*data.*}]
set words1_to   [get_pins -regexp {u_rlane1[./]u_fifo[./]word.*/D}]
# Lane 1 FIFO entries into the received-word register, read only after the
# synchronized pointer has passed the entry.
set_max_delay 5000 -ignore_clock_latency -from $words1_from -to $words1_to
# The entry is still when it is read.
set_false_path -hold -from $words1_from -to $words1_to

# ----------------------------------------------------------------------------
# APB crossings, pclk and clk_core
# ----------------------------------------------------------------------------

set request_from [get_cells -regexp {u_apb[./]request_toggle.*}]
set request_to   [get_pins -regexp {u_apb[./]u_request_sync[./]first_stage.*/D}]
# Request toggle into the core's two-flop synchronizer.
set_max_delay 5000 -ignore_clock_latency -from $request_from -to $request_to
# Synchronizer input: either value is taken.
set_false_path -hold -from $request_from -to $request_to

set held_request [get_cells -regexp {u_apb[./]bus_(write|address|wdata).*}]
# Address, data and direction held in pclk registers, read by the core only
# after the request toggle has been synchronized.
set_max_delay 5000 -ignore_clock_latency -from $held_request -to [get_clocks clk_core]
# Held still while they are read.
set_false_path -hold -from $held_request -to [get_clocks clk_core]

set acknowledge_from [get_cells -regexp {u_apb[./]response_toggle.*}]
set acknowledge_to   [get_pins -regexp {u_apb[./]u_acknowledge_sync[./]first_stage.*/D}]
# Acknowledge toggle into the pclk two-flop synchronizer.
set_max_delay 5000 -ignore_clock_latency -from $acknowledge_from -to $acknowledge_to
# Synchronizer input: either value is taken.
set_false_path -hold -from $acknowledge_from -to $acknowledge_to

set held_response [get_cells -regexp {u_apb[./]response_(data|error).*}]
# Read data and error held in core registers, taken by pclk only after the
# acknowledge toggle has been synchronized.
set_max_delay 5000 -ignore_clock_latency -from $held_response -to [get_clocks pclk]
# Held still while they are read.
set_false_path -hold -from $held_response -to [get_clocks pclk]
