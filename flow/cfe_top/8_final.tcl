# =============================================================================
# 8_final.tcl : cfe_top fill, supply connection and final database
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_top_physical
load_top_built $top_dir/7_hold.odb
set reports $top_dir/reports

# =============================================================================
# Fill
# =============================================================================
filler_placement $fill_cells
global_connect
check_placement -verbose
run_hook top_post_fill

# =============================================================================
# Save
# =============================================================================
# The database and DEF are written before any extraction, which drops the
# router's patches.
write_db      $top_dir/8_final.odb
write_def     $top_dir/8_final.def
write_verilog -remove_cells $fill_cells $top_dir/8_final.v
report_cell_mix $reports/8_final_cells.rpt
