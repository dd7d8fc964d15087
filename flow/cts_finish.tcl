# ============================================================================
# cts_finish.tcl  Macro clocks, constraints and repair after the tree
# ============================================================================

source [file join [file dirname [info script]] margins.tcl]
source [file join [file dirname [info script]] clock_cells.tcl]

# ----------------------------------------------------------------------------
# Cells barred on clock nets
# ----------------------------------------------------------------------------

check_clock_cells "clock tree"
if { $::env(CTS_MACRO_FEED_BUF) in $::env(CLOCK_DONT_USE_CELLS) } {
  utl::error FLW 962 "Macro clock feed buffer $::env(CTS_MACRO_FEED_BUF) is barred on clock nets"
}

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

# A feed that lands within CTS_MACRO_TOLERANCE_PS of the target scores by
# its new wire in um, each repeater counted as CTS_MACRO_REPEATER_UM more,
# since the wire takes most of its power. One that misses scores worse than
# any that lands, by the miss.
proc feed_score { miss reach count } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if { abs($miss) <= $::env(CTS_MACRO_TOLERANCE_PS) } {
    return [expr {double($reach) / $dbu + $::env(CTS_MACRO_REPEATER_UM) * $count}]
  }
  return [expr {1e6 + abs($miss)}]
}

# The point of a net's pin box nearest to a macro pin, where a feed taps it
proc net_tap { net pin_x pin_y } {
  set x_min ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if { $x_min eq "" } {
      lassign [list $x $y $x $y] x_min y_min x_max y_max
    }
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  return [list [expr {max($x_min, min($x_max, $pin_x))}] [expr {max($y_min, min($y_max, $pin_y))}]]
}

# Feeds (net, repeater count) ranked by the score of their estimate. The
# delay is estimated from the driver, the new wire from the tap.
proc rank_feeds { candidates target bias pin_x pin_y } {
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net driver x y
    lassign [net_tap $net $pin_x $pin_y] tap_x tap_y
    set arrival  [get_property $driver arrival_max_rise]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set reach    [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
    set least    [least_repeaters $reach]
    set wanted   [expr {round(($target - $bias - $arrival - $::env(CTS_MACRO_BUFFER_PS)) \
                                / $::env(CTS_MACRO_STAGE_PS))}]
    set count    [expr {max($least, $wanted)}]
    set estimate [feed_estimate $arrival $distance $count]
    set miss     [expr {abs($estimate + $bias - $target)}]
    set score    [feed_score $miss $reach $count]
    lappend ranked [list $net $reach $score $count $tap_x $tap_y]
  }
  return [lsort -real -index 2 $ranked]
}

proc add_repeater { name input x y } {
  set block    [ord::get_db_block]
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_MACRO_FEED_BUF)] $name]
  set output   [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$repeater findITerm A] connect $input
  [$repeater findITerm Y] connect $output
  $repeater setLocation [expr {int($x)}] [expr {int($y)}]
  $repeater setPlacementStatus PLACED
  return [list $repeater $output]
}

# Repeaters along an L from the feeding driver, across first and then up,
# ending at the macro's buffer
proc build_feed { index net x y count buffer } {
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
    lassign [add_repeater "macro_clock_feed_${index}_$step" $input $place_x $place_y] repeater input
    lappend repeaters $repeater
  }
  [$buffer findITerm A] connect $input
  return $repeaters
}

# One straight leg of the spine, its last repeater at the far end
proc spine_leg { name input from_x from_y to_x to_y } {
  set step   [expr {$::env(CTS_MACRO_STEP) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count  [expr {max(1, int(ceil(double($length) / $step)))}]
  set repeaters {}
  for { set k 1 } { $k <= $count } { incr k } {
    set x [expr {$from_x + ($to_x - $from_x) * $k / $count}]
    set y [expr {$from_y + ($to_y - $from_y) * $k / $count}]
    lassign [add_repeater "${name}_$k" $input $x $y] repeater input
    lappend repeaters $repeater
  }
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

# ----------------------------------------------------------------------------
# Clock spine below the dictionary row
# ----------------------------------------------------------------------------

# A feed of its own from the entry to each macro cost 0.37 mW at idle,
# mostly in its wire. One spine therefore runs from the earliest trunk net
# up to CTS_MACRO_SPINE_GAP um below the dictionary row and along it both
# ways, with a repeater every CTS_MACRO_STEP um at most. Its nets become
# candidates for the feeds, and repeaters that no feed takes are removed.
set trunk ""
foreach candidate [tree_nets [[$block findBTerm core_clk] getNet]] {
  set arrival [get_property [lindex $candidate 1] arrival_max_rise]
  if { $trunk eq "" || $arrival < [lindex $trunk 4] } {
    set trunk [concat $candidate $arrival]
  }
}
lassign $trunk trunk_net - trunk_x trunk_y

set row_y ""
set west  ""
set east  ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(DICT_MACRO) } {
    continue
  }
  set box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row_y [expr {$row_y eq "" ? [[$inst getBBox] yMin] : min($row_y, [[$inst getBBox] yMin])}]
  set west  [expr {$west eq "" ? $pin_x : min($west, $pin_x)}]
  set east  [expr {$east eq "" ? $pin_x : max($east, $pin_x)}]
}
set spine_y [expr {$row_y - int($::env(CTS_MACRO_SPINE_GAP) * $dbu)}]

set spine [spine_leg macro_clock_spine_up $trunk_net $trunk_x $trunk_y $trunk_x $spine_y]
set corner [[[lindex $spine end] findITerm Y] getNet]
lappend spine {*}[spine_leg macro_clock_spine_west $corner $trunk_x $spine_y $west $spine_y]
lappend spine {*}[spine_leg macro_clock_spine_east $corner $trunk_x $spine_y $east $spine_y]
set spine_names {}
foreach repeater $spine {
  lappend spine_names [$repeater getName]
}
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
# one repeater more and one less as well, and the best by its timed score
# stands.
foreach macro $macros {
  lassign $macro inst_name index buffer clock_pin candidates target pin_x pin_y
  lassign [lindex [rank_feeds $candidates $target 0.0 $pin_x $pin_y] 0] net distance - count x y
  set repeaters [build_feed $index $net $x $y $count $buffer]
  estimate_parasitics -placement
  lassign [lsearch -exact -inline -index 0 $candidates $net] - driver driver_x driver_y
  set from_driver [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
  set bias [expr {[get_property $clock_pin arrival_max_rise] \
    - [feed_estimate [get_property $driver arrival_max_rise] $from_driver $count]}]
  remove_feed $buffer $repeaters
  set repeaters {}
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
      set score [feed_score $miss $distance $trial]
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

# Spine repeaters that no feed takes, from the ends inward
set removed 1
while { $removed } {
  set removed 0
  foreach name $spine_names {
    set repeater [$block findInst $name]
    if { $repeater eq "NULL" } {
      continue
    }
    set output [[$repeater findITerm Y] getNet]
    if { [llength [$output getITerms]] == 1 } {
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $output
      set removed 1
    }
  }
}
set kept 0
foreach name $spine_names {
  if { [$block findInst $name] ne "NULL" } {
    incr kept
  }
}
puts "cts_finish.tcl: $kept of [llength $spine_names] spine repeaters kept"

detailed_placement
estimate_parasitics -placement
puts "cts_finish.tcl: [llength $macros] macro clock pins joined to the register tree"

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival once the
# tree is built. SDC_FILE is gone in this stage, so the project's
# constraints come through FLOW_SDC, read in place of the placement
# stage's port delays (flow/port_budgets.tcl).
set ::clock_tree_built 1
source [file join [file dirname [info script]] port_budgets.tcl]
read_block_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Hold and setup repair
# ----------------------------------------------------------------------------

use_stage_margin cts
if { [info exists ::env(CTS_HOLD_REPAIR)] && $::env(CTS_HOLD_REPAIR) == 0 } {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

check_clock_cells "repair after the tree"
