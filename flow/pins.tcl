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
# beside the stacks, so that no pin sits behind a macro.
set row_ly  [expr {double([$core yMax]) / $dbu}]
set row_lx  $core_ux
set row_ux  $core_lx
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] getName] eq $::env(DICT_MACRO) } {
    set row_ly [expr {min($row_ly, double([$box yMin]) / $dbu)}]
    set row_lx [expr {min($row_lx, double([$box xMin]) / $dbu)}]
    set row_ux [expr {max($row_ux, double([$box xMax]) / $dbu)}]
  }
}
set clear 4.0
set centre [expr {($row_lx + $row_ux) / 2.0}]

# The stack row stands on the south edge. The free edge is cut at the
# stacks and at the core clock's entry, and each side of the entry uses its
# longest free piece.
set stack_spans {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] getName] ne $::env(STACK_MACRO) || [$box yMax] > $row_ly * $dbu } {
    continue
  }
  set lx [expr {double([$box xMin]) / $dbu}]
  set ux [expr {double([$box xMax]) / $dbu}]
  if { $lx < $centre && $ux > $centre } {
    utl::error FLW 913 "A stack stands on the core clock's entry at x $centre"
  }
  lappend stack_spans [list $lx $ux]
}
set pieces {}
set x $core_lx
foreach span [concat [lsort -real -index 0 $stack_spans] [list [list $core_ux $core_ux]]] {
  lassign $span lx ux
  if { $lx > $x } {
    if { $x < $centre && $lx > $centre } {
      lappend pieces [list $x $centre] [list $centre $lx]
    } else {
      lappend pieces [list $x $lx]
    }
  }
  set x [expr {max($x, $ux)}]
}
set south_west {0 0}
set south_east {0 0}
foreach piece $pieces {
  lassign $piece lx ux
  set side [expr {$ux <= $centre ? "south_west" : "south_east"}]
  lassign [set $side] best_lx best_ux
  if { $ux - $lx > $best_ux - $best_lx } {
    set $side $piece
  }
}
lassign $south_west south_west_lx south_west_ux
lassign $south_east south_east_lx south_east_ux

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
# The test group takes the longer free edge beside the entry and the
# sideband the other: with the stacks east of the entry (plans east and
# split) the test group lies west of it, and with the stacks west of it
# (plan west) east of it.
place_pin -pin_name core_clk -layer M5 -location [list $centre $die_ly] -force_to_die_boundary

set test_ports [port_names {scan_in* scan_out* scan_mode fab_clk fab_rst_n core_rst_n scan_en}]
set sideband_ports [port_names {sb_enable sb_idle sb_done* sb_error*}]
set west_span [list [expr {$south_west_lx + $clear}] [expr {$south_west_ux - $clear}]]
set east_span [list [expr {$south_east_lx + $clear}] [expr {$south_east_ux - $clear}]]
if { $south_west_ux - $south_west_lx >= $south_east_ux - $south_east_lx } {
  spread $test_ports south M5 {*}$west_span
  spread $sideband_ports south M5 {*}$east_span
} else {
  spread [lreverse $test_ports] south M5 {*}$east_span
  spread [lreverse $sideband_ports] south M5 {*}$west_span
}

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
