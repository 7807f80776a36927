# ============================================================================
# views_pins.tcl
# Abstract pins against the pin order and netlists
# ============================================================================

# Run in openroad:
#   openroad -no_init -no_splash -exit scripts/views_pins.tcl
# with TECH_LEF, LEF, NETLIST, PHYSICAL_NETLIST, PIN_ORDER, PIN_LAYER,
# KEEPOUT and HANDOFF_PIN_ORDER in the environment. The hand-off pin order
# is written only when every check passes.

set tech_lef          $::env(TECH_LEF)
set lef_file          $::env(LEF)
set netlist           $::env(NETLIST)
set physical_netlist  $::env(PHYSICAL_NETLIST)
set pin_order_file    $::env(PIN_ORDER)
set pin_layer         $::env(PIN_LAYER)
set keepout_file      $::env(KEEPOUT)
set handoff_file      $::env(HANDOFF_PIN_ORDER)

foreach file [list $tech_lef $lef_file $netlist $physical_netlist $pin_order_file $keepout_file] {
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

# {bit direction} from the declarations ahead of the first wire or cell
proc netlist_ports { file } {
  set ports {}
  set text [open $file]
  while { [gets $text line] >= 0 } {
    if { [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;} $line -> direction msb lsb name] } {
      if { $msb eq "" } {
        dict set ports $name $direction
      } else {
        set step [expr { $msb >= $lsb ? -1 : 1 }]
        for { set bit $msb } { $bit != $lsb + $step } { incr bit $step } {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif { [dict size $ports] && [regexp {^\s*\S} $line] } {
      break
    }
  }
  close $text
  if { ![dict size $ports] } {
    puts "Error: no port declaration in $file"
    exit 1
  }
  return $ports
}

set ports          [netlist_ports $netlist]
set physical_ports [netlist_ports $physical_netlist]

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# {port {edge order lane dq}}
set order {}
set text [open $pin_order_file]
while { [gets $text line] >= 0 } {
  if { [string match "#*" $line] || $line eq "edge,order,port,lane,dq" } continue
  set fields [split $line ,]
  if { [llength $fields] != 5 || [lindex $fields 0] ni {west east north south}
       || ![string is integer -strict [lindex $fields 1]] } {
    puts "Error: $pin_order_file: cannot read '$line'"
    exit 1
  }
  lassign $fields edge index port lane dq
  if { [dict exists $order $port] } {
    fault "pin order: $port stands twice"
  }
  dict set order $port [list $edge $index $lane $dq]
}
close $text

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

read_lef $tech_lef
if { [catch { read_lef $lef_file } message] } {
  puts "Error: $lef_file does not read: $message"
  exit 1
}
set db     [ord::get_db]
set dbu    [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster runnel_mbist]
if { $master eq "NULL" } {
  puts "Error: $lef_file has no macro runnel_mbist"
  exit 1
}
set width  [$master getWidth]
set height [$master getHeight]
puts [format "Abstract %s: %.3f x %.3f um" [file tail $lef_file] \
  [expr { double($width) / $dbu }] [expr { double($height) / $dbu }]]

# {pin {direction layers edge x y}}, the centre of the pin's shapes in um
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if { [$mterm getSigType] in {POWER GROUND} } {
    dict set supplies $name [$mterm getSigType]
    continue
  }
  set layers {}
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] ne "NULL" } {
        dict set layers [[$box getTechLayer] getName] 1
      }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { ![llength $boxes] } {
    fault "pin $name has no shape"
    continue
  }
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  set edges {}
  if { $x1 == 0 }       { lappend edges west }
  if { $x2 == $width }  { lappend edges east }
  if { $y1 == 0 }       { lappend edges south }
  if { $y2 == $height } { lappend edges north }
  dict set pins $name [list [string tolower [$mterm getIoType]] [dict keys $layers] $edges \
    [expr { ($x1 + $x2) / 2.0 / $dbu }] [expr { ($y1 + $y2) / 2.0 / $dbu }]]
}

# ----------------------------------------------------------------------------
# Names and directions
# ----------------------------------------------------------------------------

puts "Names: [dict size $ports] netlist ports, [dict size $order] in the pin order, [dict size $pins] abstract pins"
set tables [list netlist $ports {pin order} $order abstract $pins]
set names [lsort -unique -dictionary [concat [dict keys $ports] [dict keys $order] [dict keys $pins]]]
foreach name $names {
  set absent {}
  foreach {table entries} $tables {
    if { ![dict exists $entries $name] } { lappend absent $table }
  }
  if { [llength $absent] } {
    fault "$name is missing from the [join $absent { and the }]"
  }
}

dict for {name fields} $pins {
  if { [dict exists $ports $name] && [lindex $fields 0] ne [dict get $ports $name] } {
    fault "$name is [lindex $fields 0] in the abstract, [dict get $ports $name] in the netlist"
  }
}

# The physical netlist adds only the supplies, which the abstract gives as
# power and ground pins.
if { ![dict size $supplies] } {
  fault "the abstract has no power or ground pin"
}
dict for {name direction} $physical_ports {
  if { [dict exists $ports $name] } {
    if { [dict get $ports $name] ne $direction } {
      fault "$name is $direction in the physical netlist, [dict get $ports $name] in the netlist"
    }
  } elseif { ![dict exists $supplies $name] } {
    fault "$name of the physical netlist is no port of the netlist and no supply of the abstract"
  }
}
foreach name [concat [dict keys $ports] [dict keys $supplies]] {
  if { ![dict exists $physical_ports $name] } {
    fault "$name is missing from the physical netlist"
  }
}

# ----------------------------------------------------------------------------
# Sides, layer and order along each edge
# ----------------------------------------------------------------------------

set sequences {}
dict for {name fields} $pins {
  if { ![dict exists $order $name] } continue
  lassign $fields direction layers edges x y
  lassign [dict get $order $name] edge index
  if { $layers ne [list $pin_layer] } {
    fault "$name is on [join $layers {, }], not on $pin_layer"
  }
  if { $edge ni $edges } {
    fault [format "%s lies at (%.3f, %.3f), not on the %s edge" $name $x $y $edge]
  }
  set along [expr { $edge in {west east} ? $y : $x }]
  dict lappend sequences $edge [list $index $along $name]
}

# The pin order runs from south to north on the west and east edges.
dict for {edge entries} $sequences {
  set previous {}
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry index along name
    if { $previous ne "" && $along <= [lindex $previous 1] } {
      fault [format "%s (order %d) at %.3f um does not follow %s (order %d) at %.3f um on the %s edge" \
        $name $index $along [lindex $previous 2] [lindex $previous 0] [lindex $previous 1] $edge]
    }
    set previous $entry
  }
  puts "Edge $edge: [llength $entries] pins in the order of the pin order"
}

# ----------------------------------------------------------------------------
# TSV keep-out
# ----------------------------------------------------------------------------

set obstructions {}
foreach box [$master getObstructions] {
  if { [$box getTechLayer] ne "NULL" } {
    dict lappend obstructions [[$box getTechLayer] getName] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set text [open $keepout_file]
set keepout [lmap line [split [string trim [read $text]] \n] { string trim $line }]
close $text
if { ![llength $keepout] } {
  fault "no keep-out blockage listed in $keepout_file"
}
foreach entry $keepout {
  if { [llength $entry] != 5 } {
    puts "Error: $keepout_file: cannot read '$entry'"
    exit 1
  }
  lassign $entry layer x1 y1 x2 y2
  set box [lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $dbu) } }]
  if { ![dict exists $obstructions $layer] || $box ni [dict get $obstructions $layer] } {
    fault "the keep-out blockage on $layer ($x1 $y1 $x2 $y2 um) is no obstruction of the abstract"
  }
}
puts "Keep-out: [llength $keepout] blockages on [join [lsort -unique [lmap entry $keepout { lindex $entry 0 }]] {, }]"

# ----------------------------------------------------------------------------
# Verdict and hand-off pin order
# ----------------------------------------------------------------------------

if { [llength $faults] } {
  puts "Pins: FAIL, [llength $faults] faults"
  exit 1
}

set rows {}
dict for {name fields} $order {
  lassign $fields edge index lane dq
  lassign [dict get $pins $name] direction layers - x y
  lappend rows [list $edge $index $name $lane $dq $direction $pin_layer [format %.3f $x] [format %.3f $y]]
}
set text [open $handoff_file w]
puts $text "# runnel_mbist pin order: each edge from its south or west end, pin centres in um"
puts $text "edge,order,port,lane,dq,direction,layer,x,y"
foreach edge {west east south north} {
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    puts $text [join $row ,]
  }
}
close $text
puts "Pins: pass"
