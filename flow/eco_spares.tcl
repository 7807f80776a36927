# ============================================================================
# eco_spares.tcl
# Metal-only change of the march sequencer on spare cells
# ============================================================================

# The PAUSE count clears the bank indexes' activated marks (bank_used):
#
#   pause       = fetch_state == PAUSE_COUNT (4)
#   keep        = ~(clear | pause)   where clear = reset | prea_active
#   clear_pause = ~keep
#
# Each mark's next-state gate takes the block's clear or its inverse on
# one pin. Those pins move to the new nets; no cell is added, removed,
# moved or resized, and only the nets whose pins change are routed again.

set_thread_count $::env(ECO_THREADS)
set started [clock seconds]

read_db $::env(ECO_RELEASED_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc fail { message } {
  error "Spare ECO: $message"
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc centroid { insts } {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr { $x / [llength $insts] }] [expr { $y / [llength $insts] }]]
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc um { value } {
  return [format %.1f [expr { $value / double($::dbu) }]]
}

# ----------------------------------------------------------------------------
# Registers of the change
# ----------------------------------------------------------------------------

# Scan flops have only QN, so each state bit comes inverted.
set state_bits {}
foreach bit {0 1 2} {
  set inst [$block findInst "u_seq.fetch_state\[$bit\]\$_DFFE_PP_"]
  if { $inst eq "NULL" } {
    fail "no register u_seq.fetch_state\[$bit\]"
  }
  set net [[$inst findITerm QN] getNet]
  if { $net eq "NULL" } {
    fail "u_seq.fetch_state\[$bit\] drives no net"
  }
  lappend state_registers $inst
  lappend state_bits $net
}
lassign $state_bits state0_n state1_n state2_n

# Synthesis escapes some of the brackets in register names.
set marks {}
foreach inst [$block getInsts] {
  if { [regexp {^u_seq\.bank_used\\?\[[0-9]+\\?\]\$_DFFE_PP_$} [$inst getName]] } {
    lappend marks $inst
  }
}
if { [llength $marks] != 16 } {
  fail "[llength $marks] activated-mark registers u_seq.bank_used found, 16 expected"
}

# ----------------------------------------------------------------------------
# The clear pin of each mark's next-state gate
# ----------------------------------------------------------------------------

# The gate's own inputs are the mark, its set term and the clear. The clear
# is the one input net that the gates share, taken true by the AND-OR-invert
# gates and inverted by the OR-AND gates.
set gates {}
set inputs {}
foreach mark $marks {
  set gate [[driver [[$mark findITerm D] getNet]] getInst]
  lappend gates $gate
  foreach iterm [$gate getITerms] {
    if { [$iterm isInputSignal] } {
      dict lappend inputs [[$iterm getNet] getName] $iterm
    }
  }
}
set shared {}
dict for {name iterms} $inputs {
  if { [llength $iterms] >= 2 } {
    lappend shared $name
  }
}
if { [llength $shared] != 2 } {
  fail "the mark gates share [llength $shared] input nets ([join $shared {, }]), 2 expected"
}

# One shared net is the other through an inverter: that one is the
# inverted clear, its input the clear.
set clear_net ""
foreach name $shared {
  set net   [$block findNet $name]
  set from  [driver $net]
  set other [lsearch -inline -not $shared $name]
  if { $from ne "" && [string match INV* [[[$from getInst] getMaster] getName]] } {
    set input [[[$from getInst] findITerm A] getNet]
    if { [$input getName] eq $other } {
      set clear_net  $input
      set keep_net   $net
    }
  }
}
if { $clear_net eq "" } {
  fail "neither shared net is the inverse of the other: [join $shared {, }]"
}

set clear_pins [dict get $inputs [$clear_net getName]]
set keep_pins  [dict get $inputs [$keep_net getName]]
foreach iterm $clear_pins {
  if { ![string match AOI* [[[$iterm getInst] getMaster] getName]] } {
    fail "clear pin [$iterm getName] is not on an AND-OR-invert gate"
  }
}
foreach iterm $keep_pins {
  if { ![string match OA* [[[$iterm getInst] getMaster] getName]] } {
    fail "inverted clear pin [$iterm getName] is not on an OR-AND gate"
  }
}
puts "Spare ECO: clear [$clear_net getName] on [llength $clear_pins] pins, inverted [$keep_net getName] on [llength $keep_pins]"

# ----------------------------------------------------------------------------
# Spare kits
# ----------------------------------------------------------------------------

# The placement stage recorded every spare; kits are named spare_UNIT_N.
set record [odb::dbStringProperty_find $block spare_cells]
if { $record eq "NULL" } {
  fail "no record of the spare cells in the database"
}
set kits {}
foreach entry [split [$record getValue] "\n"] {
  set name [lindex $entry 0]
  if { [regexp {^(spare_seq_[0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> kit kind index] } {
    dict lappend kits $kit [list $kind $index [$block findInst $name]]
  }
}
if { [dict size $kits] == 0 } {
  fail "no spare kit of the sequencer"
}

set used {}

# $(take KIND POINT) is the free cell of that kind in the kit nearest POINT
proc take { kind point } {
  set best ""
  dict for {kit cells} $::kits {
    foreach cell $cells {
      lassign $cell cell_kind index inst
      if { $cell_kind ne $kind || [dict exists $::used [$inst getName]] } {
        continue
      }
      set d [distance [center $inst] $point]
      if { $best eq "" || $d < [lindex $best 0] } {
        set best [list $d $inst]
      }
    }
  }
  if { $best eq "" } {
    fail "no free spare $kind left"
  }
  set inst [lindex $best 1]
  dict set ::used [$inst getName] $point
  return $inst
}

# The decode sits by the state register, the gates of the clear by the
# marks, which the closing-age registers surround. Each cell is reported
# with its distance from the registers it serves.
set decode_point [centroid $state_registers]
set marks_point  [centroid $marks]

set state2      [take inv $decode_point]
set decode      [take nand3 $decode_point]
set decode_send [take invx2 $decode_point]
set keep_south  [take nor2 $marks_point]
set keep_north  [take nor2 $marks_point]
set clear_drive [take invx2 $marks_point]

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

# The changed nets keep to the lower layers, so that the masks above them
# stay as they were.
lassign [split $::env(ECO_SPARES_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer
global_route -start_incremental

set nets_before {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
}

# dont_touch comes off the spares and their tie nets for the change, and
# goes back on once it is made.
set tie_nets {}
foreach name [dict keys $used] {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set tie_nets [$net getName] $net
      $net setDoNotTouch 0
    }
  }
}

proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  if { $net eq "NULL" } {
    fail "net $name exists already"
  }
  $net setSigType SIGNAL
  return $net
}

proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    fail "no pin $pin on [$inst getName]"
  }
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

set state2_net      [new_net u_seq.eco_pause_state2]
set decode_net      [new_net u_seq.eco_pause_counting_n]
set pause_net       [new_net u_seq.eco_pause_counting]
set keep_south_net  [new_net u_seq.eco_bank_keep_south]
set keep_north_net  [new_net u_seq.eco_bank_keep_north]
set clear_pause_net [new_net u_seq.eco_bank_clear]

# PAUSE_COUNT is 3'b100
connect $state2 A $state2_n
connect $state2 Y $state2_net
connect $decode A $state2_net
connect $decode B $state1_n
connect $decode C $state0_n
connect $decode Y $decode_net
connect $decode_send A $decode_net
connect $decode_send Y $pause_net

foreach {gate net} [list $keep_south $keep_south_net $keep_north $keep_north_net] {
  connect $gate A $clear_net
  connect $gate B $pause_net
  connect $gate Y $net
}
connect $clear_drive A $keep_north_net
connect $clear_drive Y $clear_pause_net

# The inverted-clear pins are shared out between the two NORs, the
# southern half to one and the northern half to the other.
set keep_pins [lsort -integer -command { apply {{a b} {
  expr { [lindex [center [$a getInst]] 1] - [lindex [center [$b getInst]] 1] }
}} } $keep_pins]
set half [expr { [llength $keep_pins] / 2 }]
foreach iterm $keep_pins {
  $iterm disconnect
  if { [incr half -1] >= 0 } {
    $iterm connect $keep_south_net
  } else {
    $iterm connect $keep_north_net
  }
}
foreach iterm $clear_pins {
  $iterm disconnect
  $iterm connect $clear_pause_net
}

foreach name [dict keys $used] {
  [$block findInst $name] setDoNotTouch 1
}
foreach net [dict values $tie_nets] {
  if { [llength [$net getITerms]] > 0 } {
    $net setDoNotTouch 1
  }
}
foreach net [list $state2_net $decode_net $pause_net $keep_south_net $keep_north_net $clear_pause_net] {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Record of the spares used
# ----------------------------------------------------------------------------

foreach name [dict keys $used] {
  set inst [$block findInst $name]
  set point [dict get $used $name]
  set loads {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      foreach sink [[$iterm getNet] getITerms] {
        if { $sink ne $iterm } {
          lappend loads [$sink getInst]
        }
      }
    }
  }
  set far 0
  foreach load $loads {
    set d [distance [center $inst] [center $load]]
    if { $d > $far } {
      set far $d
    }
  }
  puts [format "Spare ECO: used %-22s %-22s at %6s %6s um, %5s um from its registers, %2d loads up to %5s um away" \
    $name [[$inst getMaster] getName] [um [lindex [center $inst] 0]] [um [lindex [center $inst] 1]] \
    [um [distance [center $inst] $point]] [llength $loads] [um $far]]
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set touched {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  if { ![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne $pins } {
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Spare ECO: [dict size $touched] nets to route: [join [lsort [dict keys $touched]] {, }]"

global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/6_eco_spares_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if { ![file exists $drc_report] } {
  fail "no router report $drc_report"
}
set violations [regexp -all -line {^\s*violation type} [read [set file [open $drc_report]]]]
close $file
if { $violations > 0 } {
  fail "router left $violations violations, see $drc_report"
}
if { [check_antennas] > 0 } {
  fail "antenna violations after routing"
}

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
puts "Spare ECO: done in [expr { [clock seconds] - $started }] s"
