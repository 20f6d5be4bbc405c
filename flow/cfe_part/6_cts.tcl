# =============================================================================
# 6_cts.tcl : cfe_part clock tree and timing repair
# =============================================================================

source flow/common/flow.tcl
source $::env(PART_SETTINGS)
set out $::env(PART_DIR)
set reports $out/reports
set sdc $::env(PART_SDC_FUNC)

load_stage $out/5_place.odb $sdc $cts_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $cts_clock_layer
run_hook pre_cts

# =============================================================================
# Tree
# =============================================================================
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew

# Port budgets count from the mean clock arrival once the tree exists, so
# the constraints are read again with the tree flag set.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# =============================================================================
# Repair
# =============================================================================
repair_timing -setup
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
run_hook post_cts

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -placement
report_worst_slack -max                           > $reports/6_cts_wns.rpt
report_tns                                       >> $reports/6_cts_wns.rpt
report_worst_slack -min                          >> $reports/6_cts_wns.rpt
file delete $reports/6_cts_corners.rpt
foreach corner $cts_corners {
    report_checks -path_delay min_max -corner $corner -format end >> $reports/6_cts_corners.rpt
}
report_clock_skew                                 > $reports/6_cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/6_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/6_cts_hold.rpt
report_cell_mix $reports/6_cts_cells.rpt

save_stage $out/6_cts
