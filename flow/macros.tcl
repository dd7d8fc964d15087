# ============================================================================
# macros.tcl  Dictionary row and stack placement
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]

set core    [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

set halo_x   $::env(MACRO_ROWS_HALO_X)
set halo_y   $::env(MACRO_ROWS_HALO_Y)
set back_gap $::env(MACRO_BACK_GAP)
set row_min  $::env(ROW_MIN_LENGTH)

# ----------------------------------------------------------------------------
# Macros by master, grouped by stream
# ----------------------------------------------------------------------------

# The stream is the first index in the instance name (g_stream[3]...), and a
# stream's banks sort by the rest of the name.
proc macros_by_stream { master_name per_stream } {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    if { ![regexp {\[(\d+)} [$inst getName] -> stream] } {
      utl::error FLW 901 "Macro [$inst getName] has no stream index in its name"
    }
    dict lappend groups $stream $inst
  }
  set streams [lsort -integer [dict keys $groups]]
  set ordered {}
  foreach stream $streams {
    set named {}
    foreach inst [dict get $groups $stream] {
      lappend named [list [$inst getName] $inst]
    }
    set insts {}
    foreach entry [lsort -dictionary -index 0 $named] {
      lappend insts [lindex $entry 1]
    }
    if { [llength $insts] != $per_stream } {
      utl::error FLW 902 "Stream $stream has [llength $insts] $master_name, not $per_stream"
    }
    lappend ordered $insts
  }
  return $ordered
}

set dict_master  $::env(DICT_MACRO)
set stack_master $::env(STACK_MACRO)
set dict_groups  [macros_by_stream $dict_master 2]
set stack_groups [macros_by_stream $stack_master 1]
set streams [llength $dict_groups]
if { $streams != [llength $stack_groups] || $streams != $::env(STREAMS) } {
  utl::error FLW 903 "Found $streams dictionary pairs and [llength $stack_groups] stacks, STREAMS is $::env(STREAMS)"
}

# ----------------------------------------------------------------------------
# Orientation from the LEF pins
# ----------------------------------------------------------------------------

# Returns the orientation that puts the signal pins on the wanted side and
# the clock pin at the wanted end.
proc orientation_for { master pins_east clock_top } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$mterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
    if { [$mterm getName] eq "clk" } {
      set clock_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  set lef_west [expr {$sum / $count < [$master getWidth] / 2.0}]
  set lef_top  [expr {$clock_y > [$master getHeight] / 2.0}]
  set flip_x [expr {$lef_west == $pins_east}]
  set flip_y [expr {$lef_top != $clock_top}]
  return [lindex {R0 MY MX R180} [expr {$flip_x + 2 * $flip_y}]]
}

set dict   [[ord::get_db] findMaster $dict_master]
set stack  [[ord::get_db] findMaster $stack_master]
set dict_width   [expr {double([$dict getWidth]) / $dbu}]
set dict_height  [expr {double([$dict getHeight]) / $dbu}]
set stack_width  [expr {double([$stack getWidth]) / $dbu}]
set stack_height [expr {double([$stack getHeight]) / $dbu}]

set dict_west_orient  [orientation_for $dict 1 0]
set dict_east_orient  [orientation_for $dict 0 0]
set stack_west_orient [orientation_for $stack 1 1]
set stack_east_orient [orientation_for $stack 0 1]

# ----------------------------------------------------------------------------
# Channel and band arithmetic
# ----------------------------------------------------------------------------

proc snap_up { value origin step } {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc snap_down { value origin step } {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# A channel with rows is widened until its rows, cut on the site grid, are
# at least ROW_MIN_LENGTH long after the halo on both sides. The cut rounds
# each side outward by up to a site and the tapper measures a row without
# its end caps, so two sites and both end caps are added.
set endcap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set endcap_sites [expr {int(round([$endcap getWidth] / double([$site getWidth])))}]
set row_sites [expr {int(ceil($row_min / $site_width - 1e-6)) + 2 + 2 * $endcap_sites}]
set channel_rows [expr {2 * $halo_x + $row_sites * $site_width}]
set channel_wide [expr {max($::env(MACRO_CHANNEL), $channel_rows)}]
set channel_narrow $::env(MACRO_CHANNEL_MIN)

proc pair_row_width { count macro_width channel back_gap } {
  set pairs  [expr {$count / 2}]
  set single [expr {$count % 2}]
  set groups [expr {$pairs + $single}]
  return [expr {$count * $macro_width + $pairs * $channel + ($groups - 1) * $back_gap}]
}

# The stack row as a list of tokens from west to east: "pair" (two macros
# facing across a stack channel), "lone_west" and "lone_east" (one macro,
# its pins facing that way), and "slot" (the packer's slot, faced by the
# lone macros on both sides). STACK_PLAN picks the arrangement:
#   east   release 1.1: a lone macro facing west, then the pairs, the row
#          ending under the dictionary row's east end, the packer above it
#   split  the packer's slot in the row, one macro facing it from each
#          side, the other macros in pairs on both sides (a lone one,
#          facing west, at the west end when their count is odd), the row
#          ending under the dictionary row's east end
#   west   the pairs, then a lone macro facing east, the row ending west of
#          the core clock's entry, the packer east of it
proc stack_row_tokens { plan count } {
  switch $plan {
    east {
      set tokens [lrepeat [expr {$count / 2}] pair]
      if { $count % 2 } {
        set tokens [linsert $tokens 0 lone_west]
      }
    }
    west {
      set tokens [lrepeat [expr {$count / 2}] pair]
      if { $count % 2 } {
        lappend tokens lone_east
      }
    }
    split {
      if { $count < 2 } {
        utl::error FLW 906 "The split stack row needs two stacks or more"
      }
      set rest [expr {$count - 2}]
      set east_pairs [expr {$rest / 4}]
      set west_pairs [expr {$rest / 2 - $east_pairs}]
      set tokens {}
      if { $rest % 2 } {
        lappend tokens lone_west
      }
      lappend tokens {*}[lrepeat $west_pairs pair] lone_east slot lone_west {*}[lrepeat $east_pairs pair]
    }
    default {
      utl::error FLW 907 "STACK_PLAN is $plan, not east, split or west"
    }
  }
  return $tokens
}

proc stack_row_width { tokens macro_width channel slot back_gap } {
  set width 0.0
  set previous ""
  foreach token $tokens {
    if { $previous ni {"" slot} && $token ne "slot" } {
      set width [expr {$width + $back_gap}]
    }
    switch $token {
      pair    { set width [expr {$width + 2 * $macro_width + $channel}] }
      slot    { set width [expr {$width + $slot}] }
      default { set width [expr {$width + $macro_width}] }
    }
    set previous $token
  }
  return $width
}

set band [expr {$core_height - $dict_height}]
set stacks_below [expr {$band >= $::env(STACK_BAND_MIN)}]
set tier_count [expr {($streams + 1) / 2}]
set side_gap [expr {2 * $halo_x + $row_min}]

if { $stacks_below } {
  set dict_channel $channel_wide
  if { [pair_row_width [expr {2 * $streams}] $dict_width $dict_channel $back_gap] > $core_width } {
    set dict_channel $channel_narrow
  }
  set row_width [pair_row_width [expr {2 * $streams}] $dict_width $dict_channel $back_gap]
  # The east and west plans fit their row into half the dictionary row,
  # the split plan between the clock entry (with STACK_ENTRY_CLEAR) and the
  # row's east end. Each tries wide channels, then narrow ones; a split row
  # that fits neither way falls back to the east plan.
  set stack_slot [expr {$::env(STACK_SLOT_CHANNELS) * $channel_rows}]
  set stack_plan $::env(STACK_PLAN)
  set half_row [expr {$row_width / 2.0}]
  set room [dict create east $half_row west $half_row split [expr {$half_row - $::env(STACK_ENTRY_CLEAR)}]]
  set placed 0
  foreach plan [concat [list $stack_plan] [expr {$stack_plan eq "split" ? "east" : ""}]] {
    set stack_tokens [stack_row_tokens $plan $streams]
    foreach stack_channel [list $channel_wide $channel_narrow] {
      set stack_width_total [stack_row_width $stack_tokens $stack_width $stack_channel $stack_slot $back_gap]
      if { $stack_width_total <= [dict get $room $plan] + 1e-6 } {
        set placed 1
        break
      }
    }
    if { $placed } {
      break
    }
  }
  if { !$placed } {
    utl::error FLW 905 "No stack row of plan $stack_plan fits under the dictionary row"
  }
  if { $plan ne $stack_plan } {
    utl::warn FLW 908 "The split stack row does not fit east of the clock entry, so the east plan is taken"
  }
  set stack_plan $plan
  set group_width $row_width
} else {
  set fits 0
  foreach channel [list $channel_wide $channel_narrow] {
    set dict_channel $channel
    set stack_channel $channel
    set row_width [pair_row_width [expr {2 * $streams}] $dict_width $channel $back_gap]
    set stack_width_total [pair_row_width $tier_count $stack_width $channel $back_gap]
    set group_width [expr {$row_width + $side_gap + $stack_width_total}]
    if { $group_width <= $core_width } {
      set fits 1
      break
    }
  }
  if { !$fits || 2 * $stack_height + 2 * $halo_y > $core_height } {
    utl::error FLW 904 "Stacks do not fit beside the dictionary row"
  }
}

# ----------------------------------------------------------------------------
# Placement helpers
# ----------------------------------------------------------------------------

# M4 carries every macro pin: shift a macro down (or up) until its clock pin
# sits on an M4 track.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set ::m4_origin [expr {double($m4_origin) / $dbu}]
set ::m4_step   [expr {double($m4_step) / $dbu}]

proc clock_pin_y { inst } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] eq "clk" } {
      set box [$iterm getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    }
  }
}

proc put_macro { inst x y orient upward } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  $inst setOrient $orient
  $inst setLocation {*}$location
  set pin_y [clock_pin_y $inst]
  if { $upward } {
    set shift [expr {[snap_up $pin_y $::m4_origin $::m4_step] - $pin_y}]
  } else {
    set shift [expr {[snap_down $pin_y $::m4_origin $::m4_step] - $pin_y}]
  }
  set y [expr {$y + $shift}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Keep-outs: a halo on every macro, and blockages over channels
proc add_halo { inst halo_x halo_y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}

proc add_blockage { lx ly ux uy soft } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($lx * $dbu)}] \
    [expr {round($ly * $dbu)}] [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
  if { $soft } {
    $blockage setSoft
  }
}

# ----------------------------------------------------------------------------
# Dictionary row
# ----------------------------------------------------------------------------

# Pairs face each other across a channel, so a stream's read data and
# address meet in one channel; backs of neighbouring pairs nearly touch.
if { $stacks_below } {
  set row_lx [expr {$core_lx + ($core_width - $row_width) / 2.0}]
} else {
  set row_lx [expr {$core_lx + ($core_width - $group_width) / 2.0}]
}
set x [snap_down $row_lx $core_lx $site_width]
set dict_y [expr {$core_uy - $dict_height}]
set channels {}
foreach pair $dict_groups {
  lassign $pair west east
  put_macro $west $x $dict_y $dict_west_orient 0
  set channel_lx [expr {$x + $dict_width}]
  set x [snap_up [expr {$channel_lx + $dict_channel}] $core_lx $site_width]
  put_macro $east $x $dict_y $dict_east_orient 0
  lappend channels [list $channel_lx $x]
  add_halo $west $halo_x $halo_y
  add_halo $east $halo_x $halo_y
  set x [snap_up [expr {$x + $dict_width + $back_gap}] $core_lx $site_width]
}
set row_ux [expr {double([[[lindex $dict_groups end 1] getBBox] xMax]) / $dbu}]
set row_lx [expr {double([[[lindex $dict_groups 0 0] getBBox] xMin]) / $dbu}]
set row_ly [expr {$core_uy}]
foreach pair $dict_groups {
  foreach inst $pair {
    set row_ly [expr {min($row_ly, double([[$inst getBBox] yMin]) / $dbu)}]
  }
}
set dict_rows [expr {$dict_channel >= $channel_rows - 1e-6}]
foreach channel $channels {
  lassign $channel lx ux
  add_blockage $lx $row_ly $ux $core_uy $dict_rows
}

# ----------------------------------------------------------------------------
# Reversal stacks
# ----------------------------------------------------------------------------

# Below the row's east half, ending under its east end, or else in two tiers
# beside the row's east end. Clock pins face up into the strip of logic.
set stack_list {}
foreach group $stack_groups {
  lappend stack_list [lindex $group 0]
}
if { $stacks_below } {
  set tiers [list [list $core_ly 1 $stack_list]]
  if { $stack_plan eq "west" } {
    # East end west of the core clock's entry, which the pins put under the
    # middle of the dictionary row, so that the south ports east of it keep
    # a free edge
    set stack_ux [expr {($row_lx + $row_ux) / 2.0 - $::env(STACK_ENTRY_CLEAR)}]
  } else {
    set stack_ux $row_ux
  }
  set stack_lx [snap_down [expr {$stack_ux - $stack_width_total}] $core_lx $site_width]
} else {
  set upper_y [expr {$core_uy - $stack_height}]
  set lower_y [expr {$upper_y - 2 * $halo_y - $stack_height}]
  set tiers [list [list $upper_y 0 [lrange $stack_list 0 [expr {$tier_count - 1}]]] \
    [list $lower_y 0 [lrange $stack_list $tier_count end]]]
  set stack_lx [snap_up [expr {$row_ux + $side_gap}] $core_lx $site_width]
}

# The tokens place the stacks in stream order from west to east. A lone
# stack's pins face west (stack_east_orient, the east macro of a pair) or
# east (stack_west_orient). Two tiers beside the row take the "east" plan's
# tokens each.
set stack_channels {}
set slot_box {}
foreach tier $tiers {
  lassign $tier y upward insts
  if { $stacks_below } {
    set tokens $stack_tokens
  } else {
    set tokens [stack_row_tokens east [llength $insts]]
  }
  set x $stack_lx
  set previous ""
  foreach token $tokens {
    if { $previous ni {"" slot} && $token ne "slot" } {
      set x [snap_up [expr {$x + $back_gap}] $core_lx $site_width]
    }
    switch $token {
      pair {
        set insts [lassign $insts west east]
        put_macro $west $x $y $stack_west_orient $upward
        set channel_lx [expr {$x + $stack_width}]
        set x [snap_up [expr {$channel_lx + $stack_channel}] $core_lx $site_width]
        put_macro $east $x $y $stack_east_orient $upward
        lappend stack_channels [list $channel_lx $x [expr {double([[$east getBBox] yMin]) / $dbu}] \
          [expr {double([[$east getBBox] yMax]) / $dbu}]]
        set x [expr {$x + $stack_width}]
        add_halo $west $halo_x $halo_y
        add_halo $east $halo_x $halo_y
      }
      lone_west - lone_east {
        set insts [lassign $insts inst]
        put_macro $inst $x $y [expr {$token eq "lone_west" ? $stack_east_orient : $stack_west_orient}] $upward
        set x [expr {$x + $stack_width}]
        add_halo $inst $halo_x $halo_y
      }
      slot {
        set slot_lx $x
        set x [snap_up [expr {$x + $stack_slot}] $core_lx $site_width]
        set slot_box [list $slot_lx $x $y [expr {$y + $stack_height}]]
      }
    }
    set previous $token
  }
}
# Stack control sits in the stack channels, next to the 267 pins of each
# macro, so only a route-only stack channel is closed to cells.
set stack_rows [expr {$stack_channel >= $channel_rows - 1e-6}]
if { !$stack_rows } {
  foreach channel $stack_channels {
    lassign $channel lx ux ly uy
    add_blockage $lx $ly $ux $uy 0
  }
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

proc far_pin { inst names edge } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set far 0.0
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach pattern $names {
      if { [string match $pattern $name] } {
        set box [$iterm getBBox]
        set far [expr {max($far, ([$box yMin] + [$box yMax]) / 2.0 / $dbu - $edge)}]
      }
    }
  }
  return $far
}

set control_far 0.0
foreach pair $dict_groups {
  foreach inst $pair {
    set control_far [expr {max($control_far, [far_pin $inst {clk ce_in we_in addr_in*} $row_ly])}]
  }
}

set record [open $::env(WORK_HOME)/macros.txt w]
puts $record "# Macro placement of $::env(DESIGN_NAME), STREAMS = $streams (um)"
foreach {name value} [list \
  core_size            [format "%.3f x %.3f" $core_width $core_height] \
  dict_macro           [format "%s %.3f x %.3f" $dict_master $dict_width $dict_height] \
  stack_macro          [format "%s %.3f x %.3f" $stack_master $stack_width $stack_height] \
  band_below_row       [format "%.3f (stacks below at %s and more)" $band $::env(STACK_BAND_MIN)] \
  stacks               [expr {$stacks_below ? "below the row, plan $stack_plan: $stack_tokens" : "two tiers beside the row"}] \
  packer_slot          [expr {[llength $slot_box] ? [format "%.3f to %.3f, %.3f to %.3f" {*}$slot_box] : "none"}] \
  channel_for_rows     [format "%.3f (%d sites of row after %.1f halo each side)" $channel_rows $row_sites $halo_x] \
  dict_channel         [format "%.3f %s" $dict_channel [expr {$dict_rows ? "with rows" : "route-only"}]] \
  stack_channel        [format "%.3f %s" $stack_channel [expr {$stack_rows ? "with rows" : "route-only"}]] \
  back_gap             [format "%.3f" $back_gap] \
  row_width            [format "%.3f = %d x %.3f + %d x %.3f + %d x %.3f" $row_width \
                          [expr {2 * $streams}] $dict_width $streams $dict_channel \
                          [expr {$streams - 1}] $back_gap] \
  row_span             [format "%.3f to %.3f, %.3f to %.3f" $row_lx $row_ux $row_ly $core_uy] \
  row_west_margin      [format "%.3f" [expr {$row_lx - $core_lx}]] \
  row_east_margin      [format "%.3f" [expr {$core_ux - $row_ux}]] \
  stack_row_width      [format "%.3f" $stack_width_total] \
  dict_orientations    "$dict_west_orient west of channel, $dict_east_orient east of channel" \
  stack_orientations   "$stack_west_orient west of channel, $stack_east_orient east of channel" \
  control_pin_reach    [format "%.3f above the row's lower edge (clk, ce_in, we_in, addr_in)" $control_far] \
  ] {
  puts $record [format "%-20s %s" $name $value]
}
puts $record ""
puts $record [format "%-66s %-5s %10s %10s" instance orient x y]
foreach inst [concat {*}$dict_groups $stack_list] {
  set box [$inst getBBox]
  puts $record [format "%-66s %-5s %10.3f %10.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $record

# ----------------------------------------------------------------------------
# Stack channel mouths
# ----------------------------------------------------------------------------

# Every wire from the pins in a stack channel leaves through its ends, and
# with cells packed there global route overflowed at each mouth and over
# the macro corners beside it. The rows are cut for STACK_MOUTH_DEPTH above
# each mouth, STACK_MOUTH_FLARE wider than the channel on both sides, and
# as deep at the channel's foot, so that those places hold wires only. A
# placement blockage would cover the end caps that the tapper puts there,
# which fails the placement check.
proc cut_rows { x_min y_min x_max y_max } {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $y_min || [$box yMin] >= $y_max
         || [$box xMax] <= $x_min || [$box xMin] >= $x_max } {
      continue
    }
    set site    [$row getSite]
    set name    [$row getName]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x_min - $origin_x) / $spacing}]
    if { $left_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL \
        $left_sites $spacing
    }
    set right_x [expr {$origin_x + (($x_max - $origin_x + $spacing - 1) / $spacing) * $spacing}]
    set right_sites [expr {($row_end - $right_x) / $spacing}]
    if { $right_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $right_x $origin_y $orient HORIZONTAL \
        $right_sites $spacing
    }
  }
}

set mouth_depth [expr {int(round($::env(STACK_MOUTH_DEPTH) * $dbu))}]
set mouth_flare [expr {int(round($::env(STACK_MOUTH_FLARE) * $dbu))}]
set stacks_by_x [lsort -integer -index 0 [lmap inst $stack_list {
  list [[$inst getBBox] xMin] $inst
}]]
set mouths 0
foreach left [lrange $stacks_by_x 0 end-1] right [lrange $stacks_by_x 1 end] {
  set left_box  [[lindex $left 1] getBBox]
  set right_box [[lindex $right 1] getBBox]
  set gap [expr {[$right_box xMin] - [$left_box xMax]}]
  if { $gap < $channel_narrow * $dbu || $gap > ($stack_channel + 1.0) * $dbu
       || [$left_box yMin] != [$right_box yMin] } {
    continue
  }
  set top [expr {max([$left_box yMax], [$right_box yMax])}]
  cut_rows [expr {[$left_box xMax] - $mouth_flare}] $top [expr {[$right_box xMin] + $mouth_flare}] \
    [expr {min($top + $mouth_depth, [$core yMax])}]
  set bottom [expr {min([$left_box yMin], [$right_box yMin])}]
  cut_rows [$left_box xMax] [$core yMin] [$right_box xMin] [expr {$bottom + $mouth_depth}]
  incr mouths
}
# A lone stack at an end of the row faces the open logic area, and its pin
# wires turn north at its outer corner, where global route overflowed by a
# track with cells packed up to the pins (run 04). The same pocket is cut
# there. The packer's slot keeps its rows: the read words of the two stacks
# that face it run straight into the packer.
set by_x [lmap entry $stacks_by_x {lindex $entry 1}]
foreach inst $stack_list {
  set box [$inst getBBox]
  set place [lsearch -exact $by_x $inst]
  if { $place == 0 && [$inst getOrient] eq $stack_east_orient } {
    cut_rows [expr {[$box xMin] - $mouth_flare}] [expr {[$box yMax] - $mouth_depth}] [$box xMin] \
      [expr {min([$box yMax] + $mouth_depth, [$core yMax])}]
    incr mouths
  } elseif { $place == [llength $by_x] - 1 && [$inst getOrient] eq $stack_west_orient } {
    cut_rows [$box xMax] [expr {[$box yMax] - $mouth_depth}] [expr {[$box xMax] + $mouth_flare}] \
      [expr {min([$box yMax] + $mouth_depth, [$core yMax])}]
    incr mouths
  }
}
utl::info FLW 904 "$mouths stack channel mouths kept free of rows"
