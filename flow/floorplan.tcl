# ============================================================================
# floorplan.tcl
# TSV keep-out and macro placement
# ============================================================================

# The flow sources this file inside a procedure; the procedures below share
# these variables.
global block dbu core site_w row_h m4_origin m4_step m5_origin m5_step

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set die    [$block getDieArea]
set core   [$block getCoreArea]
set die_w  [expr { double([$die dx]) / $dbu }]
set die_h  [expr { double([$die dy]) / $dbu }]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]

# ============================================================================
# TSV keep-out
# ============================================================================

# The channel's TSV field: 30 um square, centred at mid-height, west side
# 30 um in from the west edge. No cells, no rows and no wiring below M6.
set keepout_size 30.0
set keepout_x0   30.0
set keepout_y0   [expr { $die_h / 2 - $keepout_size / 2 }]
set keepout_x1   [expr { $keepout_x0 + $keepout_size }]
set keepout_y1   [expr { $keepout_y0 + $keepout_size }]
set keepout [lmap value [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1] {
  expr { round($value * $dbu) }
}]
lassign $keepout kx0 ky0 kx1 ky1

odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $kx0 $ky0 $kx1 $ky1
}

# Rows through the keep-out are split at its edges, so that neither taps
# nor followpins enter it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $ky0 || [$box yMin] >= $ky1 || [$box xMax] <= $kx0 || [$box xMin] >= $kx1 } {
    continue
  }
  set site    [$row getSite]
  set site_w  [$site getWidth]
  set name    [$row getName]
  set orient  [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set west_sites [expr { ($kx0 - $row_x) / $site_w }]
  set east_x     [expr { $row_x + (($kx1 - $row_x + $site_w - 1) / $site_w) * $site_w }]
  set east_sites [expr { ([$box xMax] - $east_x) / $site_w }]
  odb::dbRow_destroy $row
  if { $west_sites > 0 } {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_w
  }
  if { $east_sites > 0 } {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_w
  }
}

puts [format "Keep-out: %.3f %.3f %.3f %.3f, placement and M1 to M5 blocked" \
  $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

# ============================================================================
# Macros
# ============================================================================

# Pins of every macro lie on its west edge on M4. A macro goes where its
# clk pin sits on an M4 track and its pin column on an M5 track, on the
# site and row grid, at or beyond the place asked for, one site or row at a
# time in the direction given.
set site      [[lindex [$block getRows] 0] getSite]
set site_w    [$site getWidth]
set row_h     [$site getHeight]
set m4_grid   [$block findTrackGrid [$tech findLayer M4]]
set m5_grid   [$block findTrackGrid [$tech findLayer M5]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step

proc place_on_grid { inst x y orient step_x step_y } {
  global block dbu site_w row_h m4_origin m4_step m5_origin m5_step core
  set master [$inst getMaster]
  set pin    [[$master findMTerm clk] getBBox]
  set pin_x  [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  if { $orient eq "MX" } {
    set pin_y [expr { [$master getHeight] - ([$pin yMin] + [$pin yMax]) / 2 }]
  } else {
    set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  }

  set x [expr { [$core xMin] + int(($step_x > 0 ? ceil(($x * $dbu - [$core xMin]) / double($site_w))
                                                 : floor(($x * $dbu - [$core xMin]) / double($site_w)))) * $site_w }]
  for { set tries 0 } { ($x + $pin_x - $m5_origin) % $m5_step != 0 } { incr tries } {
    if { $tries > 64 } {
      error "floorplan: no site puts the pins of [$inst getName] on M5 tracks"
    }
    incr x [expr { $step_x * $site_w }]
  }
  set y [expr { [$core yMin] + int(($step_y > 0 ? ceil(($y * $dbu - [$core yMin]) / double($row_h))
                                                 : floor(($y * $dbu - [$core yMin]) / double($row_h)))) * $row_h }]
  for { set tries 0 } { ($y + $pin_y - $m4_origin) % $m4_step != 0 } { incr tries } {
    if { $tries > 64 } {
      error "floorplan: no row puts the pins of [$inst getName] on M4 tracks"
    }
    incr y [expr { $step_y * $row_h }]
  }

  place_macro -macro_name [$inst getName] -location [list [expr { double($x) / $dbu }] \
    [expr { double($y) / $dbu }]] -orientation $orient -exact
  puts [format "Macro %-45s %-16s %8.3f %8.3f %s" [$inst getName] [$master getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] $orient]
  return [$inst getBBox]
}

proc find_macro { master_name pattern } {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "floorplan: [llength $found] instances of $master_name match $pattern"
  }
  return [lindex $found 0]
}

set halo      2.0
set log_w     16.72
set map_w     8.36
set log_gap   4.0
set east_room 14.5

# Log macros sit about 62 um from the west edge, beside the compare. The
# repair map follows across a channel for its pins, and the east strip
# keeps rows of at least 14 um, which get taps.
set log_x [expr { min(62.0, $core_x1 - $east_room - $halo - $map_w - $log_gap - $log_w) }]
set map_x [expr { $log_x + $log_w + $log_gap }]

foreach lane {0 1} {
  set log_even [find_macro fakeram_256x64  "*u_rlane${lane}*u_log_even*"]
  set log_odd  [find_macro fakeram_256x64  "*u_rlane${lane}*u_log_odd*"]
  set map      [find_macro fakeram7_256x32 "*u_rlane${lane}*u_map*"]

  # Lane 0 fills the south half upward from the core edge; lane 1 is its
  # mirror image from the north edge down, pins still facing west.
  if { $lane == 0 } {
    set box [place_on_grid $log_even $log_x $core_y0 R0 1 1]
    set top [expr { double([$box yMax]) / $dbu }]
    place_on_grid $log_odd $log_x $top R0 1 1
    place_on_grid $map $map_x $core_y0 R0 1 1
  } else {
    set box [place_on_grid $log_even $log_x [expr { $core_y1 - 42.0 }] MX 1 -1]
    set bottom [expr { double([$box yMin]) / $dbu }]
    place_on_grid $log_odd $log_x [expr { $bottom - 42.0 }] MX 1 -1
    place_on_grid $map $map_x [expr { $core_y1 - 42.0 }] MX 1 -1
  }
}

# The program store stands at mid-height in the east strip, a halo from
# the core edge, which leaves the east pins beside it a channel.
set prog [find_macro fakeram7_64x28 "*u_prog*"]
set prog_w [expr { double([[$prog getMaster] getWidth]) / $dbu }]
place_on_grid $prog [expr { $core_x1 - $halo - $prog_w }] [expr { $die_h / 2 + 1.0 }] R0 -1 1

# ----------------------------------------------------------------------------
# Halos and checks
# ----------------------------------------------------------------------------

set halo_dbu [expr { round($halo * $dbu) }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  $inst setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if { [$box xMax] + $halo_dbu > $kx0 && [$box xMin] - $halo_dbu < $kx1 &&
       [$box yMax] + $halo_dbu > $ky0 && [$box yMin] - $halo_dbu < $ky1 } {
    error "floorplan: [$inst getName] meets the keep-out"
  }
}
