# =============================================================================
# 7_route.tcl : cfe_part global and detailed routing on M2 to M5
# =============================================================================

source flow/common/flow.tcl
source $::env(PART_SETTINGS)
set out $::env(PART_DIR)
set reports $out/reports

set ::clock_tree_built 1
load_stage $out/6_cts.odb $::env(PART_SDC_FUNC) $cts_corners
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer 0.25
run_hook pre_route

# =============================================================================
# Global route and repair
# =============================================================================
global_route -congestion_report_file $reports/7_route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
global_route -congestion_report_file $reports/7_route_congestion.rpt

# =============================================================================
# Detailed route
# =============================================================================
detailed_route -bottom_routing_layer $route_min_layer -top_routing_layer $route_max_layer \
    -output_drc $reports/7_route_drc.rpt
run_hook post_route

# Extraction drops the router's patches, so the database is written first
# and the next stage times from the SPEF.
save_stage $out/7_route
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/7_route.spef
