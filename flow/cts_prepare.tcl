# ============================================================================
# cts_prepare.tcl  Clock gates and macro clock pins before the tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Unit clock gates toward the clock entry
# ----------------------------------------------------------------------------

# Every core_clk unit gate goes onto a small grid just inside the core
# above the entry and is held there, so that the tree builder builds the
# gated subtrees below it instead of pulling it toward its registers. A
# fab_clk gate farther than CTS_GATE_RADIUS from its port is moved the same
# way, but only as a start.
set radius [expr {$::env(CTS_GATE_RADIUS) * $dbu}]
set core   [$block getCoreArea]
set site   [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set gate_pitch [expr {2 * $dbu}]
set base_y [expr {[$core yMin] + 2 * $row_height}]
set moved 0
set kept  0
set line_base 0
set held {}
foreach port_name {core_clk fab_clk} {
  set port [$block findBTerm $port_name]
  set box  [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set slot 0
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    set firm [expr {$port_name eq "core_clk"}]
    if { !$firm && abs($x - $port_x) + abs($y - [$box yMin]) <= $radius } {
      incr kept
      continue
    }
    set column [expr {$slot % 8}]
    set line   [expr {$line_base + $slot / 8}]
    set offset [expr {($column - 4) * $gate_pitch}]
    $inst setLocation [expr {$port_x + $offset}] [expr {$base_y + $line * $row_height}]
    if { $firm } {
      lappend held [list $inst $port_x [$box yMin]]
    }
    incr slot
    incr moved
  }
  set line_base [expr {$line_base + ($slot + 7) / 8}]
}
puts "cts_prepare.tcl: $moved clock gates moved to the clock entry, $kept already near it"
if { $moved > 0 } {
  detailed_placement
}

# Held gates. They are set FIRM only after legalization, since
# detailed_placement leaves a FIRM cell where it is, overlaps included.
if { [llength $held] == 0 } {
  utl::error FLW 948 "No core_clk clock gate found on the core_clk port"
}
set distances {}
foreach entry $held {
  lassign $entry inst port_x port_y
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  lappend distances [expr {double(abs($x - $port_x) + abs($y - $port_y)) / $dbu}]
}
set distances [lsort -real $distances]
set far [lindex $distances end]
puts [format "cts_prepare.tcl: %d core_clk gates held FIRM, median %.1f um and most %.1f um from the entry" \
  [llength $distances] [lindex $distances [expr {[llength $distances] / 2}]] $far]
if { $far > $::env(CTS_GATE_RADIUS) } {
  utl::error FLW 949 "A held clock gate lies [format %.1f $far] um from the entry, over CTS_GATE_RADIUS"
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

# ----------------------------------------------------------------------------
# Cells barred on clock nets
# ----------------------------------------------------------------------------

# The tree builder takes its buffers from CTS_BUF_LIST, and the inverter
# repair clones the clock inverters that are already there, so neither can
# bring a barred cell while the list and the clock nets hold none.
source [file join [file dirname [info script]] clock_cells.tcl]
foreach name $::env(CTS_BUF_LIST) {
  if { $name in $::env(CLOCK_DONT_USE_CELLS) } {
    utl::error FLW 963 "Clock tree buffer $name is barred on clock nets"
  }
}
check_clock_cells "before the tree"
