# =============================================================================
# margins.tcl  Stage guard band for timing repair
# =============================================================================

# Called by a stage's hook ahead of its repair_timing, with place, cts or grt.
# ORFS sources hooks inside a procedure, so the margin goes through ::env.
proc use_stage_margin {stage} {
    set name "[string toupper $stage]_GUARD_PS"
    if {![info exists ::env($name)]} {
        error "margins.tcl: $name is not set; include flow/margins.mk"
    }
    set ::env(SETUP_SLACK_MARGIN) $::env($name)
    puts "margins.tcl: $stage setup guard band $::env($name) ps"
    return $::env($name)
}

# The stage meets its guard band when the worst setup slack is at least the
# guard band. Returns the slack left over it.
proc stage_margin_left {stage} {
    set guard [use_stage_margin $stage]
    set left [expr {[sta::worst_slack -max] - $guard}]
    puts [format "margins.tcl: %s worst setup slack less guard band %.1f ps" $stage $left]
    return $left
}
