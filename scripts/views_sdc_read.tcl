# ============================================================================
# views_sdc_read.tcl
# Hand-off constraints read alone on the routed netlist
# ============================================================================

# Run in sta, one mode a session:
#   sta -no_init -no_splash -exit -threads 4 scripts/views_sdc_read.tcl
# with SDC_FILE, NETLIST, LIBERTY_FILES and PORT_TABLE in the environment.

set sdc_file      $::env(SDC_FILE)
set netlist       $::env(NETLIST)
set liberty_files $::env(LIBERTY_FILES)
set port_table    $::env(PORT_TABLE)

set missing {}
foreach file [concat [list $sdc_file $netlist] $liberty_files] {
  if { ![file readable $file] } { lappend missing $file }
}
if { [llength $missing] || ![llength $liberty_files] } {
  puts "Error: cannot read [join $missing {, }] ([llength $liberty_files] Liberty files given)"
  exit 1
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

foreach file $liberty_files { read_liberty $file }
read_verilog $netlist
if { [catch { link_design runnel_mbist } message] } {
  puts "Error: $netlist does not link: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Ports given an input or output delay are noted as the file is read, so
# the timing models can be held to them.
set constrained {}
proc note_ports { objects } {
  foreach object $objects {
    if { [sta::is_object $object] && [sta::object_type $object] eq "Port" } {
      dict set ::constrained [get_full_name $object] 1
    }
  }
}
foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command { args } [format {
    note_ports [lindex $args end]
    uplevel 1 [list sdc_%s {*}$args]
  } $command]
}

# Everything the reader says about the file, unmatched objects above all,
# is a fault of the hand-off copy.
sta::redirect_string_begin
set status [catch { read_sdc $sdc_file } message]
set said [sta::redirect_string_end]

set warnings {}
set unmatched 0
foreach line [split $said \n] {
  if { [regexp {^(Warning|Error)} $line] } {
    lappend warnings $line
    if { [regexp {not found|no valid objects|matched no} $line] } { incr unmatched }
  }
}
if { $status } {
  lappend warnings "Error: $message"
}

puts [format "SDC: %s read on %s, %d warnings, %d of them unmatched objects" \
  [file tail $sdc_file] [file tail $netlist] [llength $warnings] $unmatched]
foreach line $warnings {
  puts "  $line"
}
if { ![dict size $constrained] } {
  lappend warnings "no port has an input or output delay"
  puts "  no port has an input or output delay"
}

# ----------------------------------------------------------------------------
# Port table
# ----------------------------------------------------------------------------

# A port that no cell reads, or that only a tie cell drives, has no timing
# to model, so the timing models need no arc at it.
proc connected { port } {
  set net [get_nets -quiet [get_full_name $port]]
  if { $net eq "" } {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [get_property $port direction] eq "input" } {
      if { [get_property $pin direction] eq "input" } { return 1 }
    } elseif { [get_property $pin direction] eq "output"
               && [llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]] } {
      return 1
    }
  }
  return 0
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}

set rows {}
foreach port [get_ports *] {
  set name      [get_full_name $port]
  set bus       $name
  set bit       {}
  regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit
  lappend rows [list $name [get_property $port direction] $bus $bit [dict exists $clock_ports $name] \
    [dict exists $constrained $name] [connected $port]]
}

set text [open $port_table w]
puts $text "port,direction,bus,bit,clock,constrained,connected"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $text [join $row ,]
}
close $text

set idle [lmap row $rows { expr { [lindex $row 5] && ![lindex $row 6] ? [lindex $row 0] : [continue] } }]
puts [format "Ports: %d, %d clocks, %d constrained, %d of them unread or tied%s" \
  [llength $rows] [dict size $clock_ports] [dict size $constrained] [llength $idle] \
  [expr { [llength $idle] ? " ([join [lsort -dictionary $idle] {, }])" : "" }]]

if { [llength $warnings] } {
  puts "SDC read: FAIL"
  exit 1
}
puts "SDC read: pass"
