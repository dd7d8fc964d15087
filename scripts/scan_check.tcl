# ============================================================================
# scan_check.tcl  Scan chains traced in a layout database
# ============================================================================

foreach name {SCAN_DB SCAN_CHAINS} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    puts "scan_check: $name is not set or names no file"
    exit 1
  }
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Net tracing
# ----------------------------------------------------------------------------

# Input port behind a net, through clock gates, buffers and inverters, with
# a ! for an odd count of inverters
proc port_behind { net } {
  set key [$net getName]
  if { [info exists ::port_of($key)] } {
    return $::port_of($key)
  }
  set ::port_of($key) ""
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set ::port_of($key) [expr { $inverted ? "!" : "" }][$bterm getName]
        return $::port_of($key)
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^(INV|CKINV)} $master] } {
      set net [[$inst findITerm A] getNet]
      set inverted [expr { !$inverted }]
    } else {
      return ""
    }
    if { $net eq "NULL" } {
      return ""
    }
  }
  return ""
}

# Scan inputs and scan_out ports reached from a net through buffers and
# inverters, each as {kind object inversions}
proc scan_loads { net } {
  set found {}
  set queue [list [list $net 0]]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if { [string match SDFH* $master] && $pin eq "SI" } {
        lappend found [list flop $inst $inversions]
      } elseif { [regexp {^(BUF|HB)} $master] } {
        set next [[$inst findITerm Y] getNet]
        if { $next ne "NULL" } {
          lappend queue [list $next $inversions]
        }
      } elseif { [regexp {^(INV|CKINV)} $master] } {
        set next [[$inst findITerm Y] getNet]
        if { $next ne "NULL" } {
          lappend queue [list $next [expr { $inversions + 1 }]]
        }
      } elseif { [string match AND2* $master] && $pin eq "A"
                 && [string match scan_out_gate_* [$inst getName]] } {
        # Output gate, open while scan_mode is 1
        set next [[$inst findITerm Y] getNet]
        if { $next ne "NULL" } {
          lappend queue [list $next $inversions]
        }
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

set listed [dict create]
set file [open $::env(SCAN_CHAINS)]
gets $file
while { [gets $file line] >= 0 } {
  if { [llength $line] != 5 || ![string is integer [lindex $line 0]] } {
    puts "scan_check: unparsed chain list line: $line"
    exit 1
  }
  dict set listed [lindex $line 0] [lrange $line 1 2]
}
close $file

# ----------------------------------------------------------------------------
# Every scan flop driven on SI
# ----------------------------------------------------------------------------

set failures 0
set scan_flops 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  incr scan_flops
  set net [[$inst findITerm SI] getNet]
  set driven 0
  if { $net ne "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driven 1
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set driven 1
      }
    }
  }
  if { !$driven } {
    puts "scan_check: SI of [$inst getName] is not driven"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Chains from scan_in to scan_out
# ----------------------------------------------------------------------------

set first_stage {sync\w*\.stage1|\.meta\w*(\\?\[|\$|$)}
set core_chains 21
set passed 0
set failed 0
set on_chains 0
set chain 0
while { [set in_port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL" } {
  set expected [expr { $chain < $core_chains ? "core_clk" : "fab_clk" }]
  set problems {}
  set length 0
  set link_inversions 0
  set clocks [dict create]
  set last ""
  set net [$in_port getNet]
  while { 1 } {
    if { $net eq "NULL" } {
      lappend problems "open after $length flops"
      break
    }
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      lappend problems "[llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object inversions
    incr link_inversions $inversions
    if { $kind eq "port" } {
      if { [$object getName] ne "scan_out\[$chain\]" } {
        lappend problems "ends on [$object getName]"
      }
      break
    }
    incr length
    if { $length > 1000 } {
      lappend problems "loops"
      break
    }
    set last [$object getName]
    dict incr clocks [port_behind [[$object findITerm CLK] getNet]]
    set net [[$object findITerm QN] getNet]
  }
  incr on_chains $length

  if { [dict keys $clocks] ne [list $expected] } {
    lappend problems "clocks [dict keys $clocks], $expected expected"
  }
  if { $length > 600 } {
    lappend problems "longer than 600"
  }
  if { $last ne "" && [regexp $first_stage $last] } {
    lappend problems "ends on synchronizer first stage $last"
  }
  if { ![dict exists $listed $chain] } {
    lappend problems "not in the chain list"
  } elseif { [dict get $listed $chain] ne [list $expected $length] } {
    lappend problems "listed as [dict get $listed $chain]"
  }
  if { $link_inversions % 2 } {
    lappend problems "odd count of inverters between flops"
  }

  set clock_name [expr { [dict size $clocks] == 1 ? [lindex [dict keys $clocks] 0] : "mixed" }]
  if { [llength $problems] == 0 } {
    puts [format "chain %2d  %-8s %4d flops  pass" $chain $clock_name $length]
    incr passed
  } else {
    puts [format "chain %2d  %-8s %4d flops  FAIL  %s" $chain $clock_name $length [join $problems "; "]]
    incr failed
  }
  incr chain
}

if { $chain != [dict size $listed] } {
  puts "scan_check: $chain chains in the layout, [dict size $listed] in the chain list"
  incr failures
}
if { $on_chains != $scan_flops } {
  puts "scan_check: $on_chains of $scan_flops scan flops lie on a chain"
  incr failures
}
puts "$passed passed, $failed failed"
if { $failed > 0 || $failures > 0 || $chain == 0 } {
  exit 1
}
exit 0
