# =============================================================================
# settings_1500.tcl : cfe_top layout settings of the 1.5 GHz grade
# =============================================================================

# The grade's top uses the release's settings unchanged. settings.tcl reads
# this file after them when TOP_GRADE_SETTINGS names it.
