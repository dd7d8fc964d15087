# ============================================================================
# grade_1ghz.mk  Settings of the 1 GHz grade
# ============================================================================

export CORE_PERIOD_PS = 1000
SIGNOFF_CONFIG       := signoff/kiviuq_lzwd_1ghz.toml

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The sideband outputs keep their 470 ps outside the block at this clock,
# which leaves 495 ps inside after uncertainty. Their port buffers go to
# the pins, so that the controller sees a buffer and not a long wire.
export PORT_BUFFERS_AT_PINS = sb_*

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M8 at half the pitch of the 850 MHz grade, for the drop at 1000/850 of
# its power. The specification's power grid section derives it.
export PDN_M8_PITCH = 21.6
