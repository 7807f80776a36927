# ============================================================================
# picture.tcl
# Small picture of the routed block
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cell outlines, macros, pins, the keep-out and the routing on M6 and M7
# show; the power grid, the lower routing and the cells' own shapes would
# hide them.
set options {}
foreach {control value} {
  Nets/Power                  false
  Nets/Ground                 false
  {Misc/Detailed view}        true
  Layers/M1                   false
  Layers/M2                   false
  Layers/M3                   false
  Layers/M4                   false
  Layers/M5                   false
  Layers/V1                   false
  Layers/V2                   false
  Layers/V3                   false
  Layers/V4                   false
  Layers/V5                   false
  {Misc/Instances/Pins}       false
  {Instances/Physical/*}      false
} {
  lappend options -display_option [list $control $value]
}
save_image -width 240 {*}$options $::env(PICTURE_FILE)
