# ============================================================================
# grade_850mhz.mk  Settings of the 850 MHz grade
# ============================================================================

# Release 1.2's grade. Its layout settings are those of config.mk alone.
export CORE_PERIOD_PS = 1176
SIGNOFF_CONFIG       := signoff/kiviuq_lzwd.toml
