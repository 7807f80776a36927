#!/usr/bin/env tclsh
# ============================================================================
# pin_order.tcl
# Writes the block's pin order, edge by edge
# ============================================================================

if { [llength $argv] != 1 } {
  puts stderr "usage: pin_order.tcl OUTPUT.csv"
  exit 2
}

set rows {}

# ----------------------------------------------------------------------------
# West edge: the two lanes in the PHY's bump order
# ----------------------------------------------------------------------------

# One DQ pin p of lane L carries write bits wrL_data[36*b+p] and read bits
# rdL_data[36*b+p] for the four beats b. Each pin's eight bits stand
# together, the command bits stand between the pin groups, and the lane's
# clocks and read valid stand in the middle, so that the forwarded and
# received clocks reach both ends of the lane alike.
proc lane_order { lane } {
  set order {}
  set command 0
  for { set dq 0 } { $dq < 36 } { incr dq } {
    if { $dq == 18 } {
      lappend order [list wclk$lane $lane {}]
      lappend order [list rclk$lane $lane {}]
      lappend order [list rd${lane}_valid $lane {}]
    }
    for { set beat 0 } { $beat < 4 } { incr beat } {
      lappend order [list "wr${lane}_data\[[expr { 36 * $beat + $dq }]\]" $lane $dq]
    }
    for { set beat 0 } { $beat < 4 } { incr beat } {
      lappend order [list "rd${lane}_data\[[expr { 36 * $beat + $dq }]\]" $lane $dq]
    }
    if { $dq % 3 != 2 } {
      lappend order [list "wr${lane}_cmd\[$command\]" $lane {}]
      incr command
    }
  }
  return $order
}

# Lane 0 runs north from the south end of the edge; lane 1 is its mirror
# image and runs south from the north end.
set west [concat [lane_order 0] [lreverse [lane_order 1]]]
set index 0
foreach entry $west {
  lassign $entry port lane dq
  lappend rows [list west $index $port $lane $dq]
  incr index
}

# ----------------------------------------------------------------------------
# East edge: test, repair stream, core clock and reset, APB
# ----------------------------------------------------------------------------

set east {}
for { set bit 0 } { $bit < 8 } { incr bit } {
  lappend east "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend east scan_en test_mode fuse_ready fuse_valid
for { set bit 0 } { $bit < 32 } { incr bit } {
  lappend east "fuse_data\[$bit\]"
}
lappend east rst_core_n clk_core pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr
for { set bit 0 } { $bit < 16 } { incr bit } {
  lappend east "apb_paddr\[$bit\]"
}
for { set bit 0 } { $bit < 32 } { incr bit } {
  lappend east "apb_pwdata\[$bit\]" "apb_prdata\[$bit\]"
}

set index 0
foreach port $east {
  lappend rows [list east $index $port {} {}]
  incr index
}

# ----------------------------------------------------------------------------
# File
# ----------------------------------------------------------------------------

set file [open [lindex $argv 0] w]
puts $file "# pin_order.csv, written by flow/pin_order.tcl"
puts $file "edge,order,port,lane,dq"
foreach row $rows {
  puts $file [join $row ,]
}
close $file
