# ============================================================================
# clock_cells.tcl  Barred cells on the clock nets
# ============================================================================

# The clock network of the open database: from each clock port through
# every cell that is neither a register nor a macro, and through clock
# gates entered at their clock pin. Returns the instances on it.
proc clock_network_insts { } {
  set block [ord::get_db_block]
  set pending {}
  foreach port {core_clk fab_clk} {
    set bterm [$block findBTerm $port]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      utl::error FLW 960 "Clock port $port has no net"
    }
    lappend pending [$bterm getNet]
  }

  set seen_nets [dict create]
  set insts [dict create]
  while { [llength $pending] } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { [dict exists $seen_nets [$net getId]] } {
      continue
    }
    dict set seen_nets [$net getId] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      dict set insts [$inst getName] $inst
      if { [$master isBlock] } {
        continue
      }
      if { [$master isSequential] && ![string match ICG* [$master getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict values $insts]
}

# Stops the stage on any cell of CLOCK_DONT_USE_CELLS on a clock net
proc check_clock_cells { stage } {
  set barred [dict create]
  foreach name $::env(CLOCK_DONT_USE_CELLS) {
    dict set barred $name 1
  }
  set insts [clock_network_insts]
  set found {}
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if { [dict exists $barred $master] } {
      lappend found "[$inst getName] ($master)"
    }
  }
  if { [llength $found] } {
    utl::error FLW 961 "$stage: [llength $found] barred cells on clock nets: [lrange $found 0 9]"
  }
  puts "clock_cells.tcl: $stage, [llength $insts] cells on the clock nets, none barred"
}
