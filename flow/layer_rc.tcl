# =============================================================================
# layer_rc.tcl  Wire and via RC used before routing
# =============================================================================

# Resistance in kohm/um (via: kohm per cut), capacitance in fF/um.
# Fitted to this block's extraction with make rc-fit: capacitance and
# resistance of each layer by least squares over every net of a routed
# six-stream layout, against its global-route length on each layer and its
# cuts on each via layer. Every resistance was then halved, because the
# per-net fit left the global-route delay of the 1,000 worst setup paths
# 2.3% above extraction and the launch clock latency 8% above it. The values
# are effective ones for the estimate and lie below the kit's wire resistance.

# -----------------------------------------------------------------------------
# Signal layers
# -----------------------------------------------------------------------------

set_layer_rc -layer M2 -resistance 9.15310e-03 -capacitance 1.59524e-01
set_layer_rc -layer M3 -resistance 1.12184e-02 -capacitance 1.49171e-01
set_layer_rc -layer M4 -resistance 9.55090e-03 -capacitance 1.63788e-01
set_layer_rc -layer M5 -resistance 1.02135e-02 -capacitance 1.44507e-01
set_layer_rc -layer M6 -resistance 6.58595e-03 -capacitance 1.50117e-01
set_layer_rc -layer M7 -resistance 9.25740e-03 -capacitance 1.38482e-01

# -----------------------------------------------------------------------------
# Vias
# -----------------------------------------------------------------------------

# V1 carries every pin from M1 up to the routing layers. V5 and V6 have too
# few cuts to be fitted and keep half the platform's value.
set_layer_rc -via V1 -resistance 7.290e-03
set_layer_rc -via V2 -resistance 1.245e-02
set_layer_rc -via V3 -resistance 9.530e-03
set_layer_rc -via V4 -resistance 1.627e-03
set_layer_rc -via V5 -resistance 5.900e-03
set_layer_rc -via V6 -resistance 4.100e-03

# -----------------------------------------------------------------------------
# Placement estimates
# -----------------------------------------------------------------------------

# Signals use the mix of the fitted layers, weighted by the global-route
# length on each.
set_wire_rc -signal -resistance 9.01043e-03 -capacitance 1.51264e-01

# Clock wires are taken as M5. The platform's clock figure of 51 ohm/um lies
# well above it and overstates the tree's insertion delay.
set_wire_rc -clock -layer M5
