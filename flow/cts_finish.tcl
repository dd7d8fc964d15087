# ============================================================================
# cts_finish.tcl  Macro clocks, constraints and repair after the tree
# ============================================================================

source [file join [file dirname [info script]] margins.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Nets of the register tree
# ----------------------------------------------------------------------------

# Walks down from a clock root through buffers and returns
# every net below the root with its driver's output pin and location. Clock
# gates end the walk, so a gated branch never clocks a macro.
proc tree_nets { root } {
  set found {}
  set pending [list $root]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
          lassign [$inst getLocation] x y
          set pin_name "[$inst getName]/[[$output getMTerm] getName]"
          lappend found [list [$output getNet] [get_pins $pin_name] $x $y]
        }
      }
    }
  }
  return $found
}

# Mean late arrival at the clock pins of the registers that drive the pins
proc register_arrival { pins } {
  set sum 0.0
  set count 0
  foreach driver [get_fanin -to $pins -flat -only_cells] {
    set master [[ord::get_db] findMaster [get_property $driver ref_name]]
    if { ![$master isSequential] || [$master isBlock] } {
      continue
    }
    foreach pin [get_pins -of_objects $driver] {
      if { [get_property $pin is_register_clock] } {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
      }
    }
  }
  if { $count == 0 } {
    return ""
  }
  return [expr {$sum / $count}]
}

# ----------------------------------------------------------------------------
# A clock buffer of the register tree for each macro
# ----------------------------------------------------------------------------

# The nearest leaf can lie 150 um away, and a macro hung on it was clocked
# 400 ps after its address registers. Each macro therefore gets a buffer of
# its own beside its clock pin, fed from the tree net within
# CTS_MACRO_REACH um whose arrival, with that buffer and its wire, lands
# CTS_MACRO_LEAD_PS before the mean arrival of the registers that drive its
# address. The first choice goes by an estimate of that buffer and wire.
proc pick_net { candidates target bias pin_x pin_y } {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$::env(CTS_MACRO_REACH) * $dbu}]
  set best ""
  set nearest ""
  foreach candidate $candidates {
    lassign $candidate net driver x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set estimate [expr {[get_property $driver arrival_max_rise] + 20.0 + 0.3 * $distance / $dbu}]
    set miss [expr {abs($estimate + $bias - $target)}]
    if { $nearest eq "" || $distance < [lindex $nearest 1] } {
      set nearest [list $net $distance $miss $estimate]
    }
    if { $distance <= $reach && ($best eq "" || $miss < [lindex $best 2]) } {
      set best [list $net $distance $miss $estimate]
    }
  }
  return [expr {$best eq "" ? $nearest : $best}]
}

set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set nets_of [dict create]
set macros {}
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set pin  [$inst findITerm clk]
  if { ![dict exists $nets_of $net_name] } {
    set root [$block findNet $net_name]
    if { $root eq "NULL" } {
      utl::error FLW 951 "Clock net $net_name of $inst_name is gone after the tree"
    }
    dict set nets_of $net_name [tree_nets $root]
  }
  set candidates [dict get $nets_of $net_name]
  if { [llength $candidates] == 0 } {
    utl::error FLW 952 "Clock net $net_name has no tree below it for $inst_name"
  }

  set address_pins {}
  set clock_pin ""
  foreach sta_pin [get_pins -of_objects [get_cells $inst_name]] {
    set name [get_property $sta_pin name]
    if { [string match addr_in* $name] } {
      lappend address_pins $sta_pin
    } elseif { $name eq "clk" } {
      set clock_pin $sta_pin
    }
  }
  set target [register_arrival $address_pins]
  if { $target eq "" } {
    utl::error FLW 953 "No register drives the address of $inst_name"
  }
  set target [expr {$target - $::env(CTS_MACRO_LEAD_PS)}]

  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [pick_net $candidates $target 0.0 $pin_x $pin_y] net distance miss estimate

  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  set macro_net [odb::dbNet_create $block "macro_clock_$index"]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend macros [list $inst_name $buffer $clock_pin $candidates $target $estimate $pin_x $pin_y \
    $distance]
  incr index
}
detailed_placement
estimate_parasitics -placement

# The estimate misses by up to 100 ps where the feed is long, so the
# CTS_MACRO_TRIALS nets that it ranks best are each tried and timed, and
# the first choice stands unless one of them lands closer.
foreach macro $macros {
  lassign $macro inst_name buffer clock_pin candidates target estimate pin_x pin_y distance
  set arrival [get_property $clock_pin arrival_max_rise]
  set bias  [expr {$arrival - $estimate}]
  set input [$buffer findITerm A]
  set first [$input getNet]
  set ranked {}
  set far {}
  foreach candidate $candidates {
    set choice [pick_net [list $candidate] $target $bias $pin_x $pin_y]
    if { [lindex $choice 1] <= $::env(CTS_MACRO_REACH) * $dbu } {
      lappend ranked $choice
    } else {
      lappend far $choice
    }
  }
  if { [llength $ranked] == 0 } {
    set ranked $far
  }
  set best [list $first $distance [expr {$arrival - $target}]]
  foreach choice [lrange [lsort -real -index 2 $ranked] 0 [expr {$::env(CTS_MACRO_TRIALS) - 1}]] {
    lassign $choice net distance
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set miss [expr {[get_property $clock_pin arrival_max_rise] - $target}]
    if { abs($miss) < abs([lindex $best 2]) } {
      set best [list $net $distance $miss]
    }
  }
  lassign $best net distance miss
  $input disconnect
  $input connect $net
  puts [format "cts_finish.tcl: %s clk by %s from %s, %.1f um away, %+.1f ps from the target" \
    $inst_name [$buffer getName] [$net getName] [expr {double($distance) / $dbu}] $miss]
}
estimate_parasitics -placement
puts "cts_finish.tcl: [llength $macros] macro clock pins joined to the register tree"

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival once the
# tree is built. SDC_FILE is gone in this stage, so the project's
# constraints come through FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Hold and setup repair
# ----------------------------------------------------------------------------

use_stage_margin cts
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
