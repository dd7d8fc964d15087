# ============================================================================
# cts_prepare.tcl  Clock gates and macro clock pins before the tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Unit clock gates toward the clock entry
# ----------------------------------------------------------------------------

# A gate fed straight from a clock port and placed farther than
# CTS_GATE_RADIUS from that port moves onto a small grid just inside the
# core above it. The tree builder then moves each gate again toward its
# registers, so this sets only where it starts. Held FIRM at the entry, the
# gates doubled the hold buffers and left one dictionary macro 236 ps late,
# because no net of the free-running tree then passes near the row.
set radius [expr {$::env(CTS_GATE_RADIUS) * $dbu}]
set core   [$block getCoreArea]
set site   [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set gate_pitch [expr {2 * $dbu}]
set moved 0
set kept  0
foreach port_name {core_clk fab_clk} {
  set port [$block findBTerm $port_name]
  set box  [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set base_y [expr {[$core yMin] + 2 * $row_height}]
  set slot 0
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    if { abs($x - $port_x) + abs($y - [$box yMin]) <= $radius } {
      incr kept
      continue
    }
    set column [expr {$slot % 8}]
    set line   [expr {$slot / 8}]
    set offset [expr {($column - 4) * $gate_pitch}]
    $inst setLocation [expr {$port_x + $offset}] [expr {$base_y + $line * $row_height}]
    incr slot
    incr moved
  }
}
puts "cts_prepare.tcl: $moved clock gates moved to the clock entry, $kept already near it"
if { $moved > 0 } {
  detailed_placement
}

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, balanced apart
# from the registers. Their clock pins are parked here and joined to the
# register tree in cts_finish.tcl.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni [list $::env(DICT_MACRO) $::env(STACK_MACRO)] } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    utl::error FLW 950 "Macro [$inst getName] has no clock net"
  }
  lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts_prepare.tcl: [llength $::macro_clock_pins] macro clock pins taken off the tree"
