# ============================================================================
# kiviuq_lzwd.toml  Sign-off configuration of the 850 MHz grade
# ============================================================================

include = "signoff/kiviuq_lzwd.limits.toml"
design  = "design.json"
patience = 3

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/850mhz/synth/kiviuq_lzwd.v"
def   = "build/850mhz/flow/final/kiviuq_lzwd.def"
gds   = "build/850mhz/flow/final/kiviuq_lzwd.gds"

# ----------------------------------------------------------------------------
# Committed views, rebuilt by make views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/kiviuq_lzwd.lef"
built     = "build/850mhz/views/kiviuq_lzwd.lef"

[[rebuilt]]
committed = "views/kiviuq_lzwd_*.lib"
built     = "build/850mhz/views/kiviuq_lzwd_*.lib"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kiviuq_lzwd.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc  = ["constraints/kiviuq_lzwd.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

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
