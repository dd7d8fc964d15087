# ============================================================================
# handoff_timing.tcl  Clock latency and macro path slack, one corner
# ============================================================================

set corner $::env(HANDOFF_CORNER)
set latency_file $::env(HANDOFF_LATENCY)
set slack_file   $::env(HANDOFF_SLACK)

# ----------------------------------------------------------------------------
# Layout, corner libraries and parasitics
# ----------------------------------------------------------------------------

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Arrival at each register clock pin
# ----------------------------------------------------------------------------

# Each pin counts midway between its early and late arrival, so the OCV
# derates of the constraints cancel. Macro clock pins are fed apart from the
# register tree and are listed on their own.
set file [open $latency_file w]
puts $file [format "%-6s  %-9s  %-9s  %6s  %9s  %9s  %9s" corner clock sinks count min_ps mean_ps max_ps]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if { $early eq "" || $late eq "" } {
      error "handoff_timing: no arrival at [get_full_name $pin]"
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

# ----------------------------------------------------------------------------
# Worst slack of the paths at the macros
# ----------------------------------------------------------------------------

# Paths that start or end at an SRAM macro rest on its typical view, which
# the constraints derate by 10% each way at every corner.
set macro_pins_in  {}
set macro_pins_out {}
foreach cell [get_cells *u_macro] {
  if { ![[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if { $direction eq "output" } {
      lappend macro_pins_out $pin
    } elseif { $direction eq "input" && ![sta::is_clock $pin] } {
      lappend macro_pins_in $pin
    }
  }
}
if { [llength $macro_pins_in] == 0 || [llength $macro_pins_out] == 0 } {
  error "handoff_timing: no macro pins found"
}

proc macros_among {cells} {
  set count 0
  foreach cell $cells {
    if { [get_full_name $cell] ne "" && [[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
      incr count
    }
  }
  return $count
}

set file [open $slack_file w]
puts $file [format "%-6s  %-5s  %-18s  %9s  %s" corner check paths slack_ps endpoint]
foreach check {max min} {
  foreach {paths option pins} [list "into the macros" -to $macro_pins_in "from the macros" -through $macro_pins_out] {
    set path [lindex [find_timing_paths $option $pins -path_delay $check -group_path_count 1] 0]
    if { $path eq "" } {
      error "handoff_timing: no $check path $paths"
    }
    puts $file [format "%-6s  %-5s  %-18s  %9.1f  %s" $corner [expr {$check eq "max" ? "setup" : "hold"}] \
      $paths [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

# Macros behind the ports. The walk takes every delay arc, so that case
# analysis hides nothing, and it must find a macro behind a register that a
# macro feeds, or its zero at the ports proves nothing.
set probe [get_property [lindex [find_timing_paths -through $macro_pins_out -path_delay max] 0] endpoint]
if { [macros_among [get_fanin -to $probe -only_cells -trace_arcs all]] == 0 } {
  error "handoff_timing: no macro found behind [get_full_name $probe]"
}
set clocks [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set inputs [lmap port [all_inputs] { if { [get_full_name $port] in $clocks } continue; set port }]
puts $file [format "%-6s  ports  macros in the fan-out of the inputs %d, in the fan-in of the outputs %d" $corner \
  [macros_among [get_fanout -from $inputs -only_cells -trace_arcs all]] \
  [macros_among [get_fanin -to [all_outputs] -only_cells -trace_arcs all]]]
close $file
