# =============================================================================
# synth.tcl  gatesyn synthesis of kiviuq_lzwd
# =============================================================================

# gatesyn tools/synth.tcl OUT_DIR STREAMS [units]
# From the repository root, with SYNTH_LIB_FILES, SYNTH_LEF_FILES (technology
# first), DONT_USE_FILE and SYNTH_GUARD_PS in the environment. The word units
# keeps each unit as a module and writes only its cell counts.

if {[llength $argv] ni {2 3}} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR STREAMS \[units\]"
}
lassign $argv out streams units
set units [expr {$units eq "units"}]
file mkdir $out

foreach name {SYNTH_LIB_FILES SYNTH_LEF_FILES DONT_USE_FILE SYNTH_GUARD_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
}

set_thread_count 4

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The first file sets the units (ps, fF), so the macros come last.
foreach library $::env(SYNTH_LIB_FILES) {
    read_liberty $library
}

set dont_use {}
set handle [open $::env(DONT_USE_FILE)]
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
        lappend dont_use [lindex $line 0]
    }
}
close $handle
if {![llength $dont_use]} {
    error "synth.tcl: $::env(DONT_USE_FILE) lists no cell"
}
set_dont_use $dont_use

# Wires of the process, with the layer RC that the layout uses before routing
foreach lef $::env(SYNTH_LEF_FILES) {
    read_lef $lef
}
flow_source flow/layer_rc.tcl

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# Registers keep their names and are neither joined nor dropped for being
# constant, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set unit_modules {
    lzwd_input_slice lzwd_unpacker lzwd_async_fifo lzwd_extractor lzwd_engine
    lzwd_walker lzwd_stack lzwd_packer lzwd_output_slice lzwd_sideband
}

# Each reversal stack keeps its border, so that its drain multiplexer stays
# with its word registers at its own macro. Flattened, the packer's capture
# select took the same word of three streams into each first gate, which
# drew every stack's word registers into one cluster and sent the other
# stacks' read and write data over the macros on M6.
if {$units} {
    set_keep_hierarchy {*}$unit_modules
} else {
    set_keep_hierarchy lzwd_stack
}

# SYNTH_RTL_DIR names another source folder, such as the ECO's patched copy.
set rtl_dir rtl
if {[info exists ::env(SYNTH_RTL_DIR)] && $::env(SYNTH_RTL_DIR) ne ""} {
    set rtl_dir $::env(SYNTH_RTL_DIR)
}
read_rtl -top kiviuq_lzwd -parameter STREAMS=$streams [lsort [glob $rtl_dir/*.sv]]
link_design

# The RTL instantiates its clock gates. An enable that is constant at some
# stream counts would otherwise lose its gate.
set gates [get_cells -hierarchical *u_icg*]
if {![llength $gates]} {
    error "synth.tcl: no clock gate found"
}
set_dont_touch $gates

# The reset synchronizers' scan bypass is one instantiated cell each.
set bypasses [get_cells -hierarchical *u_bypass*]
if {[llength $bypasses] != 2} {
    error "synth.tcl: expected two reset bypass cells, found [llength $bypasses]"
}
set_dont_touch $bypasses

read_sdc -read_dir /opt/signoff constraints/kiviuq_lzwd.sdc

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

if {$units} {
    synthesize
    report_cell_usage > $out/unit_usage.txt

    set handle [open $out/unit_usage.txt]
    set text [read $handle]
    close $handle
    array set by_unit {}
    set module ""
    foreach line [split $text "\n"] {
        if {[regexp {^=== (\S+) ===} $line -> module]} {
            regsub {(__[0-9a-f]+)?(\$[0-9]+)?$} $module {} module
            continue
        }
        if {$module ne "" && [regexp {^\s+(\d+)\s+[0-9.]+ cells$} $line -> count]} {
            incr by_unit($module) $count
            set module ""
        }
    }
    set handle [open $out/unit_counts.txt w]
    puts $handle "# Cells of each unit module at STREAMS = $streams, all its copies together"
    puts $handle "# (units kept as modules, so the sum differs a little from the flat netlist)"
    foreach module [lsort [array names by_unit]] {
        puts $handle [format "%-24s %8d" $module $by_unit($module)]
    }
    close $handle
    puts "synth.tcl: unit counts in $out/unit_counts.txt"
    exit 0
}

synthesize -stages $out/stages

write_netlist -flat $out/kiviuq_lzwd.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_results                > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40  > $out/paths.txt
report_cell_usage -flat       > $out/cell_usage.txt
report_self_check             > $out/self_check.txt

# Stage slack for the stage-margin check, in the form that the layout stages
# write. The stage's figure is the layout estimate: it times the buffers
# that synthesis leaves to layout on wide nets, the wires and the clock
# tree. The plain path report above times a net of a hundred loads on one
# inverter, and is written beside it for reference.
set estimate_slack ""
set handle [open $out/estimate.txt]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^Path from .*, slack (-?[0-9.]+)$} $line -> slack]} {
        if {$estimate_slack eq "" || $slack < $estimate_slack} {
            set estimate_slack $slack
        }
    }
}
close $handle
if {$estimate_slack eq ""} {
    error "synth.tcl: no path with a slack in $out/estimate.txt"
}
set handle [open $out/stage_slack.txt w]
puts $handle "stage synthesis"
puts $handle "netlist $out/kiviuq_lzwd.v"
puts $handle "timing layout_estimate_with_synthesis_guard_band_in_the_clock_uncertainty"
puts $handle [format "worst_slack_ps %.1f" $estimate_slack]
set unbuffered ""
set results [open $out/results.txt]
foreach line [split [read $results] "\n"] {
    regexp {^worst slack (-?[0-9.]+)$} $line -> unbuffered
}
close $results
if {$unbuffered eq ""} {
    error "synth.tcl: no worst slack in $out/results.txt"
}
puts $handle [format "unbuffered_worst_slack_ps %.1f" $unbuffered]
close $handle

# Unit of a register, macro pin or port: its instance path without the
# wrappers and the generate indices.
proc unit_of {name} {
    set path [split [lindex [split $name /] 0] .]
    set last -1
    for {set level 0} {$level < [llength $path] - 1} {incr level} {
        set part [lindex $path $level]
        if {[string match u_* $part] && ![regexp {_ram$|^u_macro$|^u_icg$|gate$} $part]} {
            set last $level
        }
    }
    if {$last < 0} {
        return [expr {[llength $path] > 1 ? [lindex $path 0] : "ports"}]
    }
    regsub -all {\[[0-9]+\]} [join [lrange $path 0 $last] .] {[*]} unit
    return $unit
}

# Cells by type, and the SLVT share
set total 0
set slvt 0
array set by_type {}
foreach cell [get_cells *] {
    set type [get_property $cell ref_name]
    incr by_type($type)
    incr total
    if {[string match *_ASAP7_75t_SL $type]} {
        incr slvt
    }
}

# Registers by clock, for the split of the scan chains
array set by_clock {}
foreach clock {core_clk fab_clk} {
    set by_clock($clock) [llength [all_registers -clock $clock -cells]]
}

# Registers by unit
array set registers {}
foreach cell [all_registers -cells] {
    incr registers([unit_of [get_full_name $cell]])
}

set handle [open $out/cell_counts.txt w]
puts $handle "# Cells of kiviuq_lzwd at STREAMS = $streams, macros and clock gates included"
puts $handle [format "%-40s %8d" cells $total]
puts $handle [format "%-40s %8d" slvt_cells $slvt]
puts $handle [format "%-40s %8.1f" slvt_percent [expr {100.0 * $slvt / $total}]]
puts $handle ""
puts $handle "# registers by clock"
foreach clock {core_clk fab_clk} {
    puts $handle [format "%-40s %8d" $clock $by_clock($clock)]
}
puts $handle ""
puts $handle "# registers by unit"
foreach unit [lsort [array names registers]] {
    puts $handle [format "%-40s %8d" $unit $registers($unit)]
}
puts $handle ""
puts $handle "# cells by type"
foreach type [lsort [array names by_type]] {
    puts $handle [format "%-40s %8d" $type $by_type($type)]
}
close $handle

# Worst setup path of each unit, by its endpoint
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        lappend endpoints {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
}
array set worst {}
foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    if {$slack >= 1e29} {
        continue
    }
    set unit [unit_of [get_full_name $pin]]
    if {![info exists worst($unit)] || $slack < [lindex $worst($unit) 0]} {
        set worst($unit) [list $slack $pin]
    }
}
set handle [open $out/unit_slack.txt w]
puts $handle "# Worst setup slack (ps) by unit: ideal clocks, wires by fan-out, no buffers on wide nets, guard band included"
foreach unit [lsort [array names worst]] {
    lassign $worst($unit) slack pin
    puts $handle [format "%-40s %10.1f  %s" $unit $slack [get_full_name $pin]]
}
close $handle
foreach unit [lsort [array names worst]] {
    report_checks -path_count 1 -to [lindex $worst($unit) 1] >> $out/unit_paths.txt
}

set share [expr {100.0 * $slvt / $total}]
puts "synth.tcl: $total cells, [format %.1f $share]% SLVT, netlist $out/kiviuq_lzwd.v"
if {$share > 25.0} {
    flow_warning "SLVT cells are [format %.1f $share]% of all cells, over the 25% that the leakage budget allows"
}
