# ============================================================================
# taps.tcl  Row cutting and well taps
# ============================================================================

# Rows are cut at the macro halo, and a piece shorter than ROW_MIN_LENGTH is
# dropped, because such a piece gets no tap. Those channels stay route-only.
tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width  $::env(ROW_MIN_LENGTH)
