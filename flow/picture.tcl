# ============================================================================
# picture.tcl
# Small picture of the placed block
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cell outlines, macros, pins and the keep-out show; the power grid and
# the cells' own shapes would hide them.
set options {}
foreach {control value} {
  Nets/Power                  false
  Nets/Ground                 false
  {Misc/Detailed view}        true
  Layers/M1                   false
  Layers/M2                   false
  Layers/M3                   false
  Layers/V1                   false
  Layers/V2                   false
  {Misc/Instances/Pins}       false
  {Instances/Physical/*}      false
} {
  lappend options -display_option [list $control $value]
}
save_image -width 240 {*}$options $::env(PICTURE_FILE)
