# ============================================================================
# grt_finish.tcl  Clock cells after global-route repair
# ============================================================================

source [file join [file dirname [info script]] clock_cells.tcl]
check_clock_cells "global-route repair"
