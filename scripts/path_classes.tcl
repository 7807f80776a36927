# ============================================================================
# path_classes.tcl
# Failing paths of a layout sorted into classes
# ============================================================================

# Inputs from the environment: PATH_ODB, PATH_SDC, PATH_LIBS_SLOW and
# PATH_LIBS_FAST, PATH_RC (the platform's wire settings), PATH_MARGIN (ps,
# default 0), PATH_PARASITICS (placement or global_route), PATH_PROPAGATED
# (1 once the clock trees are built).

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(PATH_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(PATH_ODB)

# Port budgets count from the built tree's mean arrival once it exists.
set propagated [expr { [info exists ::env(PATH_PROPAGATED)] && $::env(PATH_PROPAGATED) }]
if { $propagated } {
  set ::clock_tree_built 1
}
read_sdc $::env(PATH_SDC)
source $::env(PATH_RC)
if { $propagated } {
  set_propagated_clock [all_clocks]
}

set margin 0
if { [info exists ::env(PATH_MARGIN)] } {
  set margin $::env(PATH_MARGIN)
}
set parasitics placement
if { [info exists ::env(PATH_PARASITICS)] } {
  set parasitics $::env(PATH_PARASITICS)
}
if { $parasitics eq "global_route" } {
  global_route -congestion_iterations 0 -allow_congestion
}
estimate_parasitics -$parasitics

# Unit of a pin: the first two levels of its instance, or the port
proc unit_of { pin } {
  set name [get_full_name $pin]
  if { [get_property $pin is_port] } {
    regsub {\[.*} $name {} name
    return "port:$name"
  }
  set parts [split [regsub {/[^/]*$} $name {}] "."]
  set unit [lindex $parts 0]
  if { [llength $parts] > 2 && [string match u_* [lindex $parts 1]] } {
    append unit ".[lindex $parts 1]"
  }
  if { ![string match u_* $unit] } {
    set unit "(top)"
  }
  return $unit
}

# Kind of an endpoint or startpoint: port, macro or register
proc kind_of { pin } {
  if { [get_property $pin is_port] } {
    return port
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match fakeram* $cell] } {
    return macro
  }
  return reg
}

# ----------------------------------------------------------------------------
# Classes at each corner and check
# ----------------------------------------------------------------------------

foreach {check delay corner} {setup max slow hold min fast} {
  set classes {}
  set paths [find_timing_paths -corner $corner -path_delay $delay -slack_max $margin \
               -group_path_count 200000 -endpoint_path_count 1]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set slack [get_property $path slack]
    set class "[kind_of $start] [unit_of $start] -> [kind_of $end] [unit_of $end]"
    if { ![dict exists $classes $class] } {
      dict set classes $class [list 0 $slack {}]
    }
    lassign [dict get $classes $class] count worst example
    incr count
    if { $slack <= $worst } {
      set worst $slack
      set example "[get_full_name $start] -> [get_full_name $end]"
    }
    dict set classes $class [list $count $worst $example]
  }

  puts "Paths $check ($corner corner, slack below $margin ps): [llength $paths] endpoints"
  set rows {}
  dict for {class figures} $classes {
    lappend rows [list $class {*}$figures]
  }
  foreach row [lsort -real -index 2 $rows] {
    lassign $row class count worst example
    puts [format "  %8.1f %6d  %s" $worst $count $class]
    puts "                   $example"
  }
}
