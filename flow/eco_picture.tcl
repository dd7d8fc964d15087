# ============================================================================
# eco_picture.tcl  Patch cells of the ECO layout as a picture layer
# ============================================================================

# Every cell but the patch's is deleted in this session, which writes
# nothing back, so the picture holds the patch cells alone at the same
# scale as the full layout picture.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

set handle [open $::env(STAGE_MARK)]
set marked [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set marked $name 1
}
close $handle

set block [ord::get_db_block]
set found 0
foreach inst [$block getInsts] {
  if { [dict exists $marked [$inst getName]] } {
    incr found
  } else {
    odb::dbInst_destroy $inst
  }
}
if { $found != [dict size $marked] } {
  error "eco_picture.tcl: [dict size $marked] cells listed, $found found in $::env(STAGE_DEF)"
}

save_image -resolution 0.1 \
  -display_option {Nets/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Instances/* true} \
  -display_option {Misc/* false} \
  -display_option {Layers/* false} \
  $::env(STAGE_PNG)
