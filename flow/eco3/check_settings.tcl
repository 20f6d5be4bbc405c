# =============================================================================
# check_settings.tcl : floorplan check settings of the ECO 3 partition
# =============================================================================

source flow/cfe_part/settings.tcl

# The spare islands are added inside the fixed outline, and the design
# specification (section 15.1) expects about 78.5% and 78.8% after ECO 3, against the
# flow's 77% ceiling. The ECO 3 databases are held to the ECO 2 databases' 80%, met with
# no routing overflow and no router violation.
set utilization_ceiling 0.80

# Each spare flop joins a chain on its own leaf, so each chain grows by the
# spares of the logic that it serves (7 and 14 of 21 at 1.35 GHz, 8 and 13
# at 1.5 GHz). A spread of half the islands, 11 flops of about 1,020,
# lengthens the shift by about 1%.
set chain_spread_limit 11
