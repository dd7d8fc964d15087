# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Net tracing
# ----------------------------------------------------------------------------

# Input port behind a net, through clock gates (CLK), buffers and inverters.
# An odd count of inverters puts a ! before the name, and any other cell
# ends the trace with an empty name.
proc scan_port_behind { net } {
  set key [$net getName]
  if { [info exists ::scan_port_of($key)] } {
    return $::scan_port_of($key)
  }
  set ::scan_port_of($key) ""
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set ::scan_port_of($key) [expr { $inverted ? "!" : "" }][$bterm getName]
        return $::scan_port_of($key)
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^(INV|CKINV)} $master] } {
      set net [[$inst findITerm A] getNet]
      set inverted [expr { !$inverted }]
    } else {
      return ""
    }
    if { $net eq "NULL" } {
      return ""
    }
  }
  return ""
}

# Leaf clock gate above a clock net, through buffers and inverters. A flop
# that no ICG clocks gets the name of its net's driver or port.
proc scan_gate_behind { net } {
  set key [$net getName]
  if { [info exists ::scan_gate_of($key)] } {
    return $::scan_gate_of($key)
  }
  set start $net
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set ::scan_gate_of($key) [$inst getName]
      return $::scan_gate_of($key)
    }
    if { ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] } {
      break
    }
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      break
    }
  }
  set ::scan_gate_of($key) "root [$net getName]"
  return $::scan_gate_of($key)
}

# Flops of one gate's group from the one nearest to a point, each followed
# by the nearest of those left
proc nearest_walk { flops x y } {
  set order {}
  while { [llength $flops] > 0 } {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
      set distance [expr { abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y) }]
      if { $best_distance eq "" || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    lassign $flop x y
  }
  return $order
}

# Flops of one chain, sorted by x, in stitch order. They are grouped by leaf
# clock gate, so that a hop keeps its whole clock path in common and loses
# no clock reconvergence pessimism. Groups that lie mostly in the west half
# of the band go south to north, the others north to south, so that both
# ends of the chain stay near the south edge. Each group is walked from the
# flop nearest to the previous one.
proc chain_order { group } {
  set middle [expr { ([lindex $group 0 0] + [lindex $group end 0]) / 2 }]
  set members [dict create]
  foreach flop $group {
    dict lappend members [lindex $flop 3] $flop
  }

  set west {}
  set east {}
  dict for { gate flops } $members {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
      set sum_x [expr { $sum_x + [lindex $flop 0] }]
      set sum_y [expr { $sum_y + [lindex $flop 1] }]
    }
    set count [llength $flops]
    set entry [list [expr { $sum_y / $count }] $flops]
    if { $sum_x / $count < $middle } {
      lappend west $entry
    } else {
      lappend east $entry
    }
  }

  set order {}
  set x [lindex [lsort -integer -index 1 $group] 0 0]
  set y 0
  foreach entry [concat [lsort -real -index 0 $west] [lsort -real -decreasing -index 0 $east]] {
    lappend order {*}[nearest_walk [lindex $entry 1] $x $y]
    lassign [lindex $order end] x y
  }
  return $order
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
if { $enable_port eq "NULL" || [$enable_port getNet] eq "NULL" } {
  utl::error FLW 930 "The design has no connected scan_en port"
}
set enable_net [$enable_port getNet]

set chains 0
while { [$block findBTerm "scan_in\[$chains\]"] ne "NULL" } {
  incr chains
}

# The SDC times scan_in and scan_out 0 to 20 on core_clk and the rest on
# fab_clk, so the split here must follow it.
set core_chains 21
set fab_chains  [expr { $chains - $core_chains }]
if { $fab_chains < 1 } {
  utl::error FLW 931 "$chains scan_in ports leave no chain for fab_clk"
}
set max_length 600

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

array unset ::scan_port_of
array unset ::scan_gate_of
set domains [dict create core_clk {} fab_clk {}]
set strays {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }

  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr { $clock_net eq "NULL" ? "" : [scan_port_behind $clock_net] }]
  if { ![dict exists $domains $clock] } {
    lappend strays "[$inst getName] (clock from '$clock')"
    continue
  }

  set enable [$inst findITerm SE]
  if { [$enable getNet] eq "NULL" } {
    $enable connect $enable_net
  } elseif { [scan_port_behind [$enable getNet]] ne "scan_en" } {
    lappend strays "[$inst getName] (SE not from scan_en)"
    continue
  }

  set box [$inst getBBox]
  dict lappend domains $clock \
    [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $inst \
       [scan_gate_behind $clock_net]]
}
if { [llength $strays] > 0 } {
  foreach stray [lrange $strays 0 9] {
    puts "Scan stitch: $stray"
  }
  utl::error FLW 932 "[llength $strays] scan flops have no core_clk or fab_clk clock or no scan_en"
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------

# Each domain is cut by x into equal groups, one a chain, and each chain is
# ordered by clock gate (chain_order).
set first_stage {sync\w*\.stage1|\.meta\w*(\\?\[|\$|$)}
set chain_list {}
set chain 0
foreach { clock count } [list core_clk $core_chains fab_clk $fab_chains] {
  set flops [lsort -integer -index 0 [dict get $domains $clock]]
  set total [llength $flops]
  if { $total < 2 * $count } {
    utl::error FLW 933 "$total $clock scan flops are too few for $count chains"
  }
  if { ($total + $count - 1) / $count > $max_length } {
    utl::error FLW 934 "$total $clock scan flops need more than $count chains of $max_length"
  }

  set start 0
  for { set index 0 } { $index < $count } { incr index } {
    set length [expr { ($total + $count - 1 - $index) / $count }]
    set group  [lrange $flops $start [expr { $start + $length - 1 }]]
    set order  [chain_order $group]
    incr start $length

    # The last flop drives scan_out, which must never see a metastable
    # synchronizer stage. The nearest plain flop before it then moves to the
    # end of the chain.
    set last [expr { $length - 1 }]
    while { $last >= 0 && [regexp $first_stage [[lindex $order $last 2] getName]] } {
      incr last -1
    }
    if { $last < 0 } {
      utl::error FLW 935 "Chain $chain holds only synchronizer first stages"
    }
    if { $last < $length - 1 } {
      set plain [lindex $order $last]
      puts "Scan stitch: chain $chain ends on [[lindex $plain 2] getName] in place of\
            [[lindex $order end 2] getName]"
      set order [lreplace $order $last $last]
      lappend order $plain
    }

    lappend chain_list [list $chain $clock $order]
    incr chain
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set out_master [$db findMaster AND2x2_ASAP7_75t_R]
if { $out_master eq "NULL" } {
  utl::error FLW 936 "No AND2x2_ASAP7_75t_R for the scan outputs"
}
set mode_port [$block findBTerm scan_mode]
if { $mode_port eq "NULL" || [$mode_port getNet] eq "NULL" } {
  utl::error FLW 941 "The design has no connected scan_mode port"
}
set mode_net [$mode_port getNet]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
if { $buffer_master eq "NULL" } {
  utl::error FLW 942 "No BUFx2_ASAP7_75t_R for the scan outputs"
}

set wire_um 0.0
set gate_hops 0
foreach entry $chain_list {
  lassign $entry chain clock order

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set link [$in_port getNet]
  if { $link eq "NULL" } {
    set link [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $link
  }

  set position 0
  set previous {}
  foreach flop $order {
    set inst [lindex $flop 2]
    set scan_in [$inst findITerm SI]
    if { [$scan_in getNet] ne "NULL" } {
      $scan_in disconnect
    }
    $scan_in connect $link

    set output [$inst findITerm QN]
    if { [$output getNet] eq "NULL" } {
      $output connect [odb::dbNet_create $block "scan_link_${chain}_$position"]
    }
    set link [$output getNet]

    if { $previous ne "" } {
      if { [lindex $flop 3] ne [lindex $previous 3] } {
        incr gate_hops
      }
      set wire_um [expr { $wire_um + double(abs([lindex $flop 0] - [lindex $previous 0]) \
                                            + abs([lindex $flop 1] - [lindex $previous 1])) / $dbu }]
    }
    set previous $flop
    incr position
  }

  # The RTL ties scan_out low. The tie goes, and an AND with scan_mode beside
  # the last flop drives the port through a buffer at the pin instead, so
  # that scan_out stays 0 in functional mode, where the last flop may hold X
  # after reset. Detailed placement legalizes both cells.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net  [$out_port getNet]
  if { $out_net eq "NULL" } {
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $out_port connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if { ![$iterm isOutputSignal] } {
      utl::error FLW 937 "scan_out\[$chain\] drives [[$iterm getInst] getName] inside the block"
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if { [string match TIE* $master] } {
      odb::dbInst_destroy $driver
    } elseif { [$driver getName] ne "scan_out_buffer_$chain" } {
      utl::error FLW 938 "scan_out\[$chain\] is driven by [$driver getName] ($master)"
    }
  }

  set buffer [$block findInst "scan_out_buffer_$chain"]
  if { $buffer eq "NULL" } {
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $out_net
    set pin_box [[lindex [$out_port getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr { max([$pin_box yMin], [[$block getCoreArea] yMin]) }]
    $buffer setPlacementStatus PLACED
  }
  set gated_net [[$buffer findITerm A] getNet]

  set gate [$block findInst "scan_out_gate_$chain"]
  if { $gate eq "NULL" } {
    set gate [odb::dbInst_create $block $out_master "scan_out_gate_$chain"]
    [$gate findITerm Y] connect $gated_net
    [$gate findITerm B] connect $mode_net
  } else {
    [$gate findITerm A] disconnect
  }
  [$gate findITerm A] connect $link
  $gate setLocation [lindex $previous 0] [lindex $previous 1]
  $gate setPlacementStatus PLACED

  # Repair may size these two cells but must keep them, or the chain check
  # loses its way to the port.
  $gate setDoNotTouch 1
  $buffer setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

if { ![info exists ::env(REPORTS_DIR)] } {
  utl::error FLW 939 "REPORTS_DIR is not set, so the chain list has no folder"
}
set report_path [file join $::env(REPORTS_DIR) scan_chains.txt]
set report [open $report_path w]
puts $report [format "%-6s %-9s %7s  %-60s %s" chain clock length first last]
set order_path [file join $::env(REPORTS_DIR) scan_order.txt]
set order_file [open $order_path w]
foreach entry $chain_list {
  lassign $entry chain clock order
  puts $report [format "%-6d %-9s %7d  %-60s %s" $chain $clock [llength $order] \
    [[lindex $order 0 2] getName] [[lindex $order end 2] getName]]
  set position 0
  foreach flop $order {
    puts $order_file "$chain $position [[lindex $flop 2] getName]"
    incr position
  }
}
close $report
close $order_file

foreach clock {core_clk fab_clk} {
  set lengths {}
  foreach entry $chain_list {
    if { [lindex $entry 1] eq $clock } {
      lappend lengths [llength [lindex $entry 2]]
    }
  }
  set lengths [lsort -integer $lengths]
  puts [format "Scan stitch: %-8s %2d chains, %5d flops, %3d to %3d a chain" $clock \
    [llength $lengths] [tcl::mathop::+ {*}$lengths] [lindex $lengths 0] [lindex $lengths end]]
}
puts [format "Scan stitch: %.0f um of flop-to-flop distance, %d hops between clock gates, chain list in %s" \
  $wire_um $gate_hops $report_path]
