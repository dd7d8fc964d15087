# ============================================================================
# input_hold.tcl  Fast-corner hold slack of each input group
# ============================================================================

foreach name {IH_DB IH_SDC IH_SLOW_LIBS IH_FAST_LIBS IH_LAYER_RC IH_PARASITICS IH_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "input_hold.tcl: $name is not set"
  }
}
foreach path [concat $::env(IH_DB) $::env(IH_SDC) $::env(IH_SLOW_LIBS) $::env(IH_FAST_LIBS) $::env(IH_LAYER_RC)] {
  if { ![file readable $path] } {
    error "input_hold.tcl: cannot read $path"
  }
}

# Both corners, as the flow loads them, because a stage's SDC names the
# slow library in its drivers
define_corners slow fast
foreach library $::env(IH_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(IH_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(IH_DB)
source $::env(IH_LAYER_RC)

# Wires as the stage saw them: the placement estimate, the global-route
# estimate, or an extraction
set parasitics $::env(IH_PARASITICS)
if { $parasitics eq "placement" } {
  estimate_parasitics -placement
} elseif { $parasitics eq "global" } {
  estimate_parasitics -global_routing
} elseif { [file readable $parasitics] } {
  read_spef $parasitics
} else {
  error "input_hold.tcl: IH_PARASITICS is $parasitics, not placement, global or a readable SPEF"
}

# A stage's own SDC is read as the flow wrote it, the project's in the
# functional mode, as sign-off reads it
set ::clock_tree_built [expr {$::env(IH_TREE) eq "1"}]
set ::env(SIGNOFF_MODE) func
read_sdc $::env(IH_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# Chains 0 to 20 shift core_clk registers, the rest fab_clk ones
set scan_core {}
set scan_fab {}
foreach port [get_ports scan_in*] {
  regexp {\[(\d+)\]} [get_full_name $port] -> chain
  lappend [expr {$chain <= 20 ? "scan_core" : "scan_fab"}] $port
}
set groups [list \
  s_axis    [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tdest[*] s_axis_tuser s_axis_tvalid}] \
  m_axis    [get_ports m_axis_tready] \
  sideband  [get_ports sb_enable] \
  scan_core $scan_core \
  scan_fab  $scan_fab]

set out [open $::env(IH_OUT) w]
foreach {group ports} $groups {
  if { [llength $ports] == 0 } {
    error "input_hold.tcl: no port in group $group"
  }
  set worst ""
  set worst_port ""
  foreach port $ports {
    set paths [find_timing_paths -from $port -path_delay min -corner fast]
    if { [llength $paths] == 0 } {
      continue
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
      set worst_port [get_full_name $port]
    }
  }
  if { $worst eq "" } {
    error "input_hold.tcl: no hold path from group $group"
  }
  puts $out [format "%s %.1f %s" $group $worst $worst_port]
}
close $out
puts "input_hold.tcl: wrote $::env(IH_OUT)"
