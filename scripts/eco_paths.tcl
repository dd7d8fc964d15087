# ============================================================================
# eco_paths.tcl  Worst paths through the ECO's patch cells, one corner
# ============================================================================

# One corner a session: the corner's Liberty and sign-off's extraction of
# it. A path counts as the patch's when it starts at, ends at or passes a
# pin of a cell that the ECO added.
foreach name {ECO_PATHS_DB ECO_PATHS_LIBS ECO_PATHS_SDC ECO_PATHS_SPEF ECO_PATHS_CELLS ECO_PATHS_CORNER ECO_PATHS_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "eco_paths: $name is not set"
    exit 1
  }
}
read_db $::env(ECO_PATHS_DB)
foreach lib $::env(ECO_PATHS_LIBS) {
  read_liberty $lib
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(ECO_PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_PATHS_SPEF)

set handle [open $::env(ECO_PATHS_CELLS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set pins {}
foreach name $names {
  set cell [get_cells -quiet $name]
  if { $cell eq "" } {
    puts "eco_paths: cell $name is not in the layout"
    exit 1
  }
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin direction] eq "output" } {
      lappend pins $pin
    }
  }
}

set out [open $::env(ECO_PATHS_OUT) w]
foreach kind {max min} {
  set from [find_timing_paths -from [get_cells $names] -path_delay $kind]
  set through [find_timing_paths -through $pins -path_delay $kind]
  set worst ""
  foreach path [concat $from $through] {
    if { $worst eq "" || [get_property $path slack] < [get_property $worst slack] } {
      set worst $path
    }
  }
  if { $worst eq "" } {
    puts "eco_paths: no $kind path through the patch"
    exit 1
  }
  puts $out [format "%-6s %-5s %8.1f  %s -> %s" $::env(ECO_PATHS_CORNER) \
    [expr { $kind eq "max" ? "setup" : "hold" }] [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
close $out
