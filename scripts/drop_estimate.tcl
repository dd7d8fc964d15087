# =============================================================================
# drop_estimate.tcl  Static supply drop from a power table
# =============================================================================

proc fail { message } {
  puts stderr "drop estimate FAIL: $message"
  exit 1
}

proc input { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    fail "$name is not set"
  }
  return $default
}

set db_file     [input DROP_DB]
set power_table [input DROP_POWER]
set out_dir     [input DROP_OUT]
set scale       [input DROP_SCALE 1.0]
set supply_v    [input DROP_SUPPLY_V 0.7]
set nets        [input DROP_NETS "VDD VSS"]
set rc_table    [input DROP_RC_TCL $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set rcx_rules   [input DROP_RCX_RULES $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
set feed_pitch  [input DROP_FEED_PITCH 1.6]
set macro_mw    [input DROP_MACRO_MW none]
set res_factors [input DROP_RES_FACTOR none]
set grid_script [input DROP_GRID none]
set feed_mode   [input DROP_FEED pins]

foreach file [list $db_file $power_table $rc_table $rcx_rules] {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
}
if { ![string is double -strict $scale] || $scale <= 0 } {
  fail "DROP_SCALE $scale is not a positive number"
}
file mkdir $out_dir

read_db $db_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Grid rebuild
# -----------------------------------------------------------------------------

# A candidate grid replaces the supply wires and pins of the database, while
# cells and signal wires stay where they are.
if { $grid_script ne "none" } {
  if { ![file readable $grid_script] } {
    fail "cannot read $grid_script"
  }
  foreach name $nets {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  source $grid_script
  pdngen
}

# -----------------------------------------------------------------------------
# Layer resistance
# -----------------------------------------------------------------------------

# Wire resistance per micron at minimum width comes from the platform's
# set_layer_rc table. That table stops at M7, so M8 and M9 take the
# extraction rules' resistance at minimum width.
set wire_kohm_um {}
set cut_kohm     {}
set handle [open $rc_table]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value] } {
    dict set wire_kohm_um $layer $value
  } elseif { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value] } {
    dict set cut_kohm $layer $value
  }
}
close $handle

set handle [open $rcx_rules]
set rule_metal ""
foreach line [split [read $handle] "\n"] {
  if { [regexp {^Metal\s+(\d+)\s+RESOVER\s+0\s*$} $line -> number] } {
    set rule_metal M$number
  } elseif { $rule_metal ne "" && [regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s*$} $line -> value] } {
    if { ![dict exists $wire_kohm_um $rule_metal] && $value > 0 } {
      dict set wire_kohm_um $rule_metal $value
    }
    set rule_metal ""
  }
}
close $handle

set factors {}
if { $res_factors ne "none" } {
  foreach entry $res_factors {
    if { ![regexp {^(\w+)=([0-9.eE+-]+)$} $entry -> layer factor] } {
      fail "DROP_RES_FACTOR entry '$entry' is not LAYER=FACTOR"
    }
    dict set factors $layer $factor
  }
}

set resistance_log [open $out_dir/resistance.txt w]
puts $resistance_log [format "%-6s %-8s %14s %14s  %s" layer kind kohm_per_um ohm factor]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set factor [expr {[dict exists $factors $name] ? [dict get $factors $name] : 1.0}]
  if { [$layer getType] eq "ROUTING" && [regexp {^M[1-9]$} $name] } {
    if { ![dict exists $wire_kohm_um $name] } {
      fail "no resistance for $name in $rc_table or $rcx_rules"
    }
    set per_um [dict get $wire_kohm_um $name]
    set sheet [expr {$per_um * 1000.0 * [$layer getWidth] / double($dbu) * $factor}]
    $layer setResistance $sheet
    puts $resistance_log [format "%-6s %-8s %14.6e %14.6e  %g" $name "per sq" $per_um $sheet $factor]
  } elseif { [$layer getType] eq "CUT" && [regexp {^V[1-8]$} $name] } {
    if { ![dict exists $cut_kohm $name] } {
      fail "no resistance for $name in $rc_table"
    }
    set per_cut [expr {[dict get $cut_kohm $name] * 1000.0 * $factor}]
    $layer setResistance $per_cut
    puts $resistance_log [format "%-6s %-8s %14.6e %14.6e  %g" $name "per cut" [dict get $cut_kohm $name] $per_cut $factor]
  }
}
close $resistance_log
foreach layer [dict keys $factors] {
  if { [$tech findLayer $layer] eq "NULL" } {
    fail "DROP_RES_FACTOR names no layer $layer"
  }
}

# -----------------------------------------------------------------------------
# Instance power
# -----------------------------------------------------------------------------

set adders {}
if { $macro_mw ne "none" } {
  foreach entry $macro_mw {
    if { ![regexp {^([^=]+)=([0-9.eE+-]+)$} $entry -> master milliwatt] } {
      fail "DROP_MACRO_MW entry '$entry' is not MASTER=MW"
    }
    dict set adders $master [expr {$milliwatt / 1000.0}]
  }
}

set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ ""} [$inst getName]] $inst
}

set handle [open $power_table]
gets $handle header
if { [lrange [split $header "\t"] 0 1] ne {instance cell} || [lindex [split $header "\t"] end] ne "total_w" } {
  fail "$power_table has no header 'instance cell ... total_w'"
}
set line_number 1
set table_w 0.0
set applied_w 0.0
set macro_count 0
set seen {}
while { [gets $handle line] >= 0 } {
  incr line_number
  set fields [split $line "\t"]
  set name  [lindex $fields 0]
  set total [lindex $fields end]
  if { [llength $fields] != 6 || ![string is double -strict $total] } {
    fail "$power_table line $line_number unparsed: $line"
  }
  if { ![dict exists $by_name $name] } {
    fail "$power_table line $line_number: no instance $name in $db_file"
  }
  set inst [dict get $by_name $name]
  set master [[$inst getMaster] getName]
  if { $master ne [lindex $fields 1] } {
    fail "$power_table line $line_number: $name is $master in the database"
  }
  set power [expr {$total * $scale}]
  if { [dict exists $adders $master] } {
    set power [expr {$power + [dict get $adders $master]}]
    incr macro_count
  }
  set table_w [expr {$table_w + $total}]
  set applied_w [expr {$applied_w + $power}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  dict set seen $name 1
}
close $handle

set missing 0
dict for {name inst} $by_name {
  if { ![dict exists $seen $name] && [llength [$inst getITerms]] > 0 } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL" } {
        incr missing
        break
      }
    }
  }
}
if { $missing > 0 } {
  fail "$missing supplied instances of $db_file are not in $power_table"
}
foreach master [dict keys $adders] {
  set found 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master } { incr found }
  }
  if { $found == 0 } {
    fail "DROP_MACRO_MW names $master, which has no instance"
  }
}

# -----------------------------------------------------------------------------
# Feeds and analysis
# -----------------------------------------------------------------------------

# Each net is fed along the full length of its pins on their highest layer,
# by sources one strap width square at DROP_FEED_PITCH.
set summary [open $out_dir/summary.txt w]
puts $summary "database      $db_file"
puts $summary "power table   $power_table"
puts $summary "scale         $scale"
puts $summary "macro adder   $macro_mw ($macro_count instances)"
puts $summary "factors       $res_factors"
puts $summary "grid          $grid_script"
puts $summary [format "table power   %.6f W" $table_w]
puts $summary [format "applied power %.6f W" $applied_w]
puts $summary [format "%-5s %10s %10s %8s  %s" net worst_mv avg_mv drop_pct "worst pin (x y um)"]

foreach name $nets {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    fail "no net $name"
  }
  set top_layer -1
  set boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if { $level > $top_layer } {
          set top_layer $level
          set boxes {}
        }
        if { $level == $top_layer } {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if { [llength $boxes] == 0 } {
    fail "net $name has no pins"
  }
  set feeds [open $out_dir/$name.vsrc w]
  set feed_count 0
  set voltage [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply_v}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set width  [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}]
    set along_x [expr {($x1 - $x0) > ($y1 - $y0)}]
    set length [expr {max($x1 - $x0, $y1 - $y0) / double($dbu)}]
    set steps  [expr {max(1, int(floor(($length - $width) / $feed_pitch)))}]
    for {set step 0} {$step <= $steps} {incr step} {
      set along [expr {$width / 2.0 + ($length - $width) * $step / double($steps)}]
      if { $along_x } {
        set x [expr {$x0 / double($dbu) + $along}]
        set y [expr {($y0 + $y1) / 2.0 / $dbu}]
      } else {
        set x [expr {($x0 + $x1) / 2.0 / $dbu}]
        set y [expr {$y0 / double($dbu) + $along}]
      }
      puts $feeds [format "%.4f, %.4f, %.4f, %.4f" $x $y $width $voltage]
      incr feed_count
    }
  }
  close $feeds

  set_pdnsim_net_voltage -net $name -voltage $voltage
  if { $feed_mode eq "pins" } {
    analyze_power_grid -net $name -vsrc $out_dir/$name.vsrc -voltage_file $out_dir/$name.voltage.csv
  } else {
    analyze_power_grid -net $name -source_type $feed_mode -voltage_file $out_dir/$name.voltage.csv
  }

  set handle [open $out_dir/$name.voltage.csv]
  gets $handle
  set worst -1.0
  set sum 0.0
  set count 0
  while { [gets $handle line] >= 0 } {
    set fields [split $line ","]
    set drop [expr {abs($voltage - [lindex $fields end])}]
    set sum [expr {$sum + $drop}]
    incr count
    if { $drop > $worst } {
      set worst $drop
      set worst_at "[lindex $fields 0] [lindex $fields 3] [lindex $fields 4]"
    }
  }
  close $handle
  if { $count == 0 } {
    fail "analyze_power_grid wrote no pin voltages for $name"
  }
  puts $summary [format "%-5s %10.3f %10.3f %8.3f  %s (%d feeds)" $name [expr {$worst * 1000}] \
    [expr {$sum / $count * 1000}] [expr {$worst / $supply_v * 100}] $worst_at $feed_count]
}
close $summary
puts [exec cat $out_dir/summary.txt]
