# ============================================================================
# revision_place.tcl
# Revision tie cell pairs fixed beside their readers
# ============================================================================

# The flow sources this file inside a procedure; the procedures below share
# these variables.
global block dbu row_h site_w fixed

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]

# ----------------------------------------------------------------------------
# Pairs and their readers
# ----------------------------------------------------------------------------

# Each bit's pair stands where the global placement put the gates that read
# its net, in the register file's read multiplexer.
set pairs {}
foreach constant $::env(REVISION_CONSTANTS) {
  for { set bit 0 } { [$block findInst "$constant.g_bit\[$bit\].u_high"] ne "NULL" } { incr bit } {
    set high [$block findInst "$constant.g_bit\[$bit\].u_high"]
    set low  [$block findInst "$constant.g_bit\[$bit\].u_low"]
    if { $low eq "NULL" || ![$high isDoNotTouch] || ![$low isDoNotTouch] } {
      error "revision_place: pair $constant bit $bit incomplete or not dont_touch"
    }
    set readers {}
    foreach inst [list $high $low] {
      foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if { [$iterm getInst] ne $inst } {
          lappend readers [$iterm getInst]
        }
      }
    }
    if { [llength $readers] == 0 } {
      error "revision_place: nothing reads $constant bit $bit"
    }
    set x_sum 0
    set y_sum 0
    foreach inst $readers {
      set box [$inst getBBox]
      incr x_sum [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr y_sum [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    lappend pairs [list "$constant bit $bit" $high $low \
      [expr { $x_sum / [llength $readers] }] [expr { $y_sum / [llength $readers] }]]
  }
}
if { [llength $pairs] == 0 } {
  error "revision_place: no tie cell pair under $::env(REVISION_CONSTANTS)"
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Spans of the fixed cells in each row, by its lower edge; cells that
# placement still moves give way to the pairs at legalization.
set fixed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Row that holds x to x + width at y free of fixed cells, or NULL
proc free_row { x y width } {
  global block fixed
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] != $y || $x < [$box xMin] || $x + $width > [$box xMax] } {
      continue
    }
    if { [dict exists $fixed $y] } {
      foreach span [dict get $fixed $y] {
        if { [lindex $span 0] < $x + $width && $x < [lindex $span 1] } {
          return NULL
        }
      }
    }
    return $row
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The tie-high cell stands on the west, the tie-low cell beside it, on the
# free sites nearest the readers' centre, and both stay there.
set core     [$block getCoreArea]
set record   {}
set farthest 0
foreach pair $pairs {
  lassign $pair label high low x y
  set width [expr { [[$high getMaster] getWidth] + [[$low getMaster] getWidth] }]
  set x0 [expr { [$core xMin] + (($x - [$core xMin] - $width / 2) / $site_w) * $site_w }]
  set y0 [expr { [$core yMin] + (($y - [$core yMin]) / $row_h) * $row_h }]
  set found NULL
  for { set ring 0 } { $ring < 40 && $found eq "NULL" } { incr ring } {
    foreach dy [list $ring [expr { -$ring }]] {
      foreach dx [list 0 $ring [expr { -$ring }]] {
        set site_x [expr { $x0 + $dx * 2 * $site_w }]
        set site_y [expr { $y0 + $dy * $row_h }]
        set row [free_row $site_x $site_y $width]
        if { $row ne "NULL" } {
          set found [list $row $site_x $site_y]
          break
        }
      }
      if { $found ne "NULL" } {
        break
      }
    }
  }
  if { $found eq "NULL" } {
    error "revision_place: no free sites near the readers of $label"
  }
  lassign $found row site_x site_y
  foreach inst [list $high $low] {
    $inst setOrient [$row getOrient]
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus FIRM
    dict lappend fixed $site_y [list $site_x [expr { $site_x + [[$inst getMaster] getWidth] }]]
    lappend record [list [$inst getName] [[$inst getMaster] getName] $site_x $site_y [$row getOrient]]
    incr site_x [[$inst getMaster] getWidth]
  }
  set middle   [expr { $site_x - $width / 2 }]
  set farthest [expr { max($farthest, abs($middle - $x) + abs($site_y + $row_h / 2 - $y)) }]
}

# The final stage checks the pairs against this record.
odb::dbStringProperty_create $block revision_cells [join $record "\n"]
puts [format "Revision cells: %d pairs fixed beside their readers, at most %.2f um from the readers' centre" \
  [llength $pairs] [expr { double($farthest) / $dbu }]]
