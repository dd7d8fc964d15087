# ============================================================================
# grade_850mhz.mk  Settings of the 850 MHz grade
# ============================================================================

# Release 1.2's grade. Its layout settings are those of config.mk alone.
export CORE_PERIOD_PS = 1176
SIGNOFF_CONFIG       := signoff/kiviuq_lzwd.toml

# ----------------------------------------------------------------------------
# Release 1.4 ECO
# ----------------------------------------------------------------------------

ECO_SIGNOFF_CONFIG := signoff/kiviuq_lzwd_eco.toml
ECO_BASE_RUN       := run 10
ECO_BASE_DEF_MD5   := 2d8cbf5783a527bfd9eb491539cd7972

# The sideband output buffers move to their pins in the ECO, as the 1 GHz
# grade's placement puts them. Three of the five paths outside the layer
# RC limit in release 1.2 run from sideband registers to these ports.
export ECO_PORT_BUFFERS = sb_*
