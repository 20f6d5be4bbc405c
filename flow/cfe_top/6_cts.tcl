# =============================================================================
# 6_cts.tcl : cfe_top clock trees, timing repair and legalization
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_top_physical
load_top_stage $top_dir/5_place.odb $cts_corners
set block   [ord::get_db_block]
set reports $top_dir/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $cts_wire_layer
run_hook top_pre_cts

# =============================================================================
# Trees
# =============================================================================
# The partitions' clock pins are sinks with the insertion delay of their
# timing views, so the tree reaches them that much earlier than the top's
# own registers.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -include_internal_latency -digits 1 > $reports/6_cts_latency_tree.rpt

# =============================================================================
# Boundary hold margin
# =============================================================================
set boundary_pins [hold_boundary_margin]
puts "cts: [llength $boundary_pins] clock pins at the partition boundary"

# =============================================================================
# Repair
# =============================================================================
repair_timing -setup
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
run_hook top_post_cts

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -placement
report_worst_slack -max                           > $reports/6_cts_wns.rpt
report_tns                                       >> $reports/6_cts_wns.rpt
report_worst_slack -min                          >> $reports/6_cts_wns.rpt
report_checks -path_delay min_max -corner [lindex $cts_corners 0] -format end > $reports/6_cts_corners.rpt
foreach corner [lrange $cts_corners 1 end] {
    report_checks -path_delay min_max -corner $corner -format end >> $reports/6_cts_corners.rpt
}
report_clock_skew -digits 1                       > $reports/6_cts_skew.rpt
report_clock_skew -hold -digits 1                >> $reports/6_cts_skew.rpt
report_clock_latency -include_internal_latency -digits 1 > $reports/6_cts_latency.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/6_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/6_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_drv.rpt
report_cell_mix $reports/6_cts_cells.rpt

# =============================================================================
# Save
# =============================================================================
write_db $top_dir/6_cts.odb
