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

# Layer ranges of long late nets, ahead of global routing
source [file join [file dirname [info script]] late_nets.tcl]
