# =============================================================================
# settings.tcl : ECO 2 stage settings
# =============================================================================

# Placement of the new cells
set eco_density       0.80
set eco_leaf_room     4

# Repair
# Setup repair aims for 20 ps above zero, as ECO 1's did.
set eco_setup_margin  20
