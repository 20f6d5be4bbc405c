# =============================================================================
# settings_1500.tcl : cfe_part layout settings of the 1.5 GHz grade
# =============================================================================
# The grade keeps the release's floorplan, pins, banks, grid and scan, so it
# starts from the release's settings and changes only what the shorter period
# needs, stage by stage.
source [file join [file dirname [info script]] settings.tcl]

# =============================================================================
# Floorplan
# =============================================================================
# The outline is Release 1.1's (54.81 x 71.28 um with the 1.08 um margin), not
# one sized from this grade's synthesized area, so that the abstract, pins and
# bank places are the release's.
set core_size           {52.65 69.12}
# Every signal pin takes the layer, shape and place that it has in the
# release's routed partition. ECO 1 kept them, so these are also Release
# 1.1's pins, and the abstract keeps its pin order.
set pin_source          build/cfe_part/8_final.def
