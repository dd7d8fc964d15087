# ============================================================================
# stage_report.tcl  Timing, area and congestion of a stage database
# ============================================================================

# The flow's own constraints leave scan_en and scan_mode free. The sign-off
# modes (func, shift) read the project's constraints with the mode named.
# From the tree on, the port budgets count from the built tree.
set stage $::env(STAGE_NAME)
set mode  $::env(STAGE_MODE)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)
if { $stage ne "place" } {
  set ::clock_tree_built 1
}
# The project's constraints are read afresh in every mode: a stage's own
# SDC, as the flow writes it, also keeps port delays that earlier stages
# set (flow/port_budgets.tcl).
if { $mode ne "flow" } {
  set ::env(SIGNOFF_MODE) $mode
}
read_sdc $::env(FLOW_SDC)
if { $stage ne "place" } {
  set_propagated_clock [all_clocks]
}
source $::env(LAYER_PARASITICS_FILE)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Routed stages are extracted. Global route is run again, as the flow ran it,
# for its estimate and its overflow.
set reports $::env(STAGE_REPORTS)
switch $stage {
  place - cts {
    estimate_parasitics -placement
  }
  grt {
    source $::env(FASTROUTE_TCL)
    file delete $reports/congestion_$mode.rpt
    global_route -allow_congestion -congestion_report_file $reports/congestion_$mode.rpt
    estimate_parasitics -global_routing
  }
  route - final {
    # Extracted once and read back for each timing corner: annotated straight
    # from the extraction, the fast corner kept part of the slow corner's
    # parasitics and read hold some picoseconds below sign-off.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $reports/extracted_$mode.spef
    write_spef $spef
    foreach corner [sta::corners] {
      read_spef -corner [$corner name] $spef
    }
    file delete $spef
  }
}

set reports $::env(STAGE_REPORTS)
set summary [open $reports/summary_$mode.txt w]
puts $summary "Stage $stage of $::env(DESIGN_NAME), mode $mode, netlist $::env(FLOW_NETLIST)"
puts $summary ""

# ----------------------------------------------------------------------------
# Setup and hold by corner and clock
# ----------------------------------------------------------------------------

set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
lappend groups **all**

puts $summary [format "%-8s %-10s %-6s %10s %12s %10s" corner group check wns_ps tns_ps failing]
foreach corner {slow fast} {
  foreach check {max min} {
    foreach group $groups {
      set arguments [list -corner $corner -path_delay $check -endpoint_path_count 1 \
        -group_path_count 1000000 -sort_by_slack]
      if { $group ne "**all**" } {
        lappend arguments -to [all_registers -clock $group -data_pins]
      }
      set worst ""
      set total 0.0
      set failing 0
      foreach path [find_timing_paths {*}$arguments] {
        set slack [get_property $path slack]
        if { $worst eq "" || $slack < $worst } {
          set worst $slack
        }
        if { $slack < 0 } {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      if { $worst eq "" } {
        set worst nan
      }
      set label [expr {$check eq "max" ? "setup" : "hold"}]
      set name [expr {$group eq "**all**" ? "all" : $group}]
      if { $worst ne "nan" } {
        set worst [format "%.1f" $worst]
      }
      puts $summary [format "%-8s %-10s %-6s %10s %12.1f %10d" $corner $name $label $worst $total $failing]
    }
  }
}
puts $summary ""

# ----------------------------------------------------------------------------
# Area and utilization
# ----------------------------------------------------------------------------

if { $mode eq "flow" } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set fill_area 0.0
  set cells 0
  set fills 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if { [$master isBlock] } {
      set macro_area [expr {$macro_area + $area}]
    } elseif { [regexp {^(FILLER|DECAP)} [$master getName]] } {
      set fill_area [expr {$fill_area + $area}]
      incr fills
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  puts $summary [format "%-26s %d" cells $cells]
  puts $summary [format "%-26s %.1f" cell_area_um2 $cell_area]
  puts $summary [format "%-26s %d" fill_cells $fills]
  puts $summary [format "%-26s %.1f" fill_area_um2 $fill_area]
  puts $summary [format "%-26s %.1f" macro_area_um2 $macro_area]
  puts $summary [format "%-26s %.1f" core_area_um2 $core_area]
  puts $summary [format "%-26s %.2f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $summary [format "%-26s %.2f" free_area_cell_pct [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
  puts $summary ""
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# The 20 worst of every clock group, cut to the 20 worst overall
set worst_paths {}
foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 20 \
                -endpoint_path_count 1 -sort_by_slack] {
  lappend worst_paths [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set paths [open $reports/paths_$mode.txt w]
foreach entry [lrange [lsort -real -index 0 $worst_paths] 0 19] {
  puts $paths [join $entry " "]
}
close $paths
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/paths_slow_$mode.rpt

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------

# The router writes its congestion report only where edges overflow, so a
# report that was deleted first and is still missing means none.
proc overflow_of { path } {
  if { ![file exists $path] } {
    return {0 0}
  }
  set edges 0
  set overflow 0
  set congestion [open $path r]
  foreach line [split [read $congestion] "\n"] {
    if { [regexp {capacity:(\d+)\s+usage:(\d+)} $line -> capacity usage] && $usage > $capacity } {
      incr edges
      incr overflow [expr {$usage - $capacity}]
    }
  }
  close $congestion
  return [list $edges $overflow]
}

# Before the tree a global route of the placed design, thrown away, gives
# the overflow: the tracks wanted beyond capacity over the congestion report.
if { $mode eq "flow" && $stage in {place grt} } {
  set path $reports/congestion_$mode.rpt
  if { $stage eq "place" } {
    file delete $path
    global_route -allow_congestion -congestion_report_file $path
  }
  lassign [overflow_of $path] edges overflow
  puts $summary [format "%-26s %d" overflow_gcell_edges $edges]
  puts $summary [format "%-26s %d" overflow_tracks $overflow]
}
close $summary
