# =============================================================================
# port_budgets.tcl  The block's constraints, read again after the tree
# =============================================================================

# A stage's hook runs with the constraints that the stage read from the
# previous stage's SDC already loaded, and read_sdc adds to them. The port
# budgets set their minimum delay with -add_delay (scan_en carries one on
# each clock), so a second reading kept the earlier minimum delay beside
# the new one. Before the tree that earlier delay counts from the clock
# port, not from the registers' mean arrival, and as the earlier of the two
# it set every input's hold check: on the clock-tree database of run 09,
# s_axis_tvalid read +21.1 ps of hold slack at the fast corner in the flow
# against +144.7 ps with the constraints read alone, and repair padded each
# input for the difference. Each port's delays on every clock are therefore
# removed before the constraints are read again, so that every later stage
# times the ports as sign-off does.
proc read_block_constraints {} {
    set inputs  [all_inputs -no_clocks]
    set outputs [all_outputs]
    foreach clock [all_clocks] {
        unset_input_delay -clock $clock $inputs
        unset_output_delay -clock $clock $outputs
    }
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}
