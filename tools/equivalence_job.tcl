#!/usr/bin/env tclsh
# ============================================================================
# equivalence_job.tcl
# Inputs and job file of the equivalence check
# ============================================================================

if { [llength $argv] != 8 } {
  puts stderr "usage: equivalence_job.tcl FOLDER NETLIST TOP CLOCKS LIBERTY STAGES BUDGET_S THREADS"
  exit 2
}
lassign $argv folder netlist top clocks liberty stages budget threads

# The checker takes no input from its own folder and no path through a link,
# so the inputs are real copies one folder below the job.
set folder [file normalize $folder]
set inputs $folder/in
file mkdir $inputs

# ----------------------------------------------------------------------------
# Netlist without the scan outputs
# ----------------------------------------------------------------------------

set file [open $netlist r]
set text [read $file]
close $file

if { ![regexp {module\s+\S+\s*\(([^;]*)\);} $text -> ports] } {
  puts stderr "equivalence_job: no module header in $netlist"
  exit 1
}
set kept [lsearch -all -inline -not -regexp [split $ports ,] {^\s*scan_out\s*$}]
set text [string map [list $ports [join $kept ,]] $text]
if { [regsub {\n\s*output\s+\[7:0\]\s+scan_out\s*;} $text "\n  wire \[7:0\] scan_out;" text] != 1 } {
  puts stderr "equivalence_job: no scan_out output in $netlist"
  exit 1
}

set file [open $inputs/net.v w]
puts -nonewline $file $text
close $file

# ----------------------------------------------------------------------------
# Hints and libraries
# ----------------------------------------------------------------------------

file delete -force $inputs/stages
file copy $stages $inputs/stages

# Macros come with their Liberty views, so they are compared at their pins.
set cells [lmap lib $liberty { string cat ' [file normalize $lib] ' }]

# An x in the reference may take any value where the RTL leaves values free.
set golden_x free
set findings [open $inputs/ref.v.findings r]
while { [gets $findings line] >= 0 } {
  if { [lindex $line 0] in {x undriven full_case parallel_case} } {
    set golden_x dont_care
  }
}
close $findings

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $cells {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: $budget"
puts $job "report_json: report.json"
close $job
