# =============================================================================
# 6_cts.tcl : cfe_top clock trees, timing repair and legalization
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

read_top_physical
load_top_stage $top_dir/5_place.odb $cts_corners
set block   [ord::get_db_block]
set reports $top_dir/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $cts_wire_layer
run_hook top_pre_cts

# =============================================================================
# Trunk and trees
# =============================================================================
if {$clock_structure eq "trunk"} {
    set trunk [build_clock_trunk core_clk]
    clock_tree_synthesis -clk_nets [concat [dict get $trunk tap_nets] apb_pclk] \
        -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew
} else {
    # The partitions' clock pins are sinks with the insertion delay of their
    # timing views, so the tree reaches them that much earlier than the
    # top's own registers.
    clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew
}

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The partitions' registers sit a view's insertion delay behind their clock
# pins, so the arms of the register taps are delayed to meet them first, and
# every tap is then trimmed.
if {$clock_structure eq "trunk"} {
    balance_trunk_branches [concat [dict get $trunk arms] [dict get $trunk heads]] ss -placement 12
    balance_trunk_branches [concat [dict get $trunk taps] [dict get $trunk heads]] ss -placement 3
}

report_clock_latency -include_internal_latency -digits 1 > $reports/6_cts_latency_tree.rpt

# =============================================================================
# Scan chains in clock tree order
# =============================================================================
# Chains stitched by location step from one leaf of the tree to another
# often, and each such step can need hold cells in shift. Stitched again in
# the tree's own order, neighbours in a chain share their clock path.
set mode_net [[$block findBTerm scan_mode] getNet]
foreach {clock chains} $scan_chains {
    set heads [lmap chain $chains { chain_head_net "scan_in\[$chain\]" }]
    set tails [lmap chain $chains { scan_tail_pin [format $scan_out_cell $chain] $mode_net NULL $scan_out_master }]
    set lengths [stitch_in_order [clock_tree_order $clock $scan_band] $heads $tails]
    puts "scan: $clock chains $chains in clock tree order, lengths $lengths"
}
estimate_parasitics -placement

# =============================================================================
# Repair
# =============================================================================
repair_timing -setup
repair_hold $cts_hold_margin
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
