# ============================================================================
# pins.tcl  Port placement by edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set die     [$block getDieArea]
set die_ly  [expr {double([$die yMin]) / $dbu}]
set core    [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Free edge lengths from the placed macros
# ----------------------------------------------------------------------------

# West and east pins stay in the band under the dictionary row, south pins
# west of the stacks, so that no pin sits behind a macro.
set row_ly  [expr {double([$core yMax]) / $dbu}]
set row_lx  $core_ux
set row_ux  $core_lx
set stack_lx $core_ux
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] getName] eq $::env(DICT_MACRO) } {
    set row_ly [expr {min($row_ly, double([$box yMin]) / $dbu)}]
    set row_lx [expr {min($row_lx, double([$box xMin]) / $dbu)}]
    set row_ux [expr {max($row_ux, double([$box xMax]) / $dbu)}]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] getName] eq $::env(STACK_MACRO) && [$box yMax] <= $row_ly * $dbu } {
    set stack_lx [expr {min($stack_lx, double([$box xMin]) / $dbu)}]
  }
}
set clear 4.0
set centre [expr {($row_lx + $row_ux) / 2.0}]

# Ports spread evenly from start to end along one edge, in the order given
proc spread { ports edge layer start end } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set count [llength $ports]
  if { $count == 0 } {
    utl::error FLW 910 "No ports for the $edge edge"
  }
  set step [expr {($end - $start) / double($count)}]
  if { $step < 0.4 } {
    utl::error FLW 911 "[llength $ports] ports do not fit on the $edge edge from $start to $end"
  }
  set position [expr {$start + $step / 2.0}]
  foreach port $ports {
    switch $edge {
      west  { set location [list [expr {double([$die xMin]) / $dbu}] $position] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
      south { set location [list $position [expr {double([$die yMin]) / $dbu}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Port names in the order of the patterns, each pattern's ports by name
proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports -quiet $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# ----------------------------------------------------------------------------
# West: input stream and configuration
# ----------------------------------------------------------------------------

# Handshake outputs come first from the south, because the reset assertion
# reaches them from the south edge within the crossing bound less the port
# budget.
spread [port_names {s_axis_tready s_axis_room* s_axis_tvalid s_axis_tlast s_axis_tuser s_axis_tdest*
                    s_axis_tkeep* s_axis_tdata*}] \
  west M4 [expr {$core_ly + $clear}] [expr {$row_ly - $clear}]

# ----------------------------------------------------------------------------
# East: output stream
# ----------------------------------------------------------------------------

spread [port_names {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tdest* m_axis_tkeep* m_axis_tdata*}] \
  east M4 [expr {$core_ly + $clear}] [expr {$row_ly - $clear}]

# ----------------------------------------------------------------------------
# South: clocks, resets, sideband and test
# ----------------------------------------------------------------------------

# The core clock enters under the engine, below the middle of the
# dictionary row. Test ports, resets and the fabric clock lie west of it,
# the sideband between it and the stacks. scan_en and the resets fan out
# over the whole die and to ports on both side edges, so they sit next to
# the core clock.
place_pin -pin_name core_clk -layer M5 -location [list $centre $die_ly] -force_to_die_boundary

spread [port_names {scan_in* scan_out* scan_mode fab_clk fab_rst_n core_rst_n scan_en}] south M5 \
  [expr {$core_lx + $clear}] [expr {$centre - $clear}]
spread [port_names {sb_enable sb_idle sb_done* sb_error*}] south M5 \
  [expr {$centre + $clear}] [expr {$stack_lx - $clear}]

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 912 "Port [$bterm getName] is not placed"
  }
}
