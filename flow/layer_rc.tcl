# =============================================================================
# layer_rc.tcl  Wire and via RC used before routing
# =============================================================================

# Resistance in kohm/um (via: kohm per cut), capacitance in fF/um.
# Fitted to this block's extraction with make rc-fit on the seven-stream
# route of run 03: capacitance and resistance of each layer by least squares
# over every net, against its global-route length on each layer and its
# cuts on each via layer. Every resistance is then scaled to 0.8 of the fit.
# On that route the mean error of the 1,000 worst setup paths against
# extraction was +3.46% with the fitted resistance, +0.34% at 0.8, -0.28% at
# 0.75 and -2.50% at 0.5, and 0.8 left the fewest paths outside 5% (16).
# The per-net fit weights short nets most, while the worst paths hang on
# long rebuffered nets. The values are effective ones for the estimate.

# -----------------------------------------------------------------------------
# Signal layers
# -----------------------------------------------------------------------------

set_layer_rc -layer M2 -resistance 1.57814e-02 -capacitance 1.82468e-01
set_layer_rc -layer M3 -resistance 1.89597e-02 -capacitance 1.43956e-01
set_layer_rc -layer M4 -resistance 1.49197e-02 -capacitance 1.73478e-01
set_layer_rc -layer M5 -resistance 1.75588e-02 -capacitance 1.43417e-01
set_layer_rc -layer M6 -resistance 1.05691e-02 -capacitance 1.48650e-01
set_layer_rc -layer M7 -resistance 1.64733e-02 -capacitance 1.47862e-01

# -----------------------------------------------------------------------------
# Vias
# -----------------------------------------------------------------------------

# V4 to V6 have too few cuts to be fitted and keep the earlier table's value
# (scaled as above).
set_layer_rc -via V1 -resistance 5.295e-03
set_layer_rc -via V2 -resistance 1.237e-02
set_layer_rc -via V3 -resistance 1.198e-02
set_layer_rc -via V4 -resistance 1.302e-03
set_layer_rc -via V5 -resistance 4.720e-03
set_layer_rc -via V6 -resistance 3.280e-03

# -----------------------------------------------------------------------------
# Placement estimates
# -----------------------------------------------------------------------------

# Signals use the mix of the fitted layers, weighted by the global-route
# length on each.
set_wire_rc -signal -resistance 1.50838e-02 -capacitance 1.55142e-01

# Clock wires are taken as M5. The platform's clock figure of 51 ohm/um lies
# well above it and overstates the tree's insertion delay.
set_wire_rc -clock -layer M5
