# =============================================================================
# margins.mk  Setup guard band of each flow stage
# =============================================================================

# In ps. Synthesis adds its band to the setup uncertainty of both clocks.
# It is passed to the synthesis run alone and never exported, or the layout
# stages and sign-off would read it from the constraints too.
SYNTH_GUARD_PS = 150

# The layout stages give theirs to timing repair as SETUP_SLACK_MARGIN,
# through use_stage_margin in flow/margins.tcl.
export PLACE_GUARD_PS = 100
export CTS_GUARD_PS   = 60
export GRT_GUARD_PS   = 40

# Repair aims this far above each layout stage's band. Aimed at the band
# itself, run 03 ended 0.7 ps under it at placement and 0.8 ps at global
# route.
export REPAIR_AIM_PS  = 10
