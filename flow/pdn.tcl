# ============================================================================
# pdn.tcl  Power grid from the rails to the M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap settings
# ----------------------------------------------------------------------------

# Each can be set from the environment as PDN_<NAME>, which a speed grade
# uses to change its grid. Unset, they give release 1.2's grid.
foreach {name value} {
  M5_WIDTH          0.12    M5_SPACING        0.072   M5_PITCH          2.16    M5_OFFSET         1.5
  M6_WIDTH          0.288   M6_SPACING        0.096   M6_PITCH          8.64    M6_OFFSET         2.0
  M7_WIDTH          0.544   M7_SPACING        0.128   M7_PITCH          21.6    M7_OFFSET         5.0
  M8_WIDTH          1.6     M8_SPACING        1.0     M8_PITCH          43.2    M8_OFFSET         10.0
  M9_WIDTH          1.6     M9_SPACING        1.0     M9_PITCH          43.2    M9_OFFSET         10.0
  MACRO_M5_WIDTH    0.12    MACRO_M5_SPACING  0.072   MACRO_M5_PITCH    4.32    MACRO_M5_OFFSET   1.0
  M9_EXTRA          {}
} {
  set strap($name) $value
  if { [info exists ::env(PDN_$name)] && $::env(PDN_$name) ne "" } {
    set strap($name) $::env(PDN_$name)
  }
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $strap(${layer}_WIDTH) \
    -spacing $strap(${layer}_SPACING) -pitch $strap(${layer}_PITCH) -offset $strap(${layer}_OFFSET)
}

# Extra M9 pairs, each at an offset from the core's west edge, feed a
# region that the M9 pitch leaves far from a pin. Each is a pin too.
foreach offset $strap(M9_EXTRA) {
  add_pdn_stripe -grid core -layer M9 -width $strap(M9_WIDTH) -spacing $strap(M9_SPACING) \
    -pitch $strap(M9_PITCH) -offset $offset -number_of_straps 1
}

# pdngen's default via arrays break the cut spacing above M6, so M6 to M7
# and M8 to M9 get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 stripes across their full width. M5 straps
# over each macro land on them and reach the core grid's M6. The core grid
# already joins M6 to M7 over the macros, and a second via array there from
# this grid broke the V6 cut spacing.
define_pdn_grid -name macros -macro -cells [list $::env(DICT_MACRO) $::env(STACK_MACRO)] \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
    $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)] \
  -voltage_domains CORE

add_pdn_stripe -grid macros -layer M5 -width $strap(MACRO_M5_WIDTH) -spacing $strap(MACRO_M5_SPACING) \
  -pitch $strap(MACRO_M5_PITCH) -offset $strap(MACRO_M5_OFFSET)

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
