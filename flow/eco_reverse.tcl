# ============================================================================
# eco_reverse.tcl  reverse_bits patch on the released layout
# ============================================================================

# ECO_ROUND patch: the netlist edits of flow/eco_patch.py, new flops stitched
# into scan chains and hung on their siblings' clock leaves, legalized with
# every base cell locked, design repair and hold repair on the patch's nets,
# incremental global and detailed route, fill.
# ECO_ROUND repair: setup and hold repair of the patch on the extraction of
# the patched layout, with the same locks, and the touched nets routed
# again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN_DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set round  $::env(ECO_ROUND)
set block  [ord::get_db_block]
set db     [ord::get_db]
set report [open $::env(ECO_REPORT) w]

proc figure { name value } {
  puts $::report [format "%-40s %s" $name $value]
  puts [format "eco_reverse: %-40s %s" $name $value]
}

proc slack_ps { kind } {
  return [format %.1f [expr { [sta::worst_slack_cmd $kind] * 1e12 }]]
}

# ----------------------------------------------------------------------------
# Base cells
# ----------------------------------------------------------------------------

# Every cell of the released layout keeps its place. A patch cell is named
# in ECO_CELLS, which the patch round writes and the repair round reads.
set base_cells [dict create]
if { $round eq "patch" } {
  foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] 1
  }
} else {
  set handle [open $::env(ECO_CELLS)]
  set patch_names [split [string trim [read $handle]] "\n"]
  close $handle
  foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] 1
  }
  foreach name $patch_names {
    dict unset base_cells $name
  }
}

# The patch round reads the base's extraction, the repair round the patched
# layout's.
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(ECO_SPEF)
}
figure "setup WNS before, func (ps)" [slack_ps max]
figure "hold WNS before, func (ps)" [slack_ps min]

# Base nets that the patch loads or unloads, and the worst setup slack
# through each, before the patch and after each round
proc through_slack { name } {
  set net [get_nets -quiet $name]
  if { $net eq "" } {
    return "-"
  }
  set paths [find_timing_paths -through $net -path_delay max]
  if { ![llength $paths] } {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

if { $round eq "patch" } {
  set shared {}
  set handle [open $::env(ECO_PATCH_TCL)]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {\{net \{([^\}]+)\}\}} $line -> name] && $name ni $shared } {
      lappend shared $name
    }
  }
  close $handle
  set handle [open $::env(ECO_SHARED) w]
  foreach name $shared {
    puts $handle "$name [through_slack $name]"
  }
  close $handle
}

remove_fillers
global_route -start_incremental

set touched [dict create]
proc touch { net } {
  if { $net ne "NULL" && ![$net isSpecial] } {
    dict set ::touched [$net getName] $net
  }
}

# ----------------------------------------------------------------------------
# Patch round: netlist edits
# ----------------------------------------------------------------------------

proc net_of { ref } {
  lassign $ref kind name
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    if { $kind ne "new" } {
      error "eco_reverse.tcl: net $name is not in the base"
    }
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc new_cell { name master beside } {
  set cell_master [$::db findMaster $master]
  if { $cell_master eq "NULL" } {
    error "eco_reverse.tcl: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  if { $inst eq "NULL" } {
    error "eco_reverse.tcl: cell $name exists already"
  }
  set near [$::block findInst $beside]
  if { $near eq "NULL" } {
    error "eco_reverse.tcl: no cell $beside"
  }
  lappend ::patch_cells $inst
  dict set ::beside $name $near
  return $inst
}

proc eco_cell { name master beside } {
  new_cell $name $master $beside
}

proc eco_flop { name master sibling } {
  new_cell $name $master $sibling
  lappend ::new_flops [list $name $sibling]
}

proc eco_connect { name pin ref } {
  set iterm [[$::block findInst $name] findITerm $pin]
  set net [net_of $ref]
  $iterm connect $net
  touch $net
}

proc eco_move { name pin ref } {
  set iterm [[$::block findInst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [net_of $ref]
  $iterm connect $net
  touch $net
}

# The new flops hang on the leaf of their sibling's clock, which comes
# from the same extractor clock gate.
proc eco_clock { name sibling } {
  set net [[[$::block findInst $sibling] findITerm CLK] getNet]
  [[$::block findInst $name] findITerm CLK] connect $net
  touch $net
}

set patch_cells {}
set new_flops {}
set beside [dict create]
if { $round eq "patch" } {
  source $::env(ECO_PATCH_TCL)
  figure "patch cells" [llength $patch_cells]
  figure "patch flops" [llength $new_flops]
}

# ----------------------------------------------------------------------------
# Patch round: first places
# ----------------------------------------------------------------------------

# A patch cell starts at the centre of the base cells that it connects to,
# or beside the cell that it copies when it connects to none.
proc centre_of { inst } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" } {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell ne $inst && [dict exists $::base_cells [$cell getName]] } {
        lassign [$cell getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if { $count == 0 } {
    return [[dict get $::beside [$inst getName]] getLocation]
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

if { $round eq "patch" } {
  foreach inst $patch_cells {
    lassign [centre_of $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Patch round: sideband port buffers
# ----------------------------------------------------------------------------

# A grade that lists ports in ECO_PORT_BUFFERS gets those output buffers
# moved to their pins here, as the 1 GHz grade's placement does.
set moved_buffers {}
if { $round eq "patch" && [info exists ::env(ECO_PORT_BUFFERS)] && $::env(ECO_PORT_BUFFERS) ne "" } {
  set core [$block getCoreArea]
  foreach bterm [$block getBTerms] {
    set listed 0
    foreach pattern $::env(ECO_PORT_BUFFERS) {
      if { [string match $pattern [$bterm getName]] } {
        set listed 1
      }
    }
    if { !$listed || [$bterm getIoType] ne "OUTPUT" } {
      continue
    }
    set drivers {}
    foreach iterm [[$bterm getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      }
    }
    if { [llength $drivers] != 1 || ![string match BUF* [[[lindex $drivers 0] getMaster] getName]] } {
      error "eco_reverse.tcl: [$bterm getName] is not driven by one buffer"
    }
    set buffer [lindex $drivers 0]
    set pin [$bterm getBBox]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 - $width / 2 }]
    set y [expr { ([$pin yMin] + [$pin yMax]) / 2 - $height / 2 }]
    set x [expr { max([$core xMin], min($x, [$core xMax] - $width)) }]
    set y [expr { max([$core yMin], min($y, [$core yMax] - $height)) }]
    $buffer setLocation $x $y
    lappend moved_buffers $buffer
    dict unset base_cells [$buffer getName]
    foreach iterm [$buffer getITerms] {
      touch [$iterm getNet]
    }
  }
  if { ![llength $moved_buffers] } {
    error "eco_reverse.tcl: ECO_PORT_BUFFERS matches no output port"
  }
  figure "port buffers moved to their pins" [llength $moved_buffers]
}

# ----------------------------------------------------------------------------
# Legalization with the base locked
# ----------------------------------------------------------------------------

proc lock_base { } {
  foreach inst [$::block getInsts] {
    if { [dict exists $::base_cells [$inst getName]] } {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_base { } {
  foreach inst [$::block getInsts] {
    if { [dict exists $::base_cells [$inst getName]] } {
      $inst setPlacementStatus PLACED
    }
  }
}

# Repair may change only the patch's nets and cells: every base cell and
# every base net that the patch does not touch is dont_touch.
proc guard_base { } {
  foreach inst [$::block getInsts] {
    if { [dict exists $::base_cells [$inst getName]] } {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$::block getNets] {
    if { ![$net isSpecial] && ![dict exists $::touched [$net getName]] } {
      $net setDoNotTouch 1
    }
  }
}

proc release_base { } {
  foreach inst [$::block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch 0
  }
}

proc legalize { } {
  lock_base
  detailed_placement
  unlock_base
}

if { $round eq "patch" } {
  legalize
  global_connect
}

# ----------------------------------------------------------------------------
# Patch round: scan
# ----------------------------------------------------------------------------

# Each new flop joins a different core chain, after legalization, at the
# link that adds the least wire. A chain grows by one flop at most, and no
# link next to a synchronizer stage takes one.
proc chain_flops { chain } {
  set flops {}
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  while { 1 } {
    set next ""
    set queue [list $net]
    while { [llength $queue] } {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$current getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" } {
          set next $inst
        } elseif { [regexp {^(BUF|HB|INV)} $master] } {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    if { $next eq "" } {
      return $flops
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

proc distance { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

if { $round eq "patch" } {
  set handle [open $::env(ECO_CHAINS_IN)]
  set header [gets $handle]
  set chains {}
  while { [gets $handle line] >= 0 } {
    if { ![regexp {^(\d+)\s+(\S+)\s+(\d+)\s} $line -> chain clock length] } {
      error "eco_reverse.tcl: unparsed chain line: $line"
    }
    lappend chains [list $chain $clock $length $line]
  }
  close $handle

  set members [dict create]
  foreach entry $chains {
    lassign $entry chain clock
    if { $clock eq "core_clk" } {
      dict set members $chain [chain_flops $chain]
    }
  }

  set grown {}
  foreach pair $new_flops {
    lassign $pair name sibling
    set flop [$block findInst $name]
    set best ""
    dict for {chain flops} $members {
      if { $chain in $grown } {
        continue
      }
      for { set k 0 } { $k < [llength $flops] - 1 } { incr k } {
        set a [lindex $flops $k]
        set b [lindex $flops [expr { $k + 1 }]]
        if { [regexp {sync\w*\.stage} "[$a getName] [$b getName]"] } {
          continue
        }
        set cost [expr { [distance $a $flop] + [distance $flop $b] - [distance $a $b] }]
        if { $best eq "" || $cost < [lindex $best 0] } {
          set best [list $cost $chain $a $b]
        }
      }
    }
    lassign $best cost chain a b
    set si [$b findITerm SI]
    set link [$si getNet]
    $si disconnect
    [$flop findITerm SI] connect $link
    $si connect [[$flop findITerm QN] getNet]
    touch $link
    lappend grown $chain
    figure "scan: $name" "chain $chain after [$a getName], [format %.1f [expr { $cost / 1000.0 }]] um more wire"
  }

  set handle [open $::env(ECO_CHAINS_OUT) w]
  puts $handle $header
  foreach entry $chains {
    lassign $entry chain clock length line
    if { $chain in $grown } {
      regsub {^(\d+\s+\S+\s+)\d+} $line "\\1[format %3d [expr { $length + 1 }]]" line
    }
    puts $handle $line
  }
  close $handle
  figure "chains grown by one flop" [llength $grown]
}

# Nets of the patch's cells are the repair's nets, in both rounds.
foreach inst [$block getInsts] {
  if { ![dict exists $base_cells [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if { $round eq "patch" } {
  estimate_parasitics -placement
}
figure "setup WNS after edits, func (ps)" [slack_ps max]
figure "hold WNS after edits, func (ps)" [slack_ps min]

set before [llength [$block getInsts]]
guard_base
# Placement estimates read the routed base's worst path 27 ps below its
# extraction (1 GHz), so setup is repaired only in the repair round.
if { $round eq "patch" } {
  repair_design -verbose
} else {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -verbose
release_base
figure "cells added by repair" [expr { [llength [$block getInsts]] - $before }]

# Clock arrival of each new flop against its sibling's, on this round's
# parasitics
if { $round eq "patch" } {
  set handle [open $::env(ECO_SIBLINGS) w]
  foreach pair $new_flops {
    puts $handle $pair
  }
  close $handle
}
set handle [open $::env(ECO_SIBLINGS)]
foreach pair [split [string trim [read $handle]] "\n"] {
  lassign $pair name sibling
  set new_arrival [get_property [get_pins -of_objects [get_cells $name] -filter "name == CLK"] arrival_max_rise]
  set old_arrival [get_property [get_pins -of_objects [get_cells $sibling] -filter "name == CLK"] arrival_max_rise]
  figure "clock arrival: $name" [format "%.1f ps, sibling %.1f ps" $new_arrival $old_arrival]
}
close $handle
figure "setup WNS after repair, func (ps)" [slack_ps max]
figure "hold WNS after repair, func (ps)" [slack_ps min]
legalize

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Nets of new, resized or moved cells lose their wires and are routed
# again, with the rest of the routing kept.
foreach inst [$block getInsts] {
  if { ![dict exists $base_cells [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
figure "nets routed again" [dict size $touched]

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$round.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set handle [open $::env(ECO_CELLS) [expr { $round eq "patch" ? "w" : "a" }]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $base_cells $name] && ![[$inst getMaster] isFiller] && \
       ($round eq "patch" || $name ni $patch_names) } {
    puts $handle $name
  }
}
close $handle

if { $round eq "repair" } {
  set handle [open $::env(ECO_SHARED)]
  set shared [split [string trim [read $handle]] "\n"]
  close $handle
  foreach entry $shared {
    lassign $entry name before_slack
    figure "through $name (ps)" "before $before_slack, after repair [through_slack $name]"
  }
}

source [file join [file dirname [info script]] clock_cells.tcl]
check_clock_cells "ECO $round round"

estimate_parasitics -global_routing
figure "cells after" [llength [$block getInsts]]
figure "setup WNS after routing, estimate (ps)" [slack_ps max]
figure "hold WNS after routing, estimate (ps)" [slack_ps min]
close $report
orfs_write_db $::env(ECO_OUT_DB)
