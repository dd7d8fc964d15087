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

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The late-net rule of config.mk took 861 long nets at 1.000 ns, against
# 410 in release 1.2, and the first global route of trial 11b nearly
# doubled its overflow and left one M6 edge a track over. Nets on paths
# within 200 ps of failing were 522 in trial 11c, and five of the eight
# nets on its worst edge (M6, over stack 3) were long late nets at double
# spacing. Spacing goes to the 410 of least slack, release 1.2's count.
export LATE_NET_SLACK_PS      = 200
export LATE_NET_SPACING_COUNT = 410

# ----------------------------------------------------------------------------
# Release 1.4 ECO
# ----------------------------------------------------------------------------

ECO_SIGNOFF_CONFIG := signoff/kiviuq_lzwd_1ghz_eco.toml
ECO_BASE_RUN       := run 11
ECO_BASE_DEF_MD5   := 47251dd76994d69402479fac047a227a
