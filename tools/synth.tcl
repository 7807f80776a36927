# ============================================================================
# synth.tcl
# Synthesis of the block with gatesyn
# ============================================================================

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "synth.tcl: $name is not set"
  }
  return [string trim $::env($name)]
}

set top     [setting SYNTH_TOP]
set out     [setting SYNTH_OUT]
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner cells first, for the units, and the macros' views last.
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}

set_dont_use [setting SYNTH_DONT_USE]

lassign [setting SYNTH_TIE_CELLS] tie_high high_pin tie_low low_pin
set_tie_cells -high [list $tie_high $high_pin] -low [list $tie_low $low_pin]

# ----------------------------------------------------------------------------
# Design and settings
# ----------------------------------------------------------------------------

read_rtl -top $top {*}[setting SYNTH_SOURCES]

# Registers keep their names, values and polarity for the equivalence check
# and the sign-off's register mapping.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count [setting SYNTH_THREADS]

# Modules are optimised across their borders, and their cells are then
# grouped back into them, so that the flat netlist names every cell by unit.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Clock gates that the text instantiates stay, also those held open.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if { [llength $gates] > 0 } {
  set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synchronizer instances, for the scan swap
# ----------------------------------------------------------------------------

set sync_file [open $out/synchronizers.txt w]
foreach module [setting SYNTH_SYNC_MODULES] {
  # Modules with parameters are named module__hash.
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $module || ref_name =~ ${module}__*"] {
    puts $sync_file "$module [string map {/ .} [get_full_name $cell]]"
  }
}
close $sync_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file delete -force $out/stages
synthesize -effort [setting SYNTH_EFFORT] -stages $out/stages

write_netlist -flat -paths $out/$top.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
write_register_record -flat $out/registers.tsv

# Cell count and area by unit, from the instance names of the flat netlist
array set cell_area {}
foreach lib_cell [get_lib_cells */*] {
  set cell_area([get_name $lib_cell]) [get_property $lib_cell area]
}

set depth [setting SYNTH_UNIT_DEPTH]
array set count {}
array set area {}
array set vt_count {}
set total 0
set netlist [open $out/$top.v r]
while { [gets $netlist line] >= 0 } {
  if { ![regexp {^\s+([A-Za-z0-9_]+)\s+\\?(\S+)\s+\($} $line -> master name] } {
    continue
  }
  if { ![info exists cell_area($master)] } {
    continue
  }
  set path [split $name .]
  set unit [join [lrange $path 0 [expr { min($depth, [llength $path] - 1) - 1 }]] .]
  if { $unit eq "" } {
    set unit (top)
  }
  if { ![info exists count($unit)] } {
    set count($unit) 0
    set area($unit) 0.0
  }
  incr count($unit)
  set area($unit) [expr { $area($unit) + $cell_area($master) }]
  set vt macro
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt
  if { ![info exists vt_count($vt)] } {
    set vt_count($vt) 0
  }
  incr vt_count($vt)
  incr total
}
close $netlist

set report [open $out/units.txt w]
puts $report [format "%-40s %8s %12s" unit cells area_um2]
set total_area 0.0
foreach unit [lsort [array names count]] {
  puts $report [format "%-40s %8d %12.2f" $unit $count($unit) $area($unit)]
  set total_area [expr { $total_area + $area($unit) }]
}
puts $report [format "%-40s %8d %12.2f" total $total $total_area]
puts $report ""
puts $report [format "%-40s %8s %12s" threshold cells share_pct]
foreach vt [lsort [array names vt_count]] {
  puts $report [format "%-40s %8d %12.1f" $vt $vt_count($vt) [expr { 100.0 * $vt_count($vt) / $total }]]
}
close $report
