# =============================================================================
# margins.mk  Setup guard band of each flow stage
# =============================================================================

# The guard bands of the stage margin table, the one place that holds their
# values. They were set for Kiviuq-LZWD before its first layout, with the
# repair aim added after its run 03, and its run 07 (commit 9345692) met
# every band. A later block includes this file unchanged in its synthesis
# and layout rules, as this block's tool include does.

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
