# ============================================================================
# place_repair.tcl  Setup repair of the placed netlist
# ============================================================================

# Repair aims at the placement guard band, so that the stage's worst slack
# leaves that much for the clock tree and routing.
source [file join [file dirname [info script]] margins.tcl]
use_stage_margin place

# Output buffers at their pins
# Placement leaves a port's output buffer anywhere along the wire from its
# register, since either spot gives the same length. A grade that lists
# ports in PORT_BUFFERS_AT_PINS gets those buffers moved to their pins, so
# that the outside load sees a short wire and the long one is driven and
# repaired inside the block.
if {[info exists ::env(PORT_BUFFERS_AT_PINS)] && $::env(PORT_BUFFERS_AT_PINS) ne ""} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set listed 0
        foreach pattern $::env(PORT_BUFFERS_AT_PINS) {
            if {[string match $pattern $name]} {
                set listed 1
            }
        }
        if {!$listed || [$bterm getIoType] ne "OUTPUT"} {
            continue
        }

        set drivers {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {[llength $drivers] != 1} {
            error "place_repair.tcl: $name has [llength $drivers] drivers, not one buffer"
        }
        set buffer [lindex $drivers 0]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            error "place_repair.tcl: $name is driven by [[$buffer getMaster] getName], not a buffer"
        }

        set pin [$bterm getBBox]
        set width [[$buffer getMaster] getWidth]
        set height [[$buffer getMaster] getHeight]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
        set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
        $buffer setLocation $x $y
        incr moved
    }
    if {!$moved} {
        error "place_repair.tcl: PORT_BUFFERS_AT_PINS matches no output port"
    }
    puts "place_repair.tcl: $moved output buffers moved to their pins"

    # The long nets now hang on the registers' side, and design repair has
    # already run in this step, so it runs again for them.
    estimate_parasitics -placement
    repair_design_helper
}

estimate_parasitics -placement
repair_timing_helper -setup

# Clock cells
source [file join [file dirname [info script]] clock_cells.tcl]
check_clock_cells "placement repair"
