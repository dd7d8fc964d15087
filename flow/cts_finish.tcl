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
# A clock feed from the register tree for each macro
# ----------------------------------------------------------------------------

# The nearest leaf can lie 150 um away, and a macro hung on it was clocked
# 400 ps after its address registers. Each macro therefore gets a buffer of
# its own beside its clock pin, fed from the free-running tree net whose
# arrival, through that buffer, lands CTS_MACRO_LEAD_PS before the mean
# arrival of the registers that drive its address. With the unit gates held
# at the entry, the free-running nets near a dictionary bank are level-2
# nets that already arrive at 180 to 205 ps with up to 110 ps of slew, so a
# feed may start at the trunk and take repeaters. Their count follows from
# the arrival wanted, and no segment is longer than CTS_MACRO_STEP um.
proc least_repeaters { distance } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {max(0, int(ceil(double($distance) / ($::env(CTS_MACRO_STEP) * $dbu))) - 1)}]
}

# The square term stands for the wire of an unbuffered segment
proc feed_estimate { arrival distance count } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set segment [expr {double($distance) / $dbu / ($count + 1)}]
  return [expr {$arrival + $::env(CTS_MACRO_STAGE_PS) * $count + $::env(CTS_MACRO_BUFFER_PS) \
    + 0.002 * $segment * $segment}]
}

# Feeds (net, repeater count) ranked by the miss of their estimate, each
# repeater counted as CTS_MACRO_REPEATER_PS more
proc rank_feeds { candidates target bias pin_x pin_y } {
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net driver x y
    set arrival  [get_property $driver arrival_max_rise]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set least    [least_repeaters $distance]
    set wanted   [expr {round(($target - $bias - $arrival - $::env(CTS_MACRO_BUFFER_PS)) \
                                / $::env(CTS_MACRO_STAGE_PS))}]
    set count    [expr {max($least, $wanted)}]
    set estimate [feed_estimate $arrival $distance $count]
    set miss     [expr {abs($estimate + $bias - $target)}]
    set score    [expr {$miss + $::env(CTS_MACRO_REPEATER_PS) * $count}]
    lappend ranked [list $net $distance $score $count $x $y]
  }
  return [lsort -real -index 2 $ranked]
}

# Repeaters along an L from the feeding driver, across first and then up,
# ending at the macro's buffer
proc build_feed { index net x y count buffer } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_MACRO_FEED_BUF)]
  lassign [$buffer getLocation] end_x end_y
  set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
  set across [expr {abs($end_x - $x)}]
  set input $net
  set repeaters {}
  for { set step 1 } { $step <= $count } { incr step } {
    set along [expr {$distance * $step / ($count + 1)}]
    if { $along <= $across } {
      set place_x [expr {$x + ($end_x > $x ? $along : -$along)}]
      set place_y $y
    } else {
      set place_x $end_x
      set place_y [expr {$y + ($end_y > $y ? 1 : -1) * ($along - $across)}]
    }
    set name "macro_clock_feed_${index}_$step"
    set repeater [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $input
    [$repeater findITerm Y] connect $output
    $repeater setLocation [expr {int($place_x)}] [expr {int($place_y)}]
    $repeater setPlacementStatus PLACED
    lappend repeaters $repeater
    set input $output
  }
  [$buffer findITerm A] connect $input
  return $repeaters
}

proc remove_feed { buffer repeaters } {
  [$buffer findITerm A] disconnect
  foreach repeater $repeaters {
    set output [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $output
  }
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
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  set macro_net [odb::dbNet_create $block "macro_clock_$index"]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend macros [list $inst_name $index $buffer $clock_pin $candidates $target $pin_x $pin_y]
  incr index
}

# The estimate misses by 30 ps and more where the feed is long, so the
# CTS_MACRO_TRIALS feeds that it ranks best are each built and timed, with
# one repeater more and one less as well, and the one that lands closest,
# repeaters counted, stands.
foreach macro $macros {
  lassign $macro inst_name index buffer clock_pin candidates target pin_x pin_y
  lassign [lindex [rank_feeds $candidates $target 0.0 $pin_x $pin_y] 0] net distance - count x y
  set repeaters [build_feed $index $net $x $y $count $buffer]
  estimate_parasitics -placement
  set driver [lindex [lsearch -exact -inline -index 0 $candidates $net] 1]
  set bias [expr {[get_property $clock_pin arrival_max_rise] \
    - [feed_estimate [get_property $driver arrival_max_rise] $distance $count]}]
  set best ""
  foreach choice [lrange [rank_feeds $candidates $target $bias $pin_x $pin_y] 0 \
                    [expr {$::env(CTS_MACRO_TRIALS) - 1}]] {
    lassign $choice net distance - count x y
    foreach trial [list $count [expr {$count + 1}] [expr {$count - 1}]] {
      if { $trial < [least_repeaters $distance] } {
        continue
      }
      remove_feed $buffer $repeaters
      set repeaters [build_feed $index $net $x $y $trial $buffer]
      estimate_parasitics -placement
      set miss  [expr {[get_property $clock_pin arrival_max_rise] - $target}]
      set score [expr {abs($miss) + $::env(CTS_MACRO_REPEATER_PS) * $trial}]
      if { $best eq "" || $score < [lindex $best 3] } {
        set best [list [list $net $distance $x $y] $miss $trial $score]
      }
    }
  }
  lassign $best choice miss count
  lassign $choice net distance x y
  remove_feed $buffer $repeaters
  build_feed $index $net $x $y $count $buffer
  puts [format "cts_finish.tcl: %s clk by %s from %s, %.1f um away, %d repeaters, %+.1f ps from the target" \
    $inst_name [$buffer getName] [$net getName] [expr {double($distance) / $dbu}] $count $miss]
}
detailed_placement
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
