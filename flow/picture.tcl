# ============================================================================
# picture.tcl  Layout picture of a stage DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Cells are drawn only where they span a pixel, so they are taken at 0.1 um
# a pixel and scaled down later, while the port markers, which keep their
# size in pixels, are taken at the final width. Wires are left out, or the
# power grid hides the cells.
save_image -resolution 0.1 \
  -display_option {Nets/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Instances/* true} \
  $::env(STAGE_PNG).cells.png

save_image -width $::env(STAGE_PNG_WIDTH) \
  -display_option {Nets/* true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/* false} \
  $::env(STAGE_PNG).pins.png
