# =============================================================================
# settings_1500.tcl : cfe_part layout settings of the 1.5 GHz grade
# =============================================================================

# Release settings
source [file join [file dirname [info script]] settings.tcl]

# =============================================================================
# Floorplan
# =============================================================================
# The core is fixed at Release 1.1's outline (54.81 x 71.28 um with the
# 1.08 um margin) instead of following the synthesized area, so the abstract
# and the bank places stay the release's.
set core_size           {52.65 69.12}

# Every signal pin is copied from the release's routed partition. ECO 1 kept
# those pins, so they are also Release 1.1's, and the abstract keeps its pin
# order.
set pin_source          build/cfe_part/8_final.def
