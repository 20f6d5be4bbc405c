# =============================================================================
# settings_1500.tcl : cfe_top layout settings of the 1.5 GHz grade
# =============================================================================
# Read by settings.tcl after the release's settings when the grade's rules
# set TOP_GRADE_SETTINGS. The grade keeps the release's floorplan, spine,
# stations, layers and bump plan, and changes only what the shorter period
# needs, stage by stage.
