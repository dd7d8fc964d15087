# ============================================================================
# clock_latency.tcl  Clock latency at the register pins, one corner
# ============================================================================

set corner $::env(LATENCY_CORNER)
set output $::env(LATENCY_OUT)

# ----------------------------------------------------------------------------
# Layout, corner libraries and parasitics
# ----------------------------------------------------------------------------

foreach lib $::env(LATENCY_LIBS) {
  read_liberty $lib
}
read_db $::env(LATENCY_DB)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LATENCY_SPEF)

# ----------------------------------------------------------------------------
# Arrival at each register clock pin
# ----------------------------------------------------------------------------

# Each pin counts midway between its early and late arrival, so the OCV
# derates of the constraints cancel. Macro clock pins are fed apart from the
# register tree and are listed on their own.
set file [open $output w]
puts $file [format "%-6s  %-9s  %-9s  %6s  %9s  %9s  %9s" corner clock sinks count min_ps mean_ps max_ps]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if { $early eq "" || $late eq "" } {
      error "clock_latency: no arrival at [get_full_name $pin]"
    }
    set latency [expr {($early + $late) / 2.0}]
    if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      lappend macros $latency
    } else {
      lappend registers $latency
    }
  }
  foreach {sinks values} [list registers $registers macros $macros] {
    if { [llength $values] == 0 } {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $file [format "%-6s  %-9s  %-9s  %6d  %9.1f  %9.1f  %9.1f" $corner $name $sinks [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
}
close $file
