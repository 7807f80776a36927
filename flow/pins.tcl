# ============================================================================
# pins.tcl
# Pin placement from the committed pin order
# ============================================================================

global layer track origin

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die_w [expr { double([[$block getDieArea] dx]) / $dbu }]
set die_h [expr { double([[$block getDieArea] dy]) / $dbu }]

set layer  M4
set grid   [$block findTrackGrid [$tech findLayer $layer]]
lassign [$grid getGridPatternY 0] track_origin track_count track_step
set track  [expr { double($track_step) / $dbu }]
set origin [expr { double($track_origin) / $dbu }]

set order [open $::env(PIN_ORDER_FILE) r]
array set lane_pins {}
set east_pins {}
while { [gets $order line] >= 0 } {
  if { [string match "#*" $line] || [string match "edge,*" $line] } {
    continue
  }
  lassign [split $line ,] edge index port lane
  if { [$block findBTerm $port] eq "NULL" } {
    error "pins: $port of the pin order is no port of the block"
  }
  if { $edge eq "west" } {
    lappend lane_pins($lane) $port
  } else {
    lappend east_pins $port
  }
}
close $order

proc put_pin { port x y } {
  global layer track origin
  set y [expr { $origin + round(($y - $origin) / $track) * $track }]
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# Each lane is centred on its half of the edge, at the widest pitch of
# whole M4 tracks up to 0.36 um that fits the half.
foreach lane {0 1} {
  set count [llength $lane_pins($lane)]
  set pitch [expr { min(floor(0.36 / $track), floor($die_h / 2 / $count / $track)) * $track }]
  set centre [expr { $die_h * (2 * $lane + 1) / 4.0 }]
  set start [expr { $centre - ($count - 1) * $pitch / 2.0 }]
  set index 0
  foreach port $lane_pins($lane) {
    put_pin $port 0.0 [expr { $start + $index * $pitch }]
    incr index
  }
  puts [format "Pins: lane %d, %d pins at %.3f um from %.3f to %.3f um" $lane $count $pitch \
    $start [expr { $start + ($count - 1) * $pitch }]]
}

# ----------------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------------

# clk_core sits at mid-height; the rest follow the order at twice the
# lane pitch.
set pitch [expr { 14 * $track }]
set clock [lsearch -exact $east_pins clk_core]
set index 0
foreach port $east_pins {
  put_pin $port $die_w [expr { $die_h / 2 + ($index - $clock) * $pitch }]
  incr index
}
puts [format "Pins: east, %d pins at %.3f um" [llength $east_pins] $pitch]

# Every port has its place.
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    error "pins: [$bterm getName] is not in the pin order"
  }
}
