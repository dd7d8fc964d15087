# =============================================================================
# margins.tcl  Stage guard band for timing repair
# =============================================================================

# Called by a stage's hook ahead of its repair_timing, with place, cts or grt.
# ORFS sources hooks inside a procedure, so the margin goes through ::env.
# Repair aims REPAIR_AIM_PS above the band: repair_timing stops within a
# picosecond or so of its target, and legalization takes a little more.
proc use_stage_margin {stage} {
    set name "[string toupper $stage]_GUARD_PS"
    foreach needed [list $name REPAIR_AIM_PS] {
        if {![info exists ::env($needed)]} {
            error "margins.tcl: $needed is not set; include flow/margins.mk"
        }
    }
    set ::env(SETUP_SLACK_MARGIN) [expr {$::env($name) + $::env(REPAIR_AIM_PS)}]
    puts "margins.tcl: $stage setup guard band $::env($name) ps, repair aims at $::env(SETUP_SLACK_MARGIN) ps"
    return $::env($name)
}
