# ============================================================================
# scan_swap.tcl  Plain flops to mux-D scan flops
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
if { $enable_port eq "NULL" || [$enable_port getNet] eq "NULL" } {
  utl::error FLW 920 "The design has no connected scan_en port"
}
set enable_net [$enable_port getNet]

# ----------------------------------------------------------------------------
# DFFHQNxN to SDFHxN of the same threshold
# ----------------------------------------------------------------------------

# Each flop is rebuilt under its own name with D, CLK and QN on the same
# nets and SE on scan_en. SI stays open until the chains are stitched after
# global placement. Flops with an asynchronous reset (the reset
# synchronizers) are another master and are not touched.
set swapped 0
set counts [dict create]
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if { ![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [$old_master getName] -> drive suffix] } {
    continue
  }
  set new_name "SDFHx${drive}_$suffix"
  set new_master [$db findMaster $new_name]
  if { $new_master eq "NULL" } {
    utl::error FLW 921 "No scan twin $new_name for [$inst getName]"
  }

  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  dict incr counts $new_name
  incr swapped
}

if { $swapped == 0 } {
  utl::error FLW 922 "No DFFHQN flop found to swap"
}
dict for {master count} $counts {
  puts [format "Scan swap: %6d x %s" $count $master]
}

# ----------------------------------------------------------------------------
# Flops left without scan
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] \
       && ![string match ICG* [$master getName]] } {
    puts "Scan swap: kept [$inst getName] ([$master getName])"
  }
}

# Clock cells
source [file join [file dirname [info script]] clock_cells.tcl]
check_clock_cells "floorplan"
