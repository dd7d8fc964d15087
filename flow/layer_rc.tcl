# =============================================================================
# layer_rc.tcl  Wire and via RC used before routing
# =============================================================================

# Resistance in kohm/um (via: kohm per cut), capacitance in fF/um.
# Capacitance of each layer is fitted to this block's extraction with make
# rc-fit on the seven-stream route of run 03, by least squares over every
# net against its global-route length on each layer. Resistance is half the
# platform's value for each layer and via. A resistance fitted the same way
# matched each net's total but shared it out against the layers' thickness
# (M2 below M4, M7 above M6), and the worst setup paths, which run long
# nets on a few layers, then missed extraction by up to 11% either way
# (run 06: 136 of the 1,000 worst outside 5%). With half the platform's
# values the same route read 51 outside (-6.9 to +5.7%), and a trial layout
# built with them 2 (worst 7.0%, mean +0.18%). The values are effective
# ones for the estimate.

# -----------------------------------------------------------------------------
# Signal layers
# -----------------------------------------------------------------------------

set_layer_rc -layer M2 -resistance 2.31155e-02 -capacitance 1.82468e-01
set_layer_rc -layer M3 -resistance 1.81625e-02 -capacitance 1.43956e-01
set_layer_rc -layer M4 -resistance 1.01542e-02 -capacitance 1.73478e-01
set_layer_rc -layer M5 -resistance 9.65025e-03 -capacitance 1.43417e-01
set_layer_rc -layer M6 -resistance 5.93095e-03 -capacitance 1.48650e-01
set_layer_rc -layer M7 -resistance 6.26555e-03 -capacitance 1.47862e-01

# -----------------------------------------------------------------------------
# Vias
# -----------------------------------------------------------------------------

set_layer_rc -via V1 -resistance 8.600e-03
set_layer_rc -via V2 -resistance 8.600e-03
set_layer_rc -via V3 -resistance 8.600e-03
set_layer_rc -via V4 -resistance 5.900e-03
set_layer_rc -via V5 -resistance 5.900e-03
set_layer_rc -via V6 -resistance 4.100e-03

# -----------------------------------------------------------------------------
# Placement estimates
# -----------------------------------------------------------------------------

# Signals use the mix of the layers, weighted by the global-route length on
# each in run 03.
set_wire_rc -signal -resistance 1.15943e-02 -capacitance 1.55142e-01

# Clock wires are taken as M5. The platform's clock figure of 51 ohm/um lies
# well above it and overstates the tree's insertion delay.
set_wire_rc -clock -layer M5
