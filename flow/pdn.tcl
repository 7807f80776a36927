# ============================================================================
# pdn.tcl
# Power grid: one VDD and VSS, block supply pins on M7
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.864 -pitch 10.816 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default vias between M6 and M7 stand closer than the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The program store draws its current through a 14.6 um wide footprint, which
# the core's 5.4 um strap pitch crosses with two M5 straps a rail; it gets
# M5 and M6 straps of its own at a fifth of that pitch.
define_pdn_grid -name program_store -voltage_domains CORE -macro -cells fakeram7_64x28 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid program_store -layer M5 -width 0.120 -spacing 0.072 -pitch 1.080 -offset 0.300
add_pdn_stripe -grid program_store -layer M6 -width 0.288 -spacing 0.096 -pitch 1.620 -offset 0.300
add_pdn_connect -grid program_store -layers {M4 M5}
add_pdn_connect -grid program_store -layers {M5 M6}
add_pdn_connect -grid program_store -layers {M6 M7} -cut_pitch {0.34 0.08}

# Supply pins of the other SRAMs are M4 bars; the core's M5 straps cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
