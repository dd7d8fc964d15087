# ============================================================================
# grade_1ghz.mk  Settings of the 1 GHz grade
# ============================================================================

export CORE_PERIOD_PS = 1000
SIGNOFF_CONFIG       := signoff/kiviuq_lzwd_1ghz.toml
