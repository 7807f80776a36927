# ============================================================================
# clock_report.tcl
# Clock skew, insertion and lane skew at one corner
# ============================================================================

# Run by 'make clock-report', one corner a session.

set corner         $::env(REPORT_CORNER)
set def_file       $::env(ROUTED_DEF)
set lef_files      $::env(LEF_FILES)
set liberty_files  $::env(LIBERTY_FILES)
set sdc_file       $::env(CONSTRAINTS)
set rules_file     $::env(EXTRACTION_RULES)
set rc_file        $::env(RC_SETTINGS)
set work_dir       $::env(WORK_DIR)
set report_dir     $::env(REPORT_DIR)

set missing {}
foreach file [concat [list $def_file $sdc_file $rules_file $rc_file] $lef_files $liberty_files] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing] || ![llength $lef_files] || ![llength $liberty_files]} {
  puts "Error: cannot read [join $missing {, }] ([llength $lef_files] LEF and [llength $liberty_files] Liberty files given)"
  exit 1
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# The script's own test tightens them through the environment.
proc limit {name value} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $value
}

set skew_limit        [limit SKEW_LIMIT_PS 80]
set insertion_limit   [limit INSERTION_LIMIT_PS 350]
set write_window      [limit WRITE_WINDOW_PS 40]
set read_window       [limit READ_WINDOW_PS 60]
set setup_uncertainty 27
set hold_uncertainty  8

set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "Miss: $::corner $text"
}

# ----------------------------------------------------------------------------
# Layout, libraries and parasitics
# ----------------------------------------------------------------------------

foreach file $lef_files { read_lef $file }
foreach file $liberty_files { read_liberty $file }
read_def $def_file

# The technology LEF gives the vias no resistance, so the platform's RC
# settings are read first. Extraction then takes each cut layer's resistance
# from the database. ASAP7 has one set of extraction rules, and both corners
# take the same RC.
source $rc_file
file mkdir $work_dir
set spef_file [file join $work_dir $corner.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_file
write_spef $spef_file
read_spef $spef_file

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------

# Rising-edge flops and SRAM clock pins are the sinks. Clock gates and the
# forwarded clock ports are nodes of the tree, and the flops behind a gate
# count with the gate's delay.
set sram_pins [get_pins -of_objects [get_cells -filter "is_memory == 1" *] -filter "name == clk"]

# Groups of sinks shown apart, by instance name
set groups {
  clk_core {{write lane 0 launch flops} u_wlane0.u_launch.wr_*
            {write lane 1 launch flops} u_wlane1.u_launch.wr_*}
  rclk0    {{capture flops} u_rlane0.u_capture.*}
  rclk1    {{capture flops} u_rlane1.u_capture.*}
}

proc arrival {pin minmax edge} {
  set value [get_property $pin arrival_${minmax}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e5} {
    error "no $minmax $edge arrival at [get_full_name $pin]"
  }
  return $value
}

# {count mean min max skew earliest latest} over the pins' rising arrivals
proc spread {pins minmax} {
  set times [lmap pin $pins { list [arrival $pin $minmax rise] [get_full_name $pin] }]
  set times [lsort -real -index 0 $times]
  set sum 0.0
  foreach entry $times { set sum [expr {$sum + [lindex $entry 0]}] }
  lassign [lindex $times 0] low first
  lassign [lindex $times end] high last
  list [llength $times] [expr {$sum / [llength $times]}] $low $high [expr {$high - $low}] $first $last
}

set clock_rows {}
foreach clock {clk_core rclk0 rclk1} {
  set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  if {![llength $pins]} { error "no register is clocked by $clock" }
  set members [dict create]
  foreach {label pattern} [dict get $groups $clock] {
    dict set members $label {}
  }
  if {$clock eq "clk_core"} {
    if {![llength $sram_pins]} { error "no SRAM clock pin found" }
    dict set members {SRAM clock pins} $sram_pins
  }
  dict set members {other flops} {}
  foreach pin $pins {
    set label {other flops}
    foreach {name pattern} [dict get $groups $clock] {
      if {[string match $pattern [get_full_name [$pin instance]]]} { set label $name }
    }
    dict lappend members $label $pin
  }
  if {$clock eq "clk_core"} {
    lappend pins {*}$sram_pins
  }

  foreach side {late early} {
    set minmax [expr {$side eq "late" ? "max" : "min"}]
    lappend clock_rows [list $clock {all sinks} $side {*}[spread $pins $minmax]]
    dict for {label group_pins} $members {
      if {[llength $group_pins]} {
        lappend clock_rows [list $clock $label $side {*}[spread $group_pins $minmax]]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

proc header {report title limits} {
  puts $report "$title at the $::corner corner"
  puts $report ""
  puts $report [format "%-12s %s" Layout $::def_file]
  puts $report [format "%-12s %s" Libraries "[llength $::liberty_files] Liberty files, $::corner cells, typical SRAM views"]
  puts $report [format "%-12s %s" Parasitics "extracted from the layout by openroad, rules [file tail $::rules_file]"]
  puts $report [format "%-12s %s" Constraints "$::sdc_file, clocks propagated"]
  puts $report [format "%-12s %s" Limits [lindex $limits 0]]
  foreach line [lrange $limits 1 end] { puts $report [format "%-12s %s" "" $line] }
  puts $report ""
}

file mkdir $report_dir
set report [open [file join $report_dir clock_$corner.rpt] w]
header $report "Clock skew and insertion" [list "skew $skew_limit ps, insertion $insertion_limit ps" \
  "(Runnel-MBIST specification, section 4.1 Clocks)"]

puts $report "Arrivals are those of the rising edge at each sink, counted from the clock's"
puts $report "port, late and early with the constraints' 5% derate. Insertion is the"
puts $report "arrival, and skew the latest less the earliest arrival over the sinks."
puts $report ""
puts $report "The sinks are the clock pins of every rising-edge flop that the clock"
puts $report "reaches, the write lanes' launch flops on their spines and the flops behind"
puts $report "clock gates included, and for clk_core the SRAM clock pins. Clock gates, the"
puts $report "write lanes' forwarding gates and the wclk ports are nodes of the tree and"
puts $report "are not counted."
puts $report ""
puts $report [format "%-9s %-26s %-7s %6s %8s %8s %8s %8s" Clock Sinks Arrival Count Mean Min Max Skew]
puts $report [string repeat - 86]
foreach row $clock_rows {
  lassign $row clock label side count mean low high skew
  puts $report [format "%-9s %-26s %-7s %6d %8.1f %8.1f %8.1f %8.1f" $clock $label $side $count $mean $low $high $skew]
}
puts $report ""

puts $report [format "%-9s %-7s %8s %9s %-7s  %s" Clock Arrival Skew Insertion Result "Earliest and latest sink"]
puts $report [string repeat - 86]
foreach row $clock_rows {
  lassign $row clock label side count mean low high skew first last
  if {$label ne "all sinks"} continue
  set met [expr {$skew <= $skew_limit && $high <= $insertion_limit}]
  puts $report [format "%-9s %-7s %8.1f %9.1f %-7s  %s" $clock $side $skew $high [expr {$met ? "met" : "MISSED"}] $first]
  puts $report [format "%-44s  %s" "" $last]
  if {$skew > $skew_limit} { miss "$clock skew [format %.1f $skew] ps ($side) over $skew_limit ps" }
  if {$high > $insertion_limit} { miss "$clock insertion [format %.1f $high] ps ($side) over $insertion_limit ps at $last" }
  if {$side eq "late"} {
    puts [format "Clock: %s %-8s skew %5.1f ps, insertion %5.1f mean, %5.1f to %5.1f ps, %d sinks" \
      $corner $clock $skew $mean $low $high $count]
  }
}
close $report

# ----------------------------------------------------------------------------
# Write lanes
# ----------------------------------------------------------------------------

# Common path credit (CRPR) and clock of the worst check at an output, from
# its JSON report, which alone gives the credit. The credit carries the sign
# by which it moves the clock arrival, negative for hold.
proc output_check {pin edge minmax} {
  sta::redirect_string_begin
  report_checks -${edge}_to $pin -path_delay $minmax -format json
  set text [sta::redirect_string_end]
  if {![regexp {"target_clock": "([^"]+)"} $text -> clock] ||
      ![regexp {"crpr": ([-+.0-9e]+)} $text -> credit]} {
    error "no timed $minmax path to [get_full_name $pin] ($edge)"
  }
  list [sta::time_sta_ui $credit] $clock
}

set late_limit  [expr {$write_window - $setup_uncertainty}]
set early_limit [expr {$hold_uncertainty - $write_window}]
set write_rows {}
set write_lanes {}
foreach lane {0 1} {
  set names [lsort -dictionary [lmap port [get_ports "wr${lane}_data\[*\] wr${lane}_cmd\[*\]"] { get_full_name $port }]]
  if {[llength $names] != 168} { error "lane $lane has [llength $names] write outputs, not 168" }
  set wclk [sta::find_pin wclk$lane]
  set clock_early [arrival $wclk min rise]
  set clock_late  [arrival $wclk max rise]
  set lowest {}
  set highest {}
  foreach name $names {
    set pin [sta::find_pin $name]
    foreach edge {rise fall} {
      set data_early [arrival $pin min $edge]
      set data_late  [arrival $pin max $edge]
      lassign [output_check $pin $edge min] hold_credit early_clock
      lassign [output_check $pin $edge max] setup_credit late_clock
      if {$early_clock ne "wclk$lane" || $late_clock ne "wclk$lane"} {
        error "$name is timed against $early_clock and $late_clock, not wclk$lane"
      }
      set skew_low  [expr {$data_early - ($clock_late + $hold_credit)}]
      set skew_high [expr {$data_late - ($clock_early + $setup_credit)}]
      lappend write_rows [list $name $edge $data_early $data_late $clock_early $clock_late \
        $hold_credit $setup_credit $skew_low $skew_high]
      if {$lowest eq {} || $skew_low < [lindex $lowest 0]} { set lowest [list $skew_low $name $edge] }
      if {$highest eq {} || $skew_high > [lindex $highest 0]} { set highest [list $skew_high $name $edge] }
    }
  }
  lappend write_lanes [list $lane [llength $names] $lowest $highest]
}

# ----------------------------------------------------------------------------
# Read lanes
# ----------------------------------------------------------------------------

# The worst path from an input as {pin delay insertion slack flop clock}: the
# arrival at the pin, the delay from it to the capture flop's D pin, and the
# clock's arrival at that flop.
proc input_path {pin edge minmax} {
  set end [lindex [find_timing_paths -${edge}_from $pin -path_delay $minmax] 0]
  if {$end eq "" || [$end is_unconstrained]} {
    error "no timed $minmax path from [get_full_name $pin] ($edge)"
  }
  set start [get_property [lindex [get_property $end points] 0] arrival]
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  list $start [expr {$arrival - $start}] [sta::time_sta_ui [$end target_clk_delay]] \
    [sta::time_sta_ui [$end slack]] [get_full_name [[$end pin] instance]] [get_name [$end target_clk]]
}

set read_rows {}
set read_lanes {}
foreach lane {0 1} {
  set names [lsort -dictionary [lmap port [get_ports "rd${lane}_data\[*\] rd${lane}_valid"] { get_full_name $port }]]
  if {[llength $names] != 145} { error "lane $lane has [llength $names] read inputs, not 145" }
  set latest_early {}
  set earliest_late {}
  set skews {}
  foreach name $names {
    set pin [sta::find_pin $name]
    foreach edge {rise fall} {
      lassign [input_path $pin $edge min] start_early delay_early clock_late hold_slack flop early_clock
      lassign [input_path $pin $edge max] start_late delay_late clock_early setup_slack - late_clock
      if {$early_clock ne "rclk$lane" || $late_clock ne "rclk$lane"} {
        error "$name is captured by $early_clock and $late_clock, not rclk$lane"
      }
      set earliest [expr {$start_early - $hold_slack}]
      set latest   [expr {$start_late + $setup_slack}]
      set skew     [expr {$delay_early - $clock_late}]
      lappend read_rows [list $name $edge $delay_early $clock_late $delay_late $clock_early \
        $skew $earliest $latest $flop]
      lappend skews $skew
      if {$latest_early eq {} || $earliest > [lindex $latest_early 0]} { set latest_early [list $earliest $name $edge] }
      if {$earliest_late eq {} || $latest < [lindex $earliest_late 0]} { set earliest_late [list $latest $name $edge] }
    }
  }
  lappend read_lanes [list $lane [llength $names] $latest_early $earliest_late \
    [expr {[tcl::mathfunc::max {*}$skews] - [tcl::mathfunc::min {*}$skews]}]]
}

# ----------------------------------------------------------------------------
# Lane skew report
# ----------------------------------------------------------------------------

set report [open [file join $report_dir lane_skew_$corner.rpt] w]
header $report "Lane data-to-clock skew" [list \
  "write outputs within +/-$write_window ps of wclk, read inputs within +/-$read_window ps of rclk" \
  "(Runnel-MBIST specification, sections 7.2 Write lanes and 7.3 Read lanes)"]

puts $report "1 Write lanes"
puts $report ""
puts $report "Each output is compared with its lane's wclk at the pins. Arrivals are"
puts $report "counted from the clk_core port, early and late with the 5% derate. Skew low"
puts $report "is early data less late wclk, and skew high late data less early wclk,"
puts $report "where the wclk arrival is moved by the common path credit (CRPR) of the"
puts $report "tree that both share. The credit is negative for hold. After $setup_uncertainty ps of"
puts $report "setup and $hold_uncertainty ps of hold uncertainty the skew must lie between $early_limit and"
puts $report "[format %+d $late_limit] ps, so the margins to the bare +/-$write_window ps are $hold_uncertainty ps (early) and"
puts $report "$setup_uncertainty ps (late) larger than those given. The spread is the highest less the"
puts $report "lowest skew."
puts $report ""
puts $report [format "%-5s %7s %8s %-20s %8s %-20s %7s %7s %7s  %s" \
  Lane Outputs Low Pin High Pin Spread Early Late Result]
puts $report [string repeat - 106]
foreach entry $write_lanes {
  lassign $entry lane count lowest highest
  lassign $lowest low low_pin low_edge
  lassign $highest high high_pin high_edge
  set early_margin [expr {$low - $early_limit}]
  set late_margin  [expr {$late_limit - $high}]
  set met [expr {$early_margin >= 0 && $late_margin >= 0}]
  puts $report [format "%-5s %7d %8.1f %-20s %8.1f %-20s %7.1f %7.1f %7.1f  %s" $lane $count \
    $low "$low_pin $low_edge" $high "$high_pin $high_edge" [expr {$high - $low}] \
    $early_margin $late_margin [expr {$met ? "met" : "MISSED"}]]
  if {$early_margin < 0} {
    miss "write lane $lane: $low_pin ($low_edge) at [format %+.1f $low] ps from wclk$lane, limit [format %+d $early_limit]"
  }
  if {$late_margin < 0} {
    miss "write lane $lane: $high_pin ($high_edge) at [format %+.1f $high] ps from wclk$lane, limit [format %+d $late_limit]"
  }
  puts [format "Lane: %s write %d skew %+6.1f to %+6.1f ps, spread %4.1f, margin %4.1f early and %4.1f late, against +/-%s ps" \
    $corner $lane $low $high [expr {$high - $low}] $early_margin $late_margin $write_window]
}
puts $report ""
puts $report [format "%-13s %-5s %10s %10s %10s %10s %10s %10s %10s %10s" \
  Output Edge "Data" "Data" "wclk" "wclk" "Credit" "Credit" "Skew" "Skew"]
puts $report [format "%-13s %-5s %10s %10s %10s %10s %10s %10s %10s %10s" \
  "" "" early late early late hold setup low high]
puts $report [string repeat - 107]
foreach row $write_rows {
  puts $report [format "%-13s %-5s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" {*}$row]
}
puts $report ""

puts $report "2 Read lanes"
puts $report ""
puts $report "Each input is compared with its lane's rclk. The delay runs from the pin to"
puts $report "the D pin of the capture flop, and the insertion from the rclk port to that"
puts $report "flop's clock pin. Hold takes the early delay against the late insertion, and"
puts $report "setup the late delay against the early insertion. Skew is the early delay"
puts $report "less the late insertion, and the spread its highest less its lowest value."
puts $report "The accepted window is the range of data arrival at the pin, from the rclk"
puts $report "edge at its pin, in which the flop meets hold (earliest) and setup on the"
puts $report "next edge (latest), with the uncertainty and the flop's own setup and hold"
puts $report "times. It must reach from -$read_window ps to +$read_window ps."
puts $report ""
puts $report [format "%-5s %6s %9s %-20s %9s %-20s %7s %7s %7s  %s" \
  Lane Inputs Earliest Pin Latest Pin Spread Early Late Result]
puts $report [string repeat - 106]
foreach entry $read_lanes {
  lassign $entry lane count latest_early earliest_late spread
  lassign $latest_early earliest early_pin early_edge
  lassign $earliest_late latest late_pin late_edge
  set early_margin [expr {-$read_window - $earliest}]
  set late_margin  [expr {$latest - $read_window}]
  set met [expr {$early_margin >= 0 && $late_margin >= 0}]
  puts $report [format "%-5s %6d %9.1f %-20s %9.1f %-20s %7.1f %7.1f %7.1f  %s" $lane $count \
    $earliest "$early_pin $early_edge" $latest "$late_pin $late_edge" $spread \
    $early_margin $late_margin [expr {$met ? "met" : "MISSED"}]]
  if {$early_margin < 0} {
    miss "read lane $lane: $early_pin ($early_edge) holds only from [format %+.1f $earliest] ps, limit -$read_window"
  }
  if {$late_margin < 0} {
    miss "read lane $lane: $late_pin ($late_edge) sets up only until [format %+.1f $latest] ps, limit +$read_window"
  }
  puts [format "Lane: %s read %d accepts %+6.1f to %+6.1f ps, skew spread %5.1f, margin %5.1f early and %5.1f late, against +/-%s ps" \
    $corner $lane $earliest $latest $spread $early_margin $late_margin $read_window]
}
puts $report ""
puts $report [format "%-13s %-5s %9s %9s %9s %9s %9s %9s %9s  %s" \
  Input Edge Delay rclk Delay rclk Skew Earliest Latest "Capture flop"]
puts $report [format "%-13s %-5s %9s %9s %9s %9s" "" "" early late late early]
puts $report [string repeat - 106]
foreach row $read_rows {
  puts $report [format "%-13s %-5s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  %s" {*}$row]
}
close $report

# ----------------------------------------------------------------------------
# Paths through named cells
# ----------------------------------------------------------------------------

# A metal-only change names the spare cells that it used, and their worst
# setup and hold paths are reported here.
set through_names {}
if {[info exists ::env(THROUGH_INSTANCES)]} { set through_names $::env(THROUGH_INSTANCES) }
if {[llength $through_names]} {
  set through_cells {}
  foreach name $through_names {
    set cell [get_cells -quiet $name]
    if {[llength $cell]} { lappend through_cells $cell }
  }
  if {[llength $through_cells] != [llength $through_names]} {
    miss "through cells: [llength $through_cells] of [llength $through_names] found"
  }
  set through_pins [get_pins -quiet -of_objects $through_cells -filter "direction == output"]
  foreach {check delay} [expr {[llength $through_pins] ? {setup max hold min} : {}}] {
    set paths [find_timing_paths -through $through_pins -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      miss "through cells: no $check path"
      continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    set slack [get_property $worst slack]
    puts [format "Through: %s %s worst slack %+.1f ps, %s to %s" $corner $check $slack \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    if {$slack < 0} { miss "through cells: $check slack [format %+.1f $slack] ps" }
  }
}
if {[llength $through_names] && [llength $through_pins]} {
  report_checks -through $through_pins -path_delay max -format full_clock_expanded -fields {fanout cap} \
    > [file join $report_dir through_${corner}_setup.rpt]
  report_checks -through $through_pins -path_delay min -format full_clock_expanded -fields {fanout cap} \
    > [file join $report_dir through_${corner}_hold.rpt]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $misses]} {
  puts "Clock report: $corner [llength $misses] misses"
  exit 1
}
puts "Clock report: $corner every limit met"
