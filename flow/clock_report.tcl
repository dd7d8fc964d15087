# ============================================================================
# clock_report.tcl  Macro clock pins against their address registers
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Late arrival and slew are the slow corner's, early arrival the fast one's
proc clock_figures { pin } {
  return [list [get_property $pin slew_max_rise] [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise]]
}

set block [ord::get_db_block]
set report [open $::env(STAGE_REPORTS)/macro_clocks.txt w]
puts $report "Macro clock pins after the tree, mode func, netlist $::env(FLOW_NETLIST)"
puts $report ""
puts $report "Times in ps. Late arrival and slew at the slow corner, early arrival at the fast"
puts $report "corner. Registers are those that drive the macro's addr_in pins, and skew is"
puts $report "the macro's arrival less the registers' mean arrival."
puts $report ""
puts $report [format "%-58s %-17s %6s %7s %7s %5s %7s %7s %7s %7s" \
  macro master slew late early regs reg_late reg_early skew_late skew_early]

set worst_slew  0.0
set worst_skew  0.0
set worst_name  ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni [list $::env(DICT_MACRO) $::env(STACK_MACRO)] } {
    continue
  }
  set name [$inst getName]
  set cell [get_cells $name]
  set clock_pin ""
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin name] eq "clk" } {
      set clock_pin $pin
    }
  }
  lassign [clock_figures $clock_pin] slew late early

  set address_pins {}
  foreach pin [get_pins -of_objects $cell] {
    if { [string match addr_in* [get_property $pin name]] } {
      lappend address_pins $pin
    }
  }
  set late_sum 0.0
  set early_sum 0.0
  set count 0
  foreach driver [get_fanin -to $address_pins -flat -only_cells] {
    set driver_master [[ord::get_db] findMaster [get_property $driver ref_name]]
    if { ![$driver_master isSequential] || [$driver_master isBlock] } {
      continue
    }
    foreach pin [get_pins -of_objects $driver] {
      if { [get_property $pin is_register_clock] } {
        lassign [clock_figures $pin] - register_late register_early
        set late_sum  [expr {$late_sum + $register_late}]
        set early_sum [expr {$early_sum + $register_early}]
        incr count
      }
    }
  }
  if { $count == 0 } {
    utl::error FLW 960 "No address register found for $name"
  }
  set register_late  [expr {$late_sum / $count}]
  set register_early [expr {$early_sum / $count}]
  set skew_late  [expr {$late - $register_late}]
  set skew_early [expr {$early - $register_early}]
  puts $report [format "%-58s %-17s %6.1f %7.1f %7.1f %5d %7.1f %7.1f %7.1f %7.1f" \
    $name $master $slew $late $early $count $register_late $register_early $skew_late $skew_early]

  set worst_slew [expr {max($worst_slew, $slew)}]
  if { abs($skew_late) > abs($worst_skew) } {
    set worst_skew $skew_late
    set worst_name $name
  }
}
puts $report ""
puts $report [format "%-26s %.1f" worst_slew_ps $worst_slew]
puts $report [format "%-26s %.1f (%s)" worst_skew_late_ps $worst_skew $worst_name]
close $report
