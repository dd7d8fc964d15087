# ============================================================================
# late_nets.tcl  Layer ranges of long nets on late paths
# ============================================================================

# The detailed router lifts long wires of late paths onto the upper layers,
# and global routing, whose routes the estimates read, left them lower. Here
# the same nets get their layer range before global routing, from the timing
# of the clock-tree stage, so that both routers and the estimates agree.
# The rule is a net's worst setup slack at its driver, the half perimeter of
# its pins and its fanout. The chosen nets are written to LATE_NETS_FILE, and
# the router's per-net hook (NET_LAYERS_TCL) gives them their ranges.
foreach name {LATE_NET_SLACK_PS LATE_NET_LONG_UM LATE_NET_MEDIUM_UM LATE_NET_MAX_FANOUT
              LATE_NET_LONG_LAYERS LATE_NET_MEDIUM_LAYERS NET_LAYERS_TCL} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "late_nets.tcl: $name is not set"
  }
}

set ::env(LATE_NETS_FILE) $::env(RESULTS_DIR)/late_nets.txt
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chosen {}
set counts [dict create long 0 medium 0]

foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
    continue
  }

  # Pin spread and driver
  set xs {}
  set ys {}
  set driver {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if { [$iterm isOutputSignal] } {
      set driver [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if { [$bterm getIoType] eq "INPUT" } {
      set driver [get_ports -quiet [$bterm getName]]
    }
  }
  set fanout [expr {[llength $xs] - 1}]
  if { [llength $driver] != 1 || $fanout < 1 || $fanout > $::env(LATE_NET_MAX_FANOUT) } {
    continue
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set spread [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if { $spread < $::env(LATE_NET_MEDIUM_UM) } {
    continue
  }

  # Slack comes in the libraries' unit, ps. Unconstrained drivers report none.
  set slack [get_property $driver slack_max]
  if { ![string is double -strict $slack] || $slack >= $::env(LATE_NET_SLACK_PS) } {
    continue
  }

  set class [expr {$spread >= $::env(LATE_NET_LONG_UM) ? "long" : "medium"}]
  set layers $::env([string toupper "LATE_NET_${class}_LAYERS"])
  dict incr counts $class
  lappend chosen [list [$net getName] $layers $class [format %.1f $spread] $fanout \
                    [format %.1f $slack]]
}

# With LATE_NET_SPACING set (such as *2), the chosen nets also keep that
# spacing to their neighbours by a non-default rule, as in trial 09d, where
# the stack-to-packer nets read 12.7% more capacitance than the layer table
# at normal spacing and 1.6% at double spacing. The release keeps it only
# where global route ends without overflow.
# LATE_NET_SPACING_CLASSES limits the rule to some classes, and a
# LATE_NET_SPACING_COUNT above 0 to that many nets of least slack.
if { [info exists ::env(LATE_NET_SPACING)] && $::env(LATE_NET_SPACING) ne "" } {
  set classes {long medium}
  if { [info exists ::env(LATE_NET_SPACING_CLASSES)] && $::env(LATE_NET_SPACING_CLASSES) ne "" } {
    set classes $::env(LATE_NET_SPACING_CLASSES)
  }
  set spaced [lsort -real -index 5 [lsearch -all -inline -regexp -index 2 $chosen "^([join $classes |])\$"]]
  if { [info exists ::env(LATE_NET_SPACING_COUNT)] && $::env(LATE_NET_SPACING_COUNT) > 0 } {
    set spaced [lrange $spaced 0 [expr {$::env(LATE_NET_SPACING_COUNT) - 1}]]
  }
  create_ndr -name late_spacing -width *1 -spacing $::env(LATE_NET_SPACING)
  foreach entry $spaced {
    assign_ndr -ndr late_spacing -net [lindex $entry 0]
  }
  puts "late_nets.tcl: [llength $spaced] nets ($classes) at spacing $::env(LATE_NET_SPACING)"
}

set out [open $::env(LATE_NETS_FILE) w]
puts $out "# net layers class half_perimeter_um fanout slack_ps"
foreach entry $chosen {
  puts $out $entry
}
close $out
puts "late_nets.tcl: [dict get $counts long] long nets ($::env(LATE_NET_LONG_LAYERS)),\
      [dict get $counts medium] medium nets ($::env(LATE_NET_MEDIUM_LAYERS)),\
      slack under $::env(LATE_NET_SLACK_PS) ps, in $::env(LATE_NETS_FILE)"

source $::env(NET_LAYERS_TCL)
