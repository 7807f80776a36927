# ============================================================================
# views_manifest.tcl
# Manifest of the hand-off views
# ============================================================================

# Run in tclsh:
#   tclsh scripts/views_manifest.tcl MANIFEST MADE_DIR FILE...
# Each file has a record in MADE_DIR, written by the rule that made it,
# holding the commit, the run and the layout file it was made from.

package require csv

if { [llength $argv] < 3 } {
  puts stderr "usage: views_manifest.tcl MANIFEST MADE_DIR FILE..."
  exit 2
}
lassign $argv manifest made_dir
set files [lrange $argv 2 end]

# ----------------------------------------------------------------------------
# Kinds of view, by file name
# ----------------------------------------------------------------------------

set block_pattern  {runnel_mbist_(?:1300|1125)}
set corner_pattern {(SS|TT|FF)}
set mode_pattern   {(func|shift)}
set kinds [list \
  "^${block_pattern}\\.gds\$"                                 "GDS, as streamed by the flow" \
  "^${block_pattern}\\.lef\$"                                 "abstract LEF" \
  "^${block_pattern}\\.v\$"                                   "netlist, routed, without fill, decap and tap cells" \
  "^${block_pattern}_physical\\.v\$"                          "netlist, routed, with fill, decap and tap cells and supplies" \
  "^${block_pattern}_${corner_pattern}_${mode_pattern}\\.lib\$" "Liberty timing model" \
  "^${block_pattern}_${corner_pattern}\\.spef\$"              "parasitics" \
  "^${block_pattern}_${mode_pattern}\\.sdc\$"                 "constraints, resolved" \
  "^${block_pattern}_pin_order\\.csv\$"                       "pin order" \
  "^${block_pattern}_lane_skew_${corner_pattern}\\.rpt\$"     "lane data-to-clock skew report"]

# ----------------------------------------------------------------------------
# One row a file
# ----------------------------------------------------------------------------

set faults {}
set rows {}
foreach file $files {
  set name [file tail $file]
  if { ![file isfile $file] || [file size $file] == 0 } {
    lappend faults "$name is missing or empty"
    continue
  }
  set record [file join $made_dir $name]
  if { ![file readable $record] } {
    lappend faults "$name has no record of the run that made it"
    continue
  }
  set text [open $record]
  set fields [split [string trim [read $text] \n] \t]
  close $text
  if { [llength $fields] != 3 } {
    lappend faults "$record: cannot read its record"
    continue
  }
  lassign $fields commit run source

  set view {}
  set corner {}
  set mode {}
  foreach {pattern kind} $kinds {
    if { [regexp $pattern $name -> first second] } {
      set view $kind
      if { [regexp "^$corner_pattern\$" $first] } {
        set corner $first
        set mode $second
      } else {
        set mode $first
      }
      break
    }
  }
  if { $view eq "" } {
    lappend faults "$name is no view of the hand-off set"
    continue
  }
  set sha256 [lindex [exec sha256sum $file] 0]
  lappend rows [list $name $view $corner $mode $commit $run $source $sha256]
}

if { [llength $faults] } {
  foreach fault $faults { puts "Manifest: $fault" }
  exit 1
}

set text [open $manifest.new w]
puts $text [csv::join {file view corner mode commit run source sha256}]
foreach row $rows {
  puts $text [csv::join $row]
}
close $text
file rename -force $manifest.new $manifest
puts "Manifest: [llength $rows] files in [file tail $manifest]"
