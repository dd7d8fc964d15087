# ============================================================================
# route_margin.tcl  Constraints and guard band for repair at global route
# ============================================================================

source [file join [file dirname [info script]] margins.tcl]

# The stage's SDC holds the port budgets as the tree stood before repair.
# They are read again against the tree as it stands now, in place of the
# stage's own (flow/port_budgets.tcl).
set ::clock_tree_built 1
source [file join [file dirname [info script]] port_budgets.tcl]
read_block_constraints

use_stage_margin grt

# Hold repair at this stage aims at GRT_HOLD_MARGIN_PS, the error of the
# global-route estimate against extraction, and not at the clock-tree
# stage's HOLD_SLACK_MARGIN, which also covers the placement estimate's.
# With both at 17 ps, trial 10i's global-route repair found 477 endpoints
# between 16.1 and 17 ps, left there by the clock-tree stage and moved by
# under a picosecond by this stage's sizing, and put 1,181 buffers on them.
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN_PS)
puts "route_margin.tcl: hold repair aims at $::env(HOLD_SLACK_MARGIN) ps"

# Layer ranges of long late nets, ahead of global routing
source [file join [file dirname [info script]] late_nets.tcl]
