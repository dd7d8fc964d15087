# ============================================================================
# floorplan.tcl  Block outline from the netlist's area
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Area of cells and macros
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------

set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set aspect      $::env(OUTLINE_ASPECT)
set margin      $::env(CORE_MARGIN)

if { [info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne "" } {
  lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
  lassign $::env(DIE_AREA) die_lx die_ly die_ux die_uy
  set source "frozen"
} else {
  # Whole rows, and a width in sites as close to the aspect as they allow
  set target [expr {($cell_area + $macro_area) / $utilization}]
  set rows   [expr {int(round(sqrt($target / $aspect) / $row_height))}]
  set height [expr {$rows * $row_height}]
  set sites  [expr {int(round($aspect * $height / $site_width))}]
  set width  [expr {$sites * $site_width}]
  set core_lx $margin
  set core_ly $margin
  set core_ux [expr {$margin + $width}]
  set core_uy [expr {$margin + $height}]
  set die_lx 0
  set die_ly 0
  set die_ux [expr {$core_ux + $margin}]
  set die_uy [expr {$core_uy + $margin}]
  set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" $die_lx $die_ly $die_ux $die_uy]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
  set source "computed"
}

set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set core_area   [expr {$core_width * $core_height}]
set outline_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
# Outline record
# ----------------------------------------------------------------------------

set record [open $::env(WORK_HOME)/outline.txt w]
puts $record "# Outline of $::env(DESIGN_NAME), $source from the synthesized netlist"
puts $record [format "%-22s %s" netlist $::env(FLOW_NETLIST)]
puts $record [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $record [format "%-22s %d" macro_count $macro_count]
puts $record [format "%-22s %.1f" macro_area_um2 $macro_area]
puts $record [format "%-22s %s" target_utilization_pct $::env(OUTLINE_UTILIZATION)]
puts $record [format "%-22s %s" target_aspect $aspect]
puts $record [format "%-22s %s" die_area_um $::env(DIE_AREA)]
puts $record [format "%-22s %s" core_area_um $::env(CORE_AREA)]
puts $record [format "%-22s %.3f x %.3f" core_size_um $core_width $core_height]
puts $record [format "%-22s %.4f" core_aspect [expr {$core_width / $core_height}]]
puts $record [format "%-22s %.2f" utilization_pct $outline_utilization]
close $record

utl::info FLW 900 [format "Outline %s: core %.3f x %.3f um, %.2f%% of it cells and macros" \
  $source $core_width $core_height $outline_utilization]
