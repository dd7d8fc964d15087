# ============================================================================
# final_rc.tcl  M8 and M9 resistance for the drop analysis
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the flow's own
# drop analysis on the mesh. The values are those of the kit's extraction
# rules at the least width, in kohm/um.
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03
