# ============================================================================
# hold_classes.tcl  Connectivity of a stage database for hold classes
# ============================================================================

foreach name {HOLD_DB HOLD_SDC HOLD_NETS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "hold_classes: $name is not set"
    exit 1
  }
}
foreach name {HOLD_DB HOLD_SDC} {
  if { ![file exists $::env($name)] } {
    puts "hold_classes: no file $::env($name)"
    exit 1
  }
}
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

proc kind_of { master } {
  set name [$master getName]
  if { [$master isBlock] } {
    return macro
  }
  if { [string match ICG* $name] } {
    return icg
  }
  if { [regexp {^(DHL|DLL)} $name] } {
    return latch
  }
  if { [$master isSequential] } {
    return flop
  }
  if { [regexp {^(BUF|HB)} $name] } {
    return buffer
  }
  if { [regexp {^(INV|CKINV)} $name] } {
    return inverter
  }
  if { [regexp {^TIE} $name] } {
    return tie
  }
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getMTermCount] == 0 } {
    return physical
  }
  return logic
}

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

# One record a line, names as the database spells them:
#   inst NAME MASTER KIND
#   pin  INST PIN DIRECTION NET
#   port NAME DIRECTION NET
#   slack INST PIN PS   (hold, below)
set out [open $::env(HOLD_NETS) w]
puts $out "design [$block getName]"

set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [kind_of $master]
  if { $kind eq "physical" } {
    continue
  }
  puts $out "inst [$inst getName] [$master getName] $kind"
  incr count
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    set type [[$iterm getMTerm] getSigType]
    if { $type eq "POWER" || $type eq "GROUND" } {
      continue
    }
    puts $out "pin [$inst getName] [[$iterm getMTerm] getName] [string tolower [$iterm getIoType]] [$net getName]"
  }
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net isSpecial] } {
    continue
  }
  puts $out "port [$bterm getName] [string tolower [$bterm getIoType]] [$net getName]"
}
# ----------------------------------------------------------------------------
# Hold slack of the endpoints
# ----------------------------------------------------------------------------

# The flow's own constraints of the stage, clocks propagated through the
# built tree, wires from the placement estimate at every stage. Slack is the
# least over both corners.
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

#   slack INST PIN PS
set timed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] && ![$master isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $pin in {CLK clk} } {
      continue
    }
    set name "[$inst getName]/$pin"
    set slack [get_property [get_pins $name] slack_min]
    if { [string is double -strict $slack] && abs($slack) < 1e6 } {
      puts $out "slack [$inst getName] $pin [format %.2f $slack]"
      incr timed
    }
  }
}
puts $out "end $count"
close $out
puts "hold_classes: $count cells and $timed endpoint slacks written to $::env(HOLD_NETS)"
