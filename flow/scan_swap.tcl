# ============================================================================
# scan_swap.tcl
# Swap of the flip-flops for SDFH scan flops
# ============================================================================

global excluded crossing

set block [ord::get_db_block]
set db    [ord::get_db]

# Synchronizers, and the reset domains with their pipelines, stay plain.
set excluded {}
set crossing {}
set list [open $::env(SCAN_SYNCHRONIZERS) r]
while { [gets $list line] >= 0 } {
  if { [llength $line] == 2 } {
    lappend excluded "[lindex $line 1]."
    if { [lindex $line 0] eq "sync_2ff" } {
      lappend crossing "[lindex $line 1]."
    }
  }
}
close $list

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

proc excluded { name {prefixes excluded} } {
  foreach prefix [set ::$prefixes] {
    if { [string first $prefix $name] == 0 } {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# DFFHQN and SDFH share D, CLK and QN, so each flop is rebuilt under its
# own name with the scan twin of its drive and threshold; SE joins scan_en
# and SI stays open until the chains are stitched.
set swapped 0
set kept    0
set slvt    0
set other   {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if { ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match ICG* $master] } {
    continue
  }
  if { [excluded $name] } {
    # The flops of the crossing synchronizers take the SLVT twin of their
    # cell, whose shorter time constant resolves a metastable first stage
    # soonest; the 1.3 GHz grade leaves them 119 ps less than 1.125 GHz.
    if { [excluded $name crossing] && [regexp {^(.*_ASAP7_75t_)[A-Z]+$} $master -> base] } {
      $inst swapMaster [$db findMaster ${base}SL]
      incr slvt
    }
    incr kept
    continue
  }
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt] } {
    lappend other "$name $master"
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    if { $net ne "NULL" } {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops swapped for SDFH, $kept synchronizer flops kept, $slvt of them in SLVT"
foreach entry $other {
  puts "Scan swap: not swapped, $entry"
}

# The rebuilt flops are new instances, and exceptions that named the old
# ones were dropped with them; the constraints are read again so that they
# bind to the scan flops.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
