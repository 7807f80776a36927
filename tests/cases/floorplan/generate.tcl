# ============================================================================
# generate.tcl
# Placed layouts for the floorplan and scan check
# ============================================================================

# tclsh tests/cases/floorplan/generate.tcl OUTPUT_FOLDER
# Writes base.def, which meets every target, and one DEF for each variant
# below, each of which breaks one target.

set output [lindex $argv 0]
file mkdir $output

set variants {
  base
  utilization
  outline
  keepout_blockage
  keepout_layer
  keepout_cell
  keepout_wire
  pins_lane
  pins_east
  macro_orient
  macro_column
  chain_domain
  chain_orphan
  chain_end
  chain_sync
  chain_long
  scan_en_direct
  scan_en_missed
}

# ----------------------------------------------------------------------------
# Geometry in um
# ----------------------------------------------------------------------------

set row_height   0.27
set site_width   0.054
set core_margin  1.08
set die_height   224.64
set filler       BUFx24_ASAP7_75t_R
set filler_size  {1.62 0.27}

set macro_sizes {
  fakeram_256x64  {16.72 42.0}
  fakeram7_256x32 {8.36 42.0}
  fakeram7_64x28  {14.63 6.0}
}

set cell_sizes {
  SDFHx1_ASAP7_75t_R      1.35
  DFFHQNx1_ASAP7_75t_R    1.08
  DFFASRHQNx1_ASAP7_75t_R 1.404
  ICGx2_ASAP7_75t_R       1.08
  BUFx4_ASAP7_75t_R       0.378
  BUFx2_ASAP7_75t_R       0.324
  INVx2_ASAP7_75t_R       0.216
  BUFx24_ASAP7_75t_R      1.62
}

proc dbu {um} { expr {round($um * 1000)} }

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Cells go into rows from the south-west corner; macros and pins are placed.
proc new_design {width} {
  global design
  set design [dict create width $width height $::die_height cells {} macros {} \
    pins {} nets {} blockages {} wires {} next_x 2.0 next_row 0 fill 0.53]
}

proc add_cell {name master} {
  global design
  set x [dict get $design next_x]
  set row [dict get $design next_row]
  set width [dict get $::cell_sizes $master]
  if {$x + $width > 28.0} {
    set x 2.0
    incr row
  }
  set y [expr {$::core_margin + $row * $::row_height}]
  dict lappend design cells [list $name $master $x $y [expr {$row % 2 ? "FS" : "N"}]]
  dict set design next_x [expr {$x + $width + 0.108}]
  dict set design next_row $row
}

proc add_macro {name master x y orient} {
  global design
  dict lappend design macros [list $name $master $x $y $orient]
}

proc add_pin {name direction side y} {
  global design
  dict set design pins $name [list $direction $side $y]
}

proc connect {net args} {
  global design
  set nets [dict get $design nets]
  foreach pin $args {
    if {[llength $pin]} { dict lappend nets $net $pin }
  }
  dict set design nets $nets
}

proc disconnect {net pin} {
  global design
  set kept {}
  foreach member [dict get $design nets $net] {
    if {[lindex $member 0] ne [lindex $pin 0] || [lindex $member 1] ne [lindex $pin 1]} {
      lappend kept $member
    }
  }
  dict set design nets $net $kept
}

proc escaped {name} { string map {[ \\[ ] \\]} $name }

# ----------------------------------------------------------------------------
# Base content
# ----------------------------------------------------------------------------

set chain_clocks {clk_leaf clk_leaf clk_leaf clk_leaf gclk_regs rclk0 rclk1 pclk}
set chain_names  {
  u_seq.state u_seq.counter u_regs.value u_regs.status u_regs.window
  u_rlane0.u_capture.word u_rlane1.u_capture.word u_apb.request
}

proc build_base {width {chain_length 3}} {
  global design
  new_design $width

  # macros, lane 1 mirrored about mid-height
  add_macro u_rlane0.u_logger.u_log_even.u_macro fakeram_256x64  62.0 20.0   N
  add_macro u_rlane0.u_logger.u_log_odd.u_macro  fakeram_256x64  62.0 64.0   N
  add_macro u_rlane1.u_logger.u_log_even.u_macro fakeram_256x64  62.0 118.64 FS
  add_macro u_rlane1.u_logger.u_log_odd.u_macro  fakeram_256x64  62.0 162.64 FS
  add_macro u_rlane0.u_alloc.u_map.u_macro       fakeram7_256x32 80.0 40.0   N
  add_macro u_rlane1.u_alloc.u_map.u_macro       fakeram7_256x32 80.0 142.64 FS
  add_macro u_prog.u_macro                       fakeram7_64x28  96.0 109.32 N

  # lane pins on the west edge
  foreach lane {0 1} {
    set y [expr {$lane ? 130.0 : 30.0}]
    foreach name [list wr${lane}_data\[0\] wr${lane}_data\[1\] wr${lane}_cmd\[0\] wclk${lane}] {
      add_pin $name OUTPUT west $y
      set y [expr {$y + 2.0}]
    }
    foreach name [list rd${lane}_data\[0\] rd${lane}_data\[1\] rd${lane}_valid rclk${lane}] {
      add_pin $name INPUT west $y
      set y [expr {$y + 2.0}]
    }
  }

  # other pins on the east edge
  set y 60.0
  foreach name {clk_core rst_core_n pclk presetn apb_psel fuse_ready scan_en test_mode} {
    add_pin $name INPUT east $y
    set y [expr {$y + 2.0}]
  }
  foreach name {apb_prdata[0] fuse_valid} {
    add_pin $name OUTPUT east $y
    set y [expr {$y + 2.0}]
  }
  for {set index 0} {$index < 8} {incr index} {
    add_pin scan_in\[$index\] INPUT east [expr {150.0 + 2 * $index}]
    add_pin scan_out\[$index\] OUTPUT east [expr {170.0 + 2 * $index}]
  }

  # clock tree and gates
  add_cell ctsbuf_core BUFx4_ASAP7_75t_R
  connect clk_core {PIN clk_core} {ctsbuf_core A}
  connect clk_leaf {ctsbuf_core Y}
  add_cell u_regs.u_gate.u_icg ICGx2_ASAP7_75t_R
  connect clk_leaf {u_regs.u_gate.u_icg CLK}
  connect gclk_regs {u_regs.u_gate.u_icg GCLK}
  foreach lane {0 1} {
    set gate u_wlane${lane}.u_launch.u_wclk_gate.u_icg
    add_cell $gate ICGx2_ASAP7_75t_R
    connect clk_leaf [list $gate CLK]
    connect wclk$lane [list $gate GCLK] [list PIN wclk$lane]
  }
  foreach clock {rclk0 rclk1 pclk} {
    connect $clock [list PIN $clock]
  }

  # scan enable tree with an inverter pair
  add_cell u_se_root BUFx4_ASAP7_75t_R
  add_cell u_se_west BUFx4_ASAP7_75t_R
  add_cell u_se_invert INVx2_ASAP7_75t_R
  add_cell u_se_restore INVx2_ASAP7_75t_R
  connect scan_en {PIN scan_en} {u_se_root A}
  connect se_root {u_se_root Y} {u_se_west A} {u_se_invert A}
  connect se_inverted {u_se_invert Y} {u_se_restore A}
  connect se_east {u_se_restore Y}
  connect se_west {u_se_west Y}
  connect se_east {u_regs.u_gate.u_icg SE} {u_wlane0.u_launch.u_wclk_gate.u_icg SE} \
    {u_wlane1.u_launch.u_wclk_gate.u_icg SE}

  # chains, one clock each; chain 2 has a buffer in one link, and chain 1
  # takes the length asked for
  for {set index 0} {$index < 8} {incr index} {
    set clock [lindex $::chain_clocks $index]
    set base [lindex $::chain_names $index]
    set previous [list PIN scan_in\[$index\]]
    set net scan_in\[$index\]
    set length [expr {$index == 1 ? $chain_length : 3}]
    for {set k 0} {$k < $length} {incr k} {
      set flop "$base\[$k\]\$_DFF_P_"
      add_cell $flop SDFHx1_ASAP7_75t_R
      connect $net $previous [list $flop SI]
      connect $clock [list $flop CLK]
      if {$index >= 4} {
        connect se_east [list $flop SE]
      } elseif {$k < 50} {
        connect se_west [list $flop SE]
      } else {
        set leaf "se_leaf_[expr {$k / 50}]"
        if {![dict exists [dict get $design nets] $leaf]} {
          add_cell u_$leaf BUFx4_ASAP7_75t_R
          connect se_root [list u_$leaf A]
          connect $leaf [list u_$leaf Y]
        }
        connect $leaf [list $flop SE]
      }
      set net "chain${index}_$k"
      connect $net [list $flop QN]
      set previous {}
      if {$index == 2 && $k == 0} {
        add_cell chain_buffer BUFx2_ASAP7_75t_R
        connect $net {chain_buffer A}
        set net chain2_buffered
        connect $net {chain_buffer Y}
      }
    }
    connect $net [list PIN scan_out\[$index\]]
  }
  connect chain0_0 {u_regs.u_gate.u_icg ENA} {u_wlane0.u_launch.u_wclk_gate.u_icg ENA} \
    {u_wlane1.u_launch.u_wclk_gate.u_icg ENA}

  # synchronizers, off the chains
  add_cell u_core_reset.pipe_first\$_DFF_P_ DFFHQNx1_ASAP7_75t_R
  connect clk_leaf {u_core_reset.pipe_first$_DFF_P_ CLK}
  foreach name {u_core_reset.sync_first$_DFF_PN0_ u_core_reset.sync_second$_DFF_PN0_} {
    add_cell $name DFFASRHQNx1_ASAP7_75t_R
    connect clk_leaf [list $name CLK]
  }
  foreach name {u_apb.u_request_sync.first_stage[0]$_DFF_P_ u_apb.u_request_sync.q[0]$_DFF_P_} {
    add_cell $name DFFHQNx1_ASAP7_75t_R
    connect clk_leaf [list $name CLK]
  }
  connect rst_core_n {PIN rst_core_n} {u_core_reset.sync_first$_DFF_PN0_ RESETN} \
    {u_core_reset.sync_second$_DFF_PN0_ RESETN}

  # keep-out and supply straps; the M6 strap may cross the keep-out
  set y0 [expr {$::die_height / 2 - 15.0}]
  dict lappend design blockages [list PLACEMENT 30.0 $y0 60.0 [expr {$y0 + 30.0}]]
  foreach layer {M1 M2 M3 M4 M5} {
    dict lappend design blockages [list $layer 30.0 $y0 60.0 [expr {$y0 + 30.0}]]
  }
  dict lappend design wires [list VDD M5 0.5 10.25 0.0 10.25 $::die_height]
  dict lappend design wires [list VDD M6 0.5 0.0 112.25 $width 112.25]
  dict lappend design wires [list VDD VIA56 0 10.25 112.25]
}

# ----------------------------------------------------------------------------
# Variants, each breaking one target
# ----------------------------------------------------------------------------

proc apply_variant {variant} {
  global design
  switch -- $variant {
    base {}
    utilization { dict set design fill 0.45 }
    outline {}
    keepout_blockage {
      dict set design blockages [lrange [dict get $design blockages] 1 end]
    }
    keepout_layer {
      dict set design blockages [lrange [dict get $design blockages] 0 end-1]
    }
    keepout_cell {
      dict lappend design cells [list stray_buffer BUFx4_ASAP7_75t_R 40.0 [expr {$::die_height / 2}] N]
    }
    keepout_wire {
      dict lappend design wires [list VDD VIA56 0 45.25 112.25]
      dict lappend design wires [list VDD M1 0.1 30.0 110.0 60.0 110.0]
    }
    pins_lane {
      dict set design pins wr0_data\[0\] {OUTPUT west 150.0}
    }
    pins_east {
      dict set design pins apb_psel {INPUT west 112.0}
    }
    macro_orient {
      set macros [dict get $design macros]
      lset macros 0 4 FN
      dict set design macros $macros
    }
    macro_column {
      set macros [dict get $design macros]
      lset macros 5 2 20.0
      dict set design macros $macros
    }
    chain_domain {
      disconnect clk_leaf {u_seq.counter[1]$_DFF_P_ CLK}
      connect pclk {u_seq.counter[1]$_DFF_P_ CLK}
    }
    chain_orphan {
      add_cell u_seq.spare\$_DFF_P_ SDFHx1_ASAP7_75t_R
      connect clk_leaf {u_seq.spare$_DFF_P_ CLK}
      connect se_west {u_seq.spare$_DFF_P_ SE}
    }
    chain_end {
      disconnect chain3_2 {PIN scan_out[3]}
    }
    chain_sync {
      set flop {u_apb.u_request_sync.first_stage[0]$_DFF_P_}
      set cells [dict get $design cells]
      lset cells [lsearch -index 0 -exact $cells $flop] 1 SDFHx1_ASAP7_75t_R
      dict set design cells $cells
      disconnect scan_in\[0\] {u_seq.state[0]$_DFF_P_ SI}
      connect scan_in\[0\] [list $flop SI]
      connect sync_chained [list $flop QN] {u_seq.state[0]$_DFF_P_ SI}
      connect se_west [list $flop SE]
    }
    chain_long {}
    scan_en_direct {
      set loads [concat [dict get $design nets se_west] [dict get $design nets se_east]]
      foreach pin $loads {
        if {[lindex $pin 1] eq "SE"} { connect scan_en $pin }
      }
      dict set design nets se_west {{u_se_west Y}}
      dict set design nets se_east {{u_se_restore Y}}
    }
    scan_en_missed {
      disconnect se_east {u_apb.request[2]$_DFF_P_ SE}
    }
    default { error "unknown variant $variant" }
  }
}

# ----------------------------------------------------------------------------
# Filler to the target utilization
# ----------------------------------------------------------------------------

proc overlaps_any {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
  }
  return 0
}

proc add_filler {} {
  global design
  set width [dict get $design width]
  set core_x1 [expr {$width - $::core_margin}]
  set core_y1 [expr {$::die_height - $::core_margin}]
  set core_area [expr {($core_x1 - $::core_margin) * ($core_y1 - $::core_margin)}]

  set used 0.0
  set keep {}
  foreach macro [dict get $design macros] {
    lassign $macro name master x y
    lassign [dict get $::macro_sizes $master] w h
    set used [expr {$used + $w * $h}]
    lappend keep [list [expr {$x - 1}] [expr {$y - 1}] [expr {$x + $w + 1}] [expr {$y + $h + 1}]]
  }
  foreach cell [dict get $design cells] {
    set used [expr {$used + [dict get $::cell_sizes [lindex $cell 1]] * $::row_height}]
  }
  set mid [expr {$::die_height / 2}]
  lappend keep [list 29.0 [expr {$mid - 16}] 61.0 [expr {$mid + 16}]]
  lappend keep [list 0 0 $width [expr {$::core_margin + ([dict get $design next_row] + 1) * $::row_height}]]

  lassign $::filler_size fw fh
  set count [expr {int(ceil(([dict get $design fill] * $core_area - $used) / ($fw * $fh)))}]
  set row 0
  set placed 0
  while {$placed < $count} {
    set y [expr {$::core_margin + $row * $::row_height}]
    if {$y + $fh > $core_y1} { error "filler does not fit: $placed of $count placed" }
    for {set x $::core_margin} {$x + $fw <= $core_x1 && $placed < $count} {set x [expr {$x + $fw}]} {
      if {[overlaps_any $x $y [expr {$x + $fw}] [expr {$y + $fh}] $keep]} continue
      dict lappend design cells [list fill_$placed $::filler $x $y [expr {$row % 2 ? "FS" : "N"}]]
      incr placed
    }
    incr row
  }
}

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

proc write_def {file} {
  global design
  set width [dict get $design width]
  set height [dict get $design height]
  set out [open $file w]
  puts $out "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN runnel_mbist ;"
  puts $out "UNITS DISTANCE MICRONS 1000 ;"
  puts $out "DIEAREA ( 0 0 ) ( [dbu $width] [dbu $height] ) ;"

  set sites [expr {int(round(($width - 2 * $::core_margin) / $::site_width))}]
  set rows [expr {int(round(($height - 2 * $::core_margin) / $::row_height))}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [dbu [expr {$::core_margin + $row * $::row_height}]]
    puts $out "ROW ROW_$row asap7sc7p5t [dbu $::core_margin] $y [expr {$row % 2 ? "FS" : "N"}] DO $sites BY 1 STEP 54 0 ;"
  }

  set cells [dict get $design cells]
  set macros [dict get $design macros]
  puts $out "COMPONENTS [expr {[llength $cells] + [llength $macros]}] ;"
  foreach cell [concat $cells $macros] {
    lassign $cell name master x y orient
    set status [expr {[dict exists $::macro_sizes $master] ? "FIXED" : "PLACED"}]
    puts $out "- [escaped $name] $master + $status ( [dbu $x] [dbu $y] ) $orient ;"
  }
  puts $out "END COMPONENTS"

  set pins [dict get $design pins]
  set nets [dict get $design nets]
  set pin_nets [dict create]
  dict for {net members} $nets {
    foreach member $members {
      if {[lindex $member 0] eq "PIN"} { dict set pin_nets [lindex $member 1] $net }
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $pin_nets $name]} {
      dict set nets $name [list [list PIN $name]]
      dict set pin_nets $name $name
    }
  }
  puts $out "PINS [dict size $pins] ;"
  dict for {name pin} $pins {
    lassign $pin direction side y
    set x [expr {$side eq "west" ? 0 : [dbu $width]}]
    puts $out "- $name + NET [dict get $pin_nets $name] + DIRECTION $direction + USE SIGNAL"
    puts $out "  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( $x [dbu $y] ) N ;"
  }
  puts $out "END PINS"

  set blockages [dict get $design blockages]
  puts $out "BLOCKAGES [llength $blockages] ;"
  foreach blockage $blockages {
    lassign $blockage kind x0 y0 x1 y1
    set rect "RECT ( [dbu $x0] [dbu $y0] ) ( [dbu $x1] [dbu $y1] )"
    if {$kind eq "PLACEMENT"} {
      puts $out "- PLACEMENT $rect ;"
    } else {
      puts $out "- LAYER $kind $rect ;"
    }
  }
  puts $out "END BLOCKAGES"

  set wires [dict get $design wires]
  puts $out "SPECIALNETS 1 ;\n- VDD + USE POWER"
  set first 1
  foreach wire $wires {
    lassign $wire net layer w x0 y0 x1 y1
    set lead [expr {$first ? "+ ROUTED" : "NEW"}]
    set first 0
    if {[string match VIA* $layer]} {
      puts $out "  $lead M5 0 + SHAPE STRIPE ( [dbu $x0] [dbu $y0] ) $layer"
    } else {
      puts $out "  $lead $layer [dbu $w] + SHAPE STRIPE ( [dbu $x0] [dbu $y0] ) ( [dbu $x1] [dbu $y1] )"
    }
  }
  puts $out " ;\nEND SPECIALNETS"

  puts $out "NETS [dict size $nets] ;"
  dict for {net members} $nets {
    set text "- $net"
    foreach member $members {
      lassign $member inst pin
      if {$inst ne "PIN"} { set inst [escaped $inst] }
      append text " ( $inst $pin )"
    }
    puts $out "$text ;"
  }
  puts $out "END NETS\nEND DESIGN"
  close $out
}

# ----------------------------------------------------------------------------
# All cases
# ----------------------------------------------------------------------------

foreach variant $variants {
  set width [expr {$variant eq "outline" ? 120.0 : 112.32}]
  set length [expr {$variant eq "chain_long" ? 2401 : 3}]
  build_base $width $length
  apply_variant $variant
  add_filler
  write_def [file join $output $variant.def]
}
