# ============================================================================
# kiviuq_lzwd_1ghz_eco.toml  Sign-off of the 1 GHz grade's release 1.4 ECO
# ============================================================================

include = "signoff/kiviuq_lzwd_1ghz.limits.toml"
design  = "eco/design_1ghz.json"
patience = 3

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/1ghz/eco/synth/kiviuq_lzwd.v"
def   = "build/1ghz/eco/flow/final/kiviuq_lzwd.def"
gds   = "build/1ghz/eco/flow/final/kiviuq_lzwd.gds"

# ----------------------------------------------------------------------------
# ECO on the release 1.3 layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/1ghz/flow/final/kiviuq_lzwd.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_decoder.g_extractor[*].u_extractor.reverse_bits*", "u_decoder.g_extractor[*].u_extractor.pending_reverse_bits*"]
reason = "the new reverse_bits flops hang on existing clock leaves as new sinks (Kiviuq-LZWD Specification, section 16.2)"

# Planned figures of the patch (Kiviuq-LZWD Specification, section 16.4)
[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 400

# ----------------------------------------------------------------------------
# Committed views, rebuilt by make views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/1ghz/eco/kiviuq_lzwd.lef"
built     = "build/1ghz/eco/views/kiviuq_lzwd.lef"

[[rebuilt]]
committed = "views/1ghz/eco/kiviuq_lzwd_*.lib"
built     = "build/1ghz/eco/views/kiviuq_lzwd_*.lib"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kiviuq_lzwd.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/kiviuq_lzwd.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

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

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["g_stream[*].u_buffer.read_gray", "g_stream[*].u_buffer.write_gray", "u_output_fifo.read_gray", "u_output_fifo.write_gray", "u_sideband.delivered_gray", "u_sideband.enable_core", "u_sideband.fab_busy_reg"]
reason = "Gray-coded FIFO pointers and delivered-job counts, and single-bit level flags, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "fab_rst_n"]
to     = ["u_core_reset.stage1_n", "u_core_reset.stage2_n", "u_fab_reset.stage1_n", "u_fab_reset.stage2_n"]
reason = "either reset port clears both domains' reset synchronizers at once; the release is synchronized to each domain's clock"

[[crossing]]
scheme = "qualified"
from   = ["g_stream[*].u_buffer.g_slot[*].word", "u_output_fifo.g_slot[*].word"]
to     = ["g_stream[*].u_buffer.read_data", "u_output_fifo.read_data"]
reason = "a FIFO word is read only after the write pointer that covers it has passed the synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_sideband.error_ring"]
to     = ["u_sideband.sb_error"]
reason = "an error-ring entry is read only after the delivered-job count that covers it has passed the synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_core_reset.stage2_n"]
to     = ["m_axis_tvalid", "s_axis_room", "s_axis_tready"]
reason = "the core domain's reset forces the fabric handshake outputs low after their registers; it asserts asynchronously and is released while those registers are still low after reset"
