# ============================================================================
# check_views.tcl  Port timing of the block or of its model
# ============================================================================

# Both sides time each chosen port at zero port delay against the clock
# edge at the clock port, with no uncertainty, so that a figure is the arc
# itself in ps: the setup and hold requirement of an input, or the late and
# early clock-to-output of an output.

set side $::env(VIEWS_SIDE)

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}

if { $side eq "block" } {
  read_db $::env(VIEWS_DB)
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  set ::env(SDC_NO_DRIVERS) 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_verilog $::env(VIEWS_WRAPPER)
  link_design $::env(VIEWS_WRAPPER_TOP)
  foreach clock {core_clk fab_clk} {
    create_clock -name $clock -period 10000 [get_ports $clock]
  }

  # The model gives its clock tree as clock tree path arcs, which count
  # only on a propagated clock.
  set_propagated_clock [all_clocks]
  set_load $::env(VIEWS_LOAD_FF) [all_outputs]

  # The model's delay arcs carry no on-chip variation, which a top adds
  # with its own derates. Its check arcs carry the block's.
  lassign $::env(VIEWS_DERATES) early late
  set_timing_derate -early $early -cell_delay
  set_timing_derate -late $late -cell_delay
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# ----------------------------------------------------------------------------
# Ports at zero delay
# ----------------------------------------------------------------------------

set chosen {}
set handle [open $::env(VIEWS_PORTS)]
while { [gets $handle line] >= 0 } {
  if { [string trim $line] ne "" } {
    lappend chosen $line
  }
}
close $handle

foreach entry $chosen {
  lassign $entry port clock
  set object [get_ports $port]
  if { [sta::port_direction $object] eq "input" } {
    unset_input_delay -clock $clock $object
    set_input_delay 0 -clock $clock $object
  } else {
    unset_output_delay -clock $clock $object
    set_output_delay 0 -clock $clock $object
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Worst slack of the paths from or to one port for one clock and one port
# transition (rise or fall), in ps, or "none" where no path is timed.
proc port_slack { port clock side edge } {
  set object [get_ports $port]
  if { [sta::port_direction $object] eq "input" } {
    set ends [find_timing_paths -${edge}_from $object -to [get_clocks $clock] -path_delay $side]
  } else {
    set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $object -path_delay $side]
  }
  if { [llength $ends] == 0 } {
    return none
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set out [open $::env(VIEWS_OUT) w]
foreach entry $chosen {
  lassign $entry port clock
  set period [sta::time_sta_ui [[get_clocks $clock] period]]
  foreach edge {rise fall} {
    set late  [port_slack $port $clock max $edge]
    set early [port_slack $port $clock min $edge]
    if { [sta::port_direction [get_ports $port]] eq "input" } {
      set figures [list setup [expr {$late eq "none" ? "none" : $period - $late}] \
                        hold  [expr {$early eq "none" ? "none" : -$early}]]
    } else {
      set figures [list out_max [expr {$late eq "none" ? "none" : $period - $late}] \
                        out_min $early]
    }
    foreach {kind value} $figures {
      puts $out [join [list $port $clock ${kind}_$edge $value] \t]
    }
  }
}
close $out
puts "check_views: [llength $chosen] ports timed on the $side side"
