# =============================================================================
# estimate_parasitics.tcl : placement-based SPEF of one level
# =============================================================================

foreach lib $::env(LIBS_SS) { read_liberty $lib }
if {[info exists ::env(CHECK_EXTRA_LIBS)]} {
    foreach lib $::env(CHECK_EXTRA_LIBS) { read_liberty $lib }
}
read_db $::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
