# ============================================================================
# path_classes.tcl  Worst setup path of each functional class
# ============================================================================

# PATHS_SPEF names sign-off's extraction of a routed database. Empty, the
# session estimates the wires from placement with PATHS_LAYER_RC, as the
# clock-tree stage does.
foreach name {PATHS_DB PATHS_LIBS PATHS_SDC PATHS_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "path_classes: $name is not set"
  }
}
if { ![info exists ::env(PATHS_SPEF)] } {
  set ::env(PATHS_SPEF) ""
}
if { $::env(PATHS_SPEF) eq "" && (![info exists ::env(PATHS_LAYER_RC)] || $::env(PATHS_LAYER_RC) eq "") } {
  error "path_classes: neither PATHS_SPEF nor PATHS_LAYER_RC is set"
}
foreach path [concat $::env(PATHS_DB) $::env(PATHS_LIBS) $::env(PATHS_SDC) $::env(PATHS_SPEF)] {
  if { ![file readable $path] } {
    error "path_classes: cannot read $path"
  }
}

# ----------------------------------------------------------------------------
# Layout, slow corner and sign-off parasitics
# ----------------------------------------------------------------------------

foreach library $::env(PATHS_LIBS) {
  read_liberty $library
}
read_db $::env(PATHS_DB)

# The parasitics go in before the constraints, as sign-off reads them. The
# port budgets take their reference register from the clock arrival at the
# time the constraints are read, and without parasitics that is another one.
if { $::env(PATHS_SPEF) ne "" } {
  read_spef $::env(PATHS_SPEF)
  set parasitics $::env(PATHS_SPEF)
} else {
  source $::env(PATHS_LAYER_RC)
  estimate_parasitics -placement
  set parasitics "placement estimate with $::env(PATHS_LAYER_RC)"
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# The constraints run in this scope, so the output folder is taken only now
set out $::env(PATHS_OUT)
file mkdir $out
set inputs [open $out/inputs.txt w]
puts $inputs "database     $::env(PATHS_DB)"
puts $inputs "parasitics   $parasitics"
puts $inputs "constraints  $::env(PATHS_SDC), func mode, propagated clocks"
close $inputs

# ----------------------------------------------------------------------------
# Pin sets
# ----------------------------------------------------------------------------

# Every set must match something. A pattern that matches nothing is a renamed
# register or port, and the class would silently lose its paths.
set register_names [dict create]
foreach cell [all_registers -cells] {
  dict set register_names [get_full_name $cell] 1
}

proc registers {pattern} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if { [dict exists $::register_names [get_full_name $cell]] } {
      lappend found $cell
    }
  }
  if { [llength $found] == 0 } {
    error "path_classes: no register or macro matches $pattern"
  }
  return $found
}

proc pins {pattern} {
  set found [get_pins -quiet $pattern]
  if { [llength $found] == 0 } {
    error "path_classes: no pin matches $pattern"
  }
  return $found
}

proc ports {direction pattern} {
  set found {}
  foreach port [get_ports -quiet $pattern] {
    if { [get_property $port direction] eq $direction } {
      lappend found $port
    }
  }
  if { [llength $found] == 0 } {
    error "path_classes: no $direction port matches $pattern"
  }
  return $found
}

set dictionary_macros {u_decoder.u_engine.g_stream_banks[*].g_bank[*].u_ram.u_macro}

set input_ports [concat \
  [ports input {s_axis_tdata[*]}] [ports input {s_axis_tkeep[*]}] [ports input s_axis_tlast] \
  [ports input {s_axis_tdest[*]}] [ports input s_axis_tuser] [ports input s_axis_tvalid]]
set output_ports [concat \
  [ports output {m_axis_tdata[*]}] [ports output {m_axis_tkeep[*]}] [ports output m_axis_tlast] \
  [ports output {m_axis_tdest[*]}] [ports output m_axis_tvalid]]
set sideband_inputs  [ports input sb_enable]
set sideband_outputs [concat [ports output sb_idle] [ports output {sb_done[*]}] [ports output {sb_error[*]}]]

# Register ends are D pins only. SI is left out because scan_en is held low
# in this mode and the chains are a test class of their own. A class defined
# by its start alone ends at any of these.
set functional_ends [concat [pins */D] [pins */ENA]]
foreach port [all_outputs] {
  if { ![string match scan_out* [get_full_name $port]] } {
    lappend functional_ends $port
  }
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Class            Defined by     Start                           End
# dictionary loop  start and end  macro read data                 read_word
#                                 read_word                       address registers
#                                 address registers               macro address and enable
# stack to packer  start and end  stack registers and macros      packer registers
# input stream     start          s_axis_* inputs                 any functional end
# output stream    end            any                             m_axis_* outputs
# sideband         start or end   sb_enable, sideband registers   sb_* outputs, sideband registers
#
# No net name survives synthesis inside the engine, so the dictionary loop is
# cut at its own registers, one part a clock cycle of the loop, and the class
# takes the worst part. A path from read_word to the address registers
# crosses the bank select and then the root test or the bank clash test
# before the scheduler's choice and the next-address select.
set classes [list \
  [list dictionary_loop access "start and end" \
     [registers $dictionary_macros] \
     [pins {u_decoder.u_engine.read_word*/D}]] \
  [list dictionary_loop select "start and end" \
     [registers {u_decoder.u_engine.read_word*}] \
     [pins {u_decoder.u_engine.address_*/D}]] \
  [list dictionary_loop address "start and end" \
     [registers {u_decoder.u_engine.address_*}] \
     [concat [pins $dictionary_macros/addr_in*] [pins $dictionary_macros/ce_in]]] \
  [list stack_to_packer - "start and end" \
     [registers {u_output_core.g_stack[*].u_stack.*}] \
     [pins {u_output_core.u_packer.*/D}]] \
  [list input_stream - "start" \
     $input_ports \
     $functional_ends] \
  [list output_stream - "end" \
     {} \
     $output_ports] \
  [list sideband from "start" \
     [concat $sideband_inputs [registers {u_sideband.*}]] \
     $functional_ends] \
  [list sideband to "end" \
     {} \
     [concat $sideband_outputs [pins {u_sideband.*/D}]]] \
]

# ----------------------------------------------------------------------------
# Worst path of each part
# ----------------------------------------------------------------------------

# Fan-in of a path pin by register group, with bit indexes folded, so that
# the formatter can name the logic that each stage belongs to.
proc fanin_groups {pin} {
  set groups [dict create]
  foreach source [get_fanin -to $pin -flat -startpoints_only] {
    set name [get_full_name $source]
    regsub {/[A-Za-z_]+$} $name {} name
    regsub {\$_[A-Za-z0-9_]*$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    dict incr groups $name
  }
  set text {}
  dict for {name count} $groups {
    lappend text "$name=$count"
  }
  return [join $text " "]
}

set table [open $out/classes.tsv w]
puts $table [join {class part defined_by endpoints slack_ps startpoint endpoint} \t]
foreach row $classes {
  lassign $row class part defined from to
  set arguments {}
  if { [llength $from] } {
    lappend arguments -from $from
  }
  if { [llength $to] } {
    lappend arguments -to $to
  }
  set ends [find_timing_paths -path_delay max {*}$arguments -sort_by_slack \
              -group_path_count 1000000 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    error "path_classes: $class $part finds no path"
  }
  set endpoints [dict create]
  foreach end $ends {
    dict set endpoints [get_full_name [get_property $end endpoint]] 1
  }

  set name $class
  if { $part ne "-" } {
    set name ${class}_$part
  }

  # Worst path in the class to each endpoint, for the comparison with sign-off
  set stream [open $out/$name.ends w]
  foreach end $ends {
    puts $stream [join [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
      [format %.1f [get_property $end slack]]] \t]
  }
  close $stream

  set worst [lindex $ends 0]
  set startpoint [get_full_name [get_property $worst startpoint]]
  set endpoint   [get_full_name [get_property $worst endpoint]]
  puts $table [join [list $class $part $defined [dict size $endpoints] \
    [format %.1f [get_property $worst slack]] $startpoint $endpoint] \t]

  # Points with arrival and, at each cell output, the fan-in groups
  set stream [open $out/$name.points w]
  set through {}
  set first 1
  foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    set direction [get_property $pin direction]
    set cell -
    if { ![$pin is_top_level_port] } {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
    }
    set groups -
    if { $direction eq "output" && ![$pin is_top_level_port] } {
      set groups [fanin_groups $pin]
      if { !$first } {
        lappend through $pin
      }
    }
    set first 0
    puts $stream [join [list [get_full_name $pin] $direction $cell \
      [format %.2f [get_property $point arrival]] $groups] \t]
  }
  close $stream

  # The same path in full, pinned by every output it passes
  set exact [list -from [get_property $worst startpoint] -to [get_property $worst endpoint]]
  foreach pin $through {
    lappend exact -through $pin
  }
  report_checks -path_delay max -format full -digits 2 {*}$exact > $out/$name.rpt
}
close $table
puts "path_classes: [llength $classes] class parts written to $out"
