# ============================================================================
# kiviuq_lzwd.toml  Sign-off configuration of the block
# ============================================================================

include = "signoff/kiviuq_lzwd.limits.toml"
design  = "design.json"
patience = 3

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/synth/kiviuq_lzwd.v"
def   = "build/flow/final/kiviuq_lzwd.def"
gds   = "build/flow/final/kiviuq_lzwd.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kiviuq_lzwd.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kiviuq_lzwd.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL leaves scan_in unused and ties scan_out low"
