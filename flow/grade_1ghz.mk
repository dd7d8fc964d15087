# ============================================================================
# grade_1ghz.mk  Settings of the 1 GHz grade
# ============================================================================

export CORE_PERIOD_PS = 1000
SIGNOFF_CONFIG       := signoff/kiviuq_lzwd_1ghz.toml

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M8 at half the pitch of the 850 MHz grade, for the drop at 1000/850 of
# its power. The specification's power grid section derives it.
export PDN_M8_PITCH = 21.6
