# ============================================================================
# views_arcs.tcl
# Arcs of one corner's timing model, against the slow one
# ============================================================================

set corner $::env(ARCS_CORNER)
read_liberty $::env(ARCS_LIB)

# ----------------------------------------------------------------------------
# The block in a small frame
# ----------------------------------------------------------------------------

set frame [file rootname $::env(ARCS_OUT)]_frame.v
set text [open $frame w]
puts $text "module arcs_frame (clk_core, pclk, wr0_data, apb_pwdata);
  input clk_core;
  input pclk;
  output \[143:0\] wr0_data;
  input \[31:0\] apb_pwdata;
  runnel_mbist u_block (.clk_core(clk_core), .pclk(pclk), .wr0_data(wr0_data), .apb_pwdata(apb_pwdata));
endmodule"
close $text
read_verilog $frame
link_design arcs_frame

create_clock -name clk_core -period 888 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_input_transition 10 [all_inputs]
set_load 10 [all_outputs]
set_input_delay 0 -clock pclk [get_ports {apb_pwdata[*]}]
set_output_delay 0 -clock clk_core [get_ports {wr0_data[*]}]

# The model holds the block's own clock tree, which counts only with
# propagated clocks.
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock to output of wr0_data[0], setup of apb_pwdata[0]
# ----------------------------------------------------------------------------

# Each search frees the paths of the one before, so the arrival and slack of
# a path are taken at once.
proc path_times { args } {
  set path [lindex [find_timing_paths {*}$args] 0]
  if { $path eq "" } {
    puts "views_arcs: no path $args in $::env(ARCS_LIB)"
    exit 1
  }
  list [get_property [lindex [get_property $path points] end] arrival] [get_property $path slack]
}

lassign [path_times -to [get_ports {wr0_data[0]}] -path_delay max] output_late
lassign [path_times -to [get_ports {wr0_data[0]}] -path_delay min] output_early

# The setup time is what the period leaves of the required time.
lassign [path_times -from [get_ports {apb_pwdata[0]}] -path_delay max] input_arrival input_slack
set apb_setup [expr {10000 - $input_arrival - $input_slack}]

set figures [dict create \
  clock_to_output_late  $output_late \
  clock_to_output_early $output_early \
  apb_setup             $apb_setup]

set text [open $::env(ARCS_OUT) w]
dict for {name value} $figures {
  puts $text "$name $value"
  puts [format "%-4s %-24s %8.1f ps" $corner $name $value]
}
close $text

# ----------------------------------------------------------------------------
# Against the slow corner
# ----------------------------------------------------------------------------

if { [info exists ::env(ARCS_SLOW)] && $::env(ARCS_SLOW) ne "" } {
  set text [open $::env(ARCS_SLOW)]
  set slow [dict create {*}[read $text]]
  close $text
  set slower {}
  dict for {name value} $figures {
    if { $value >= [dict get $slow $name] } {
      lappend slower "$name [format %.1f $value] ps, SS [format %.1f [dict get $slow $name]] ps"
    }
  }
  if { [llength $slower] > 0 } {
    puts "views_arcs: FAIL, $corner is not faster than SS: [join $slower {; }]"
    exit 1
  }
  puts "views_arcs: $corner is faster than SS on every arc"
}
