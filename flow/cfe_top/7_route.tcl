# =============================================================================
# 7_route.tcl : cfe_top global and detailed routing on M2 to M7
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_top_physical
load_top_built $top_dir/6_cts.odb $cts_corners
set reports $top_dir/reports

# The partitions obstruct M1 to M5, so the top crosses them on M6 and M7.
# M8 and M9 carry only the supply mesh.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
run_hook top_pre_route

# =============================================================================
# Global route
# =============================================================================
global_route -congestion_report_file $reports/7_route_congestion.rpt

estimate_parasitics -global_routing

# The tree was balanced on estimated clock wires, and routed ones make the
# top's registers later, so the partitions are brought to the top's mean
# arrival again on global routes, before the repair.
balance_partition_clocks [lindex $cts_corners 0] -global_routing

report_worst_slack -max                           > $reports/7_route_grt.rpt
report_tns                                       >> $reports/7_route_grt.rpt
report_worst_slack -min                          >> $reports/7_route_grt.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/7_route_grt_setup.rpt

# =============================================================================
# Repair on global routes
# =============================================================================
repair_timing -setup
repair_hold $cts_hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/7_route_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max                          >> $reports/7_route_grt.rpt
report_tns                                       >> $reports/7_route_grt.rpt
report_worst_slack -min                          >> $reports/7_route_grt.rpt

# =============================================================================
# Detailed route
# =============================================================================
# ASAP7 has no antenna rules, so no repair runs between the two routers.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/7_route_drc.rpt
run_hook top_post_route

# =============================================================================
# Save
# =============================================================================
write_db $top_dir/7_route.odb
