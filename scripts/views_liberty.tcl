# ============================================================================
# views_liberty.tcl
# Timing model pins and arcs against the netlist
# ============================================================================

# Run in sta, one model a session:
#   sta -no_init -no_splash -exit scripts/views_liberty.tcl
# with MODEL (the Liberty file) and PORT_TABLE (written for the model's
# mode by scripts/views_sdc_read.tcl) in the environment.

set model_file $::env(MODEL)
set port_table $::env(PORT_TABLE)

foreach file [list $model_file $port_table] {
  if { ![file readable $file] } {
    puts "Error: cannot read $file"
    exit 1
  }
}

set faults {}
proc fault { text } {
  lappend ::faults $text
  puts "  $text"
}

# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------

# {name {direction bus bit clock constrained connected}}
set ports {}
set buses {}
set text [open $port_table]
gets $text header
if { $header ne "port,direction,bus,bit,clock,constrained,connected" } {
  puts "Error: $port_table starts with '$header', not the port table's header"
  exit 1
}
while { [gets $text line] >= 0 } {
  set fields [split $line ,]
  if { [llength $fields] != 7 } {
    puts "Error: $port_table: cannot read '$line'"
    exit 1
  }
  lassign $fields name direction bus bit
  dict set ports $name [lrange $fields 1 end]
  if { $bit ne "" } { dict lappend buses $bus $name }
}
close $text
if { ![dict size $ports] } {
  puts "Error: $port_table lists no port"
  exit 1
}

proc port_field { name field } {
  lindex [dict get $::ports $name] [lsearch -exact {direction bus bit clock constrained connected} $field]
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

if { [catch { read_liberty $model_file } message] } {
  puts "Error: $model_file does not read: $message"
  exit 1
}
set cells [get_lib_cells -quiet */runnel_mbist]
if { [llength $cells] != 1 } {
  puts "Error: $model_file has [llength $cells] cells named runnel_mbist, not one"
  exit 1
}
set cell [lindex $cells 0]
set model [file tail $model_file]
puts "Model $model against the ports of the netlist"

# ----------------------------------------------------------------------------
# Pins: names, directions, bus widths
# ----------------------------------------------------------------------------

set pins {}
set model_buses {}
foreach pin [get_lib_pins -quiet */runnel_mbist/*] {
  set name [get_name $pin]
  if { [$pin is_bus] } {
    set members {}
    set iterator [$pin member_iterator]
    while { [$iterator has_next] } {
      lappend members [get_name [$iterator next]]
    }
    $iterator finish
    dict set model_buses $name $members
  } else {
    dict set pins $name [get_property $pin direction]
  }
}

foreach name [lsort -dictionary [dict keys $ports]] {
  if { ![dict exists $pins $name] } {
    fault "port $name of the netlist has no pin in the model"
  } elseif { [dict get $pins $name] ne [port_field $name direction] } {
    fault "pin $name is [dict get $pins $name] in the model, [port_field $name direction] in the netlist"
  }
}
foreach name [lsort -dictionary [dict keys $pins]] {
  if { ![dict exists $ports $name] } {
    fault "pin $name of the model is no port of the netlist"
  }
}
dict for {bus members} $buses {
  if { ![dict exists $model_buses $bus] } {
    fault "bus $bus\[[llength $members]\] of the netlist is no bus in the model"
  } elseif { [lsort -dictionary [dict get $model_buses $bus]] ne [lsort -dictionary $members] } {
    fault "bus $bus has [llength [dict get $model_buses $bus]] bits in the model, [llength $members] in the netlist"
  }
}
foreach bus [dict keys $model_buses] {
  if { ![dict exists $buses $bus] } {
    fault "bus $bus of the model is no bus of the netlist"
  }
}

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

# Clocked arcs are related to an input clock port. A combinational arc may
# also start at another input (a reset that clears an output register).
set arc_count 0
set related {}
set arc_pins {}
set asynchronous {}
foreach set [$cell timing_arc_sets] {
  incr arc_count
  set to   [get_name [$set to]]
  set from [$set from]
  set role [$set role]
  dict set arc_pins $to 1
  if { $from eq "NULL" } {
    continue
  }
  set from [get_name $from]
  dict set related $from 1
  if { ![dict exists $ports $from] || [port_field $from direction] ne "input" } {
    fault "$role arc to $to is related to $from, no input port of the netlist"
  } elseif { ![port_field $from clock] } {
    if { $role eq "combinational" } {
      dict set asynchronous "$from to $to" 1
    } else {
      fault "$role arc to $to is related to $from, no clock port of the netlist"
    }
  }
}
if { $arc_count == 0 } {
  fault "the model has no arc"
}

# Every constrained port that the netlist reads or drives has an arc, and
# every clock input relates some arc.
set exempt {}
dict for {name fields} $ports {
  lassign $fields direction bus bit clock constrained connected
  if { $clock && $direction eq "input" && ![dict exists $related $name] } {
    fault "clock port $name relates no arc"
  }
  if { !$constrained } continue
  if { !$connected } {
    lappend exempt $name
  } elseif { ![dict exists $arc_pins $name] } {
    fault "constrained $direction $name has no arc"
  }
}

puts [format "  %d pins, %d buses, %d arcs" [dict size $pins] [dict size $model_buses] $arc_count]
if { [dict size $asynchronous] } {
  puts "  combinational arcs from inputs other than clocks: [join [dict keys $asynchronous] {, }]"
}
if { [llength $exempt] } {
  puts "  constrained ports unread or tied in the netlist, no arc needed: [join [lsort -dictionary $exempt] {, }]"
}

if { [llength $faults] } {
  puts "Liberty: $model FAIL, [llength $faults] faults"
  exit 1
}
puts "Liberty: $model pass"
