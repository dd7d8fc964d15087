# ============================================================================
# grt_repair.tcl  Setup repair at global route on failing paths only
# ============================================================================

# Before detailed routing the router's repair_timing sizes every cell for
# slack and area, also on paths that meet. On trial 10l that resized 1,069
# cells with no setup violation, moved 192 hold endpoints up to 2.3 ps under
# the margin, and the hold repair then put 751 buffers on them. -few_cells
# keeps setup repair to the failing paths.
rename ::repair_timing_helper ::repair_timing_helper_all
proc ::repair_timing_helper { args } {
  ::repair_timing_helper_all {*}$args -few_cells
}
