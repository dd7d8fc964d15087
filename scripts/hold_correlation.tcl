# ============================================================================
# hold_correlation.tcl  Fast-corner hold slack by endpoint, one side
# ============================================================================

foreach name {HC_SIDE HC_DB HC_OUT HC_LIBS HC_SDC HC_MODE HC_LAYER_RC HC_RULES} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "hold_correlation.tcl: $name is not set"
  }
}
if { $::env(HC_SIDE) ni {estimate extracted} } {
  error "hold_correlation.tcl: HC_SIDE must be estimate or extracted, not $::env(HC_SIDE)"
}
foreach path [concat $::env(HC_DB) $::env(HC_LIBS) $::env(HC_SDC) $::env(HC_LAYER_RC) $::env(HC_RULES)] {
  if { ![file readable $path] } {
    error "hold_correlation.tcl: cannot read $path"
  }
}

define_corners fast
foreach library $::env(HC_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(HC_DB)
set ::env(SIGNOFF_MODE) $::env(HC_MODE)
read_sdc $::env(HC_SDC)
set_propagated_clock [all_clocks]
source $::env(HC_LAYER_RC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set side $::env(HC_SIDE)
if { $side eq "estimate" } {
  estimate_parasitics -global_routing
} elseif { [info exists ::env(HC_SPEF)] && $::env(HC_SPEF) ne "" } {
  if { ![file readable $::env(HC_SPEF)] } {
    error "hold_correlation.tcl: cannot read $::env(HC_SPEF)"
  }
  read_spef $::env(HC_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(HC_RULES)
  write_spef $::env(HC_OUT)/hold_extracted.spef
  read_spef $::env(HC_OUT)/hold_extracted.spef
}

# ----------------------------------------------------------------------------
# Worst hold path to each endpoint
# ----------------------------------------------------------------------------

set count 30000
set stream [open $::env(HC_OUT)/hold_$side.txt w]
foreach path_end [find_timing_paths -corner fast -path_delay min -group_path_count $count \
                    -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path_end slack]
  puts $stream [format "%s %s %.3f" [get_full_name [get_property $path_end endpoint]] \
                  [get_full_name [get_property $path_end startpoint]] [expr {$slack * 1.0}]]
}
close $stream
puts "hold_correlation.tcl: wrote $::env(HC_OUT)/hold_$side.txt"
