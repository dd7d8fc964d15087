# ============================================================================
# kiviuq_lzwd_eco.toml  Sign-off of the 850 MHz grade's release 1.4 ECO
# ============================================================================

include = "signoff/kiviuq_lzwd.limits.toml"
design  = "eco/design.json"
patience = 3

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/850mhz/eco/synth/kiviuq_lzwd.v"
def   = "build/850mhz/eco/flow/final/kiviuq_lzwd.def"
gds   = "build/850mhz/eco/flow/final/kiviuq_lzwd.gds"

# ----------------------------------------------------------------------------
# ECO on the release 1.3 layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/850mhz/flow/final/kiviuq_lzwd.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_decoder.g_extractor[*].u_extractor.reverse_bits*", "u_decoder.g_extractor[*].u_extractor.pending_reverse_bits*",
          "output362", "output363", "output364", "output365", "output366", "output367", "output368", "output369", "output370", "output371", "output372", "output373", "output374", "output375", "output376"]
reason = "the new reverse_bits flops hang on existing clock leaves as new sinks; the sideband output buffers output362 to output376 move to their pins (Kiviuq-LZWD Specification, section 16.5)"

# Planned figures of the patch (Kiviuq-LZWD Specification, section 16.4)
[[goal]]
figure = "cells_added"
max    = 160

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 15

[[goal]]
figure = "nets_rerouted"
max    = 500

# ----------------------------------------------------------------------------
# Committed views, rebuilt by make views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/eco/kiviuq_lzwd.lef"
built     = "build/850mhz/eco/views/kiviuq_lzwd.lef"

[[rebuilt]]
committed = "views/eco/kiviuq_lzwd_*.lib"
built     = "build/850mhz/eco/views/kiviuq_lzwd_*.lib"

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
