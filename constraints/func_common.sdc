# ============================================================================
# func_common.sdc
# Functional mode constraints of both speed grades (ps, fF)
# ============================================================================

# The grade's file sets core_period and fuse_budget before it reads this one.
foreach grade_value {core_period fuse_budget} {
  if {![info exists $grade_value]} {
    error "func_common.sdc: $grade_value is not set; read a grade's SDC"
  }
}
set half_period [expr {$core_period / 2.0}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name rclk0    -period $core_period [get_ports rclk0]
create_clock -name rclk1    -period $core_period [get_ports rclk1]
create_clock -name pclk     -period 10000        [get_ports pclk]

# Forwarded write clock of lane 0: clk_core through the lane's clock gate
# (u_wlane0.u_launch.u_wclk_gate), held open after reset, so the lane's data
# is timed against the clock at its own pin.
create_generated_clock -name wclk0 -source [get_ports clk_core] -divide_by 1 [get_ports wclk0]
# Forwarded write clock of lane 1, likewise.
create_generated_clock -name wclk1 -source [get_ports clk_core] -divide_by 1 [get_ports wclk1]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable and test mode are held at 0 in functional operation, so the
# clock gates follow their enables and the reset bypass is off.
set_case_analysis 0 [get_ports {scan_en test_mode}]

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
# Write lanes
# ----------------------------------------------------------------------------

# The PHY samples each word on the wclk edge that leaves with it, so every
# output must lie within 40 ps of that edge at the pins. Setup and hold are
# both checked on that one edge.
set lane0_outputs [get_ports {wr0_data[*] wr0_cmd[*]}]
set_output_delay -clock wclk0 -max -40 $lane0_outputs
set_output_delay -clock wclk0 -min  40 $lane0_outputs
# Setup on the launching edge, a period before the default capture edge, so
# the check is tighter than a single-cycle one.
set_multicycle_path -setup 0  -to $lane0_outputs
# Hold on the launching edge too, a period after the default, again tighter.
set_multicycle_path -hold  -1 -to $lane0_outputs

set lane1_outputs [get_ports {wr1_data[*] wr1_cmd[*]}]
set_output_delay -clock wclk1 -max -40 $lane1_outputs
set_output_delay -clock wclk1 -min  40 $lane1_outputs
# Setup on the launching edge, a period before the default capture edge, so
# the check is tighter than a single-cycle one.
set_multicycle_path -setup 0  -to $lane1_outputs
# Hold on the launching edge too, a period after the default, again tighter.
set_multicycle_path -hold  -1 -to $lane1_outputs

# ----------------------------------------------------------------------------
# Read lanes
# ----------------------------------------------------------------------------

# Data arrives within 60 ps of the rclk edge that launched it, at the pins,
# and is captured on the next edge.
set_input_delay -clock rclk0 -max  60 [get_ports {rd0_data[*] rd0_valid}]
set_input_delay -clock rclk0 -min -60 [get_ports {rd0_data[*] rd0_valid}]
set_input_delay -clock rclk1 -max  60 [get_ports {rd1_data[*] rd1_valid}]
set_input_delay -clock rclk1 -min -60 [get_ports {rd1_data[*] rd1_valid}]

# ----------------------------------------------------------------------------
# APB and repair stream
# ----------------------------------------------------------------------------

# Both budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set pclk_mean   [at_mean_arrival pclk]
set_input_delay  {*}$pclk_mean -max 4500 $apb_inputs
set_input_delay  {*}$pclk_mean -min 0    $apb_inputs
set_output_delay {*}$pclk_mean -max 4500 $apb_outputs
set_output_delay {*}$pclk_mean -min 0    $apb_outputs

set fuse_inputs  [get_ports fuse_ready]
set fuse_outputs [get_ports {fuse_valid fuse_data[*]}]
set core_mean    [at_mean_arrival clk_core]
set_input_delay  {*}$core_mean -max $fuse_budget $fuse_inputs
set_input_delay  {*}$core_mean -min 0   $fuse_inputs
set_output_delay {*}$core_mean -max $fuse_budget $fuse_outputs
set_output_delay {*}$core_mean -min 0   $fuse_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains are idle in functional mode. Each chain's ports get half a
# period of its own clock, so that nothing is left untimed.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay  {*}$core_mean -max $half_period $core_scan_in
set_input_delay  {*}$core_mean -min 0   $core_scan_in
set_output_delay {*}$core_mean -max $half_period $core_scan_out
set_output_delay {*}$core_mean -min 0   $core_scan_out

set rclk0_mean [at_mean_arrival rclk0]
set_input_delay  {*}$rclk0_mean -max $half_period [get_ports {scan_in[5]}]
set_input_delay  {*}$rclk0_mean -min 0   [get_ports {scan_in[5]}]
set_output_delay {*}$rclk0_mean -max $half_period [get_ports {scan_out[5]}]
set_output_delay {*}$rclk0_mean -min 0   [get_ports {scan_out[5]}]

set rclk1_mean [at_mean_arrival rclk1]
set_input_delay  {*}$rclk1_mean -max $half_period [get_ports {scan_in[6]}]
set_input_delay  {*}$rclk1_mean -min 0   [get_ports {scan_in[6]}]
set_output_delay {*}$rclk1_mean -max $half_period [get_ports {scan_out[6]}]
set_output_delay {*}$rclk1_mean -min 0   [get_ports {scan_out[6]}]

set_input_delay  {*}$pclk_mean -max 5000 [get_ports {scan_in[7]}]
set_input_delay  {*}$pclk_mean -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_mean -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_mean -min 0    [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_core_n and presetn assert asynchronously and are released through a
# reset synchronizer in each domain they reach. Their paths are bounded by
# one core period, clock latency aside.
set reset_ports [get_ports {rst_core_n presetn}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# No removal or hold check: every release is taken again by a synchronizer.
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Receive FIFO crossings, rclk0 and rclk1 into clk_core
# ----------------------------------------------------------------------------

# Each crossing is bounded by one period of the faster clock, clock latency
# aside, and has no hold check, since it ends in a synchronizer or in a word
# that stays still while its flag crosses.

# Registers are named by regular expressions with [./] between levels: the
# flat netlist joins levels with a dot, and synthesis puts a slash behind
# each module that it keeps.

set pointer0_from [get_cells -regexp {u_rlane0[./]u_fifo[./]write_pointer.*}]
set pointer0_to   [get_pins -regexp {u_rlane0[./]u_fifo[./]u_pointer_sync[./]first_stage.*/D}]
# Lane 0 write pointer, Johnson coded, into its two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from $pointer0_from -to $pointer0_to
# Synchronizer input: either value is taken.
set_false_path -hold -from $pointer0_from -to $pointer0_to

set words0_from [get_cells -regexp {u_rlane0[./]u_fifo[./]g_entry.*data.*}]
set words0_to   [get_pins -regexp {u_rlane0[./]u_fifo[./]word.*/D}]
# Lane 0 FIFO entries into the received-word register, read only after the
# synchronized pointer has passed the entry.
set_max_delay $core_period -ignore_clock_latency -from $words0_from -to $words0_to
# The entry is still when it is read.
set_false_path -hold -from $words0_from -to $words0_to

set pointer1_from [get_cells -regexp {u_rlane1[./]u_fifo[./]write_pointer.*}]
set pointer1_to   [get_pins -regexp {u_rlane1[./]u_fifo[./]u_pointer_sync[./]first_stage.*/D}]
# Lane 1 write pointer, Johnson coded, into its two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from $pointer1_from -to $pointer1_to
# Synchronizer input: either value is taken.
set_false_path -hold -from $pointer1_from -to $pointer1_to

set words1_from [get_cells -regexp {u_rlane1[./]u_fifo[./]g_entry.*data.*}]
set words1_to   [get_pins -regexp {u_rlane1[./]u_fifo[./]word.*/D}]
# Lane 1 FIFO entries into the received-word register, read only after the
# synchronized pointer has passed the entry.
set_max_delay $core_period -ignore_clock_latency -from $words1_from -to $words1_to
# The entry is still when it is read.
set_false_path -hold -from $words1_from -to $words1_to

# ----------------------------------------------------------------------------
# APB crossings, pclk and clk_core
# ----------------------------------------------------------------------------

set request_from [get_cells -regexp {u_apb[./]request_toggle.*}]
set request_to   [get_pins -regexp {u_apb[./]u_request_sync[./]first_stage.*/D}]
# Request toggle into the core's two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from $request_from -to $request_to
# Synchronizer input: either value is taken.
set_false_path -hold -from $request_from -to $request_to

set held_request [get_cells -regexp {u_apb[./]bus_(write|address|wdata).*}]
# Address, data and direction held in pclk registers, read by the core only
# after the request toggle has been synchronized.
set_max_delay $core_period -ignore_clock_latency -from $held_request -to [get_clocks clk_core]
# Held still while they are read.
set_false_path -hold -from $held_request -to [get_clocks clk_core]

set acknowledge_from [get_cells -regexp {u_apb[./]response_toggle.*}]
set acknowledge_to   [get_pins -regexp {u_apb[./]u_acknowledge_sync[./]first_stage.*/D}]
# Acknowledge toggle into the pclk two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from $acknowledge_from -to $acknowledge_to
# Synchronizer input: either value is taken.
set_false_path -hold -from $acknowledge_from -to $acknowledge_to

set held_response [get_cells -regexp {u_apb[./]response_(data|error).*}]
# Read data and error held in core registers, taken by pclk only after the
# acknowledge toggle has been synchronized.
set_max_delay $core_period -ignore_clock_latency -from $held_response -to [get_clocks pclk]
# Held still while they are read.
set_false_path -hold -from $held_response -to [get_clocks pclk]
