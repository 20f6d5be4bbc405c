# =============================================================================
# settings.tcl : ECO 2 stage settings
# =============================================================================

# Placement of the new cells
set eco_density       0.80
# Release cells within this distance of the new cells' seeds may move.
set eco_box_margin    3.0

# Clock
# A new leaf buffer drives up to 12 new registers, about half of a release
# leaf's load, to keep its delay near its neighbours'.
set eco_leaf_size     12

# Repair
# Setup repair aims for 20 ps above zero, as ECO 1's did.
set eco_setup_margin  20
