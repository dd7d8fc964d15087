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

# The stack row stands on the south edge. The free edge on either side of
# the row is cut at the core clock's entry.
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
  lappend stack_spans [list $lx $ux [expr {double([$box yMax]) / $dbu}]]
}
# Channels and the packer's slot inside the row take no port.
set stack_lx [tcl::mathfunc::min {*}[lmap span $stack_spans {lindex $span 0}]]
set stack_ux [tcl::mathfunc::max {*}[lmap span $stack_spans {lindex $span 1}]]
set pieces {}
foreach {lx ux} [list $core_lx $stack_lx $stack_ux $core_ux] {
  if { $ux <= $lx } {
    continue
  }
  if { $lx < $centre && $ux > $centre } {
    lappend pieces [list $lx $centre] [list $centre $ux]
  } else {
    lappend pieces [list $lx $ux]
  }
}
# A stack that ends within 10 um of a side edge hides the edge up to its
# top, so that side's ports start above it.
set side_low [dict create west $core_ly east $core_ly]
foreach span $stack_spans {
  lassign $span lx ux top
  if { $lx - $core_lx < 10.0 } {
    dict set side_low west [expr {max([dict get $side_low west], $top + $::env(MACRO_ROWS_HALO_Y))}]
  }
  if { $core_ux - $ux < 10.0 } {
    dict set side_low east [expr {max([dict get $side_low east], $top + $::env(MACRO_ROWS_HALO_Y))}]
  }
}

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
proc side_span { side } {
  upvar side_low side_low row_ly row_ly core_ly core_ly clear clear
  set low [dict get $side_low $side]
  if { $low > $core_ly } {
    return [list $low [expr {$row_ly - $::env(MACRO_ROWS_HALO_Y)}]]
  }
  return [list [expr {$core_ly + $clear}] [expr {$row_ly - $clear}]]
}

spread [port_names {s_axis_tready s_axis_room* s_axis_tvalid s_axis_tlast s_axis_tuser s_axis_tdest*
                    s_axis_tkeep* s_axis_tdata*}] \
  west M4 {*}[side_span west]

# ----------------------------------------------------------------------------
# East: output stream
# ----------------------------------------------------------------------------

# Above the east end of the stack row the ports face the strip, where the
# output FIFO and slice sit.
spread [port_names {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tdest* m_axis_tkeep* m_axis_tdata*}] \
  east M4 {*}[side_span east]

# ----------------------------------------------------------------------------
# South: clocks, resets, sideband and test
# ----------------------------------------------------------------------------

# The core clock enters under the engine, below the middle of the
# dictionary row. Test ports, resets and the fabric clock lie west of it,
# the sideband between it and the stacks. scan_en and the resets fan out
# over the whole die and to ports on both side edges, so they sit next to
# the core clock.
# The test group takes the side of the entry with the longest free piece,
# and the sideband the free piece nearest the entry on the other side that
# holds it: with the stacks east of the entry (plans east and split) the
# test group lies west of it, and with the stacks west of it (plan west)
# east of it.
place_pin -pin_name core_clk -layer M5 -location [list $centre $die_ly] -force_to_die_boundary

set test_ports [port_names {scan_in* scan_out* scan_mode fab_clk fab_rst_n core_rst_n scan_en}]
set sideband_ports [port_names {sb_enable sb_idle sb_done* sb_error*}]
set longest {0 0}
foreach piece $pieces {
  lassign $piece lx ux
  if { $ux - $lx > [lindex $longest 1] - [lindex $longest 0] } {
    set longest $piece
  }
}
set test_west [expr {[lindex $longest 1] <= $centre}]
set nearest {}
foreach piece [lsort -real -index 0 $pieces] {
  lassign $piece lx ux
  set fits [expr {$ux - $lx - 2 * $clear >= 0.4 * [llength $sideband_ports]}]
  if { !$fits || ($test_west && $lx < $centre) || (!$test_west && $ux > $centre) } {
    continue
  }
  if { ![llength $nearest] || abs(($lx + $ux) / 2.0 - $centre) < abs([tcl::mathop::+ {*}$nearest] / 2.0 - $centre) } {
    set nearest $piece
  }
}
if { ![llength $nearest] } {
  utl::error FLW 914 "No free piece of the south edge holds the sideband ports"
}
lassign $longest lx ux
set test_span [list [expr {$lx + $clear}] [expr {$ux - $clear}]]
lassign $nearest lx ux
if { $test_west } {
  spread $test_ports south M5 {*}$test_span
  spread $sideband_ports south M5 [expr {$lx + $clear}] [expr {$ux - $clear}]
} else {
  spread [lreverse $test_ports] south M5 {*}$test_span
  spread [lreverse $sideband_ports] south M5 [expr {$lx + $clear}] [expr {$ux - $clear}]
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
