# =============================================================================
# layer_rc.tcl  Wire and via RC used before routing
# =============================================================================

# Resistance in kohm/um (via: kohm per cut), capacitance in fF/um.
# First values: those that the ORFS asap7 platform ships, fitted by its
# authors to extractions of other designs. They stand until this block's own
# extraction refits them against the global-route estimates of its worst
# setup paths and its total net capacitance.

# -----------------------------------------------------------------------------
# Signal layers
# -----------------------------------------------------------------------------

set_layer_rc -layer M2 -resistance 4.62311e-02 -capacitance 1.84542e-01
set_layer_rc -layer M3 -resistance 3.63251e-02 -capacitance 1.53955e-01
set_layer_rc -layer M4 -resistance 2.03083e-02 -capacitance 1.89434e-01
set_layer_rc -layer M5 -resistance 1.93005e-02 -capacitance 1.71593e-01
set_layer_rc -layer M6 -resistance 1.18619e-02 -capacitance 1.76146e-01
set_layer_rc -layer M7 -resistance 1.25311e-02 -capacitance 1.47030e-01

# -----------------------------------------------------------------------------
# Vias
# -----------------------------------------------------------------------------

# V1 carries every pin from M1 up to the routing layers.
set_layer_rc -via V1 -resistance 1.72e-02
set_layer_rc -via V2 -resistance 1.72e-02
set_layer_rc -via V3 -resistance 1.72e-02
set_layer_rc -via V4 -resistance 1.18e-02
set_layer_rc -via V5 -resistance 1.18e-02
set_layer_rc -via V6 -resistance 8.20e-03

# -----------------------------------------------------------------------------
# Placement estimates
# -----------------------------------------------------------------------------

# Signals use the platform's fitted mix of layers.
set_wire_rc -signal -resistance 3.23151e-02 -capacitance 1.73323e-01

# The clock tree routes on M4 and M5. The platform's clock figure of
# 51 ohm/um lies well above both (20 and 19 ohm/um) and overstates the
# tree's insertion delay.
set_wire_rc -clock -layers {M4 M5}
