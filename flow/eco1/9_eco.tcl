# =============================================================================
# 9_eco.tcl : ECO 1 on the routed cfe_part of Release 1.0
# =============================================================================

source flow/common/flow.tcl
source $::env(PART_SETTINGS)
source flow/eco1/eco.tcl
set release $::env(ECO1_RELEASE_DIR)
set out     $::env(ECO1_PART_DIR)
set reports $out/reports
file mkdir $reports
set eco1_scan_flop SDFHx1_ASAP7_75t_L

set ::clock_tree_built 1
load_stage $release/8_final.odb $::env(PART_SDC_FUNC) $cts_corners
set_propagated_clock [all_clocks]
foreach corner $cts_corners { read_spef -corner $corner $release/8_final.spef }
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
set block [ord::get_db_block]
set rc_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

report_worst_slack -max  > $reports/9_eco_start.rpt
report_worst_slack -min >> $reports/9_eco_start.rpt
set start_cells [eco1_cells $block]

# =============================================================================
# Patch, placement and scan
# =============================================================================
remove_fillers
set before [eco1_net_pins $block]
global_route -start_incremental

source $out/patch/apply.tcl
set added [concat $eco1_new_cells $eco1_new_flops]
puts "eco: [llength $eco1_new_cells] patch cells and [llength $eco1_new_flops] registers added"

eco1_seed_places $added
eco1_legalize $block $added
eco1_stitch $block $eco1_new_flops $scan_chains

puts "eco: [eco1_reroute_changed $block $before] nets to route"
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion_patch.rpt
detailed_route -bottom_routing_layer $route_min_layer -top_routing_layer $route_max_layer \
    -output_drc $reports/9_eco_drc_patch.rpt

# =============================================================================
# Repair on extracted wires
# =============================================================================
# Only the patch's paths and any end that the patch moved are expected to
# need work. Setup repair keeps cells in place and rebuilds no logic. It aims
# for 20 ps, since the release closed at +26.6 ps in this report and the
# patch puts one gate on the descrambler's valid ahead of the write pointer.
set eco_setup_margin 20
extract_parasitics -ext_model_file $rc_rules
write_spef $out/9_eco_patch.spef
foreach corner $cts_corners { read_spef -corner $corner $out/9_eco_patch.spef }
report_worst_slack -max  > $reports/9_eco_patch.rpt
report_worst_slack -min >> $reports/9_eco_patch.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 >> $reports/9_eco_patch.rpt

set before [eco1_net_pins $block]
set sizes [eco1_cells $block]
global_route -start_incremental
unset_case_analysis [get_ports $scan_controls]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $scan_controls]
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again -skip_remap -skip_gate_cloning
repair_timing -hold -hold_margin $route_hold_margin -hold_missed_only

# Cells that repair added or resized are legalized; the rest stay.
set movable {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $sizes $name] || [lindex [dict get $sizes $name] 0] ne $master} { lappend movable $inst }
}
puts "eco: repair added or resized [llength $movable] cells"
eco1_legalize $block $movable

puts "eco: [eco1_reroute_changed $block $before] nets to route after repair"
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt

# =============================================================================
# Fill, route and outputs
# =============================================================================
filler_placement $fill_cells
global_connect
detailed_route -bottom_routing_layer $route_min_layer -top_routing_layer $route_max_layer \
    -output_drc $reports/9_eco_drc.rpt
check_placement -verbose

save_stage $out/9_eco def verilog
extract_parasitics -ext_model_file $rc_rules
write_spef $out/9_eco.spef
foreach corner $cts_corners { read_spef -corner $corner $out/9_eco.spef }

report_worst_slack -max                           > $reports/9_eco_wns.rpt
report_tns                                       >> $reports/9_eco_wns.rpt
report_worst_slack -min                          >> $reports/9_eco_wns.rpt
file delete $reports/9_eco_corners.rpt
foreach corner $cts_corners {
    report_checks -path_delay min_max -corner $corner -format end >> $reports/9_eco_corners.rpt
}
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/9_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/9_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_eco_drv.rpt
report_clock_skew                                  > $reports/9_eco_skew.rpt
report_cell_mix $reports/9_eco_cells.rpt

# What the ECO changed against the release, cell by cell.
set final_cells [eco1_cells $block]
set counts [dict create added 0 removed 0 resized 0 moved 0]
dict for {name entry} $final_cells {
    if {![dict exists $start_cells $name]} { dict incr counts added; continue }
    lassign [dict get $start_cells $name] master place
    if {[lindex $entry 0] ne $master} { dict incr counts resized }
    if {[lindex $entry 1] ne $place} { dict incr counts moved }
}
dict for {name entry} $start_cells {
    if {![dict exists $final_cells $name]} { dict incr counts removed }
}
set channel [open $reports/9_eco_changes.rpt w]
dict for {kind count} $counts { puts $channel [format "%-10s %6d" $kind $count] }
close $channel
puts "eco: $counts"
