# =============================================================================
# 9_eco.tcl : ECO 2 on a routed cfe_part
# =============================================================================

source flow/common/flow.tcl
source $::env(PART_SETTINGS)
source flow/eco1/eco.tcl
source flow/eco2/eco.tcl
source [expr {[info exists ::env(ECO2_SETTINGS)] ? $::env(ECO2_SETTINGS) : "flow/eco2/settings.tcl"}]
set start   $::env(ECO2_START)
set out     $::env(ECO2_PART_DIR)
set reports $out/reports
file mkdir $reports

set ::clock_tree_built 1
load_stage $start.odb $::env(PART_SDC_FUNC) $cts_corners
set_propagated_clock [all_clocks]
foreach corner $cts_corners { read_spef -corner $corner $start.spef }
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
set block [ord::get_db_block]
set rc_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

report_worst_slack -max  > $reports/9_eco_start.rpt
report_worst_slack -min >> $reports/9_eco_start.rpt
set start_cells [eco1_cells $block]

# =============================================================================
# Patch
# =============================================================================
remove_fillers
set before [eco1_net_pins $block]
global_route -start_incremental

eco2_index $block
source $out/patch/apply.tcl
puts "eco: [llength $eco2_new_cells] cells and [llength $eco2_new_flops] registers added, $eco2_removed cells removed"
puts "eco: [eco2_drop_empty_nets $block] nets left empty"
set added [concat $eco2_new_cells $eco2_new_flops]

# =============================================================================
# Placement
# =============================================================================
# New cells start at the mean place of the cells that they connect to. The
# release's cells within a box around them may move to make room; all
# others are held where they stand.
eco1_seed_places $added
set margin [expr {round($eco_box_margin * [$block getDbUnitsPerMicron])}]
set boxes [eco2_boxes $block $added $margin]
lassign [eco2_hold_outside $block $boxes $added] held released
puts "eco: [llength $released] release cells free to move in [llength $boxes] boxes, [llength $held] held"
set channel [open $reports/9_eco_region.rpt w]
foreach box $boxes {
    puts $channel [format "box %.2f %.2f %.2f %.2f um" {*}[lmap value $box {expr {double($value) / [$block getDbUnitsPerMicron]}}]]
}
puts $channel "new cells [llength $added]"
puts $channel "release cells free to move [llength $released]"
close $channel

global_placement -incremental -density $eco_density
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

# =============================================================================
# Clock and scan of the new registers
# =============================================================================
set clock_buffers [eco2_clock_flops $block $eco2_new_flops $eco_leaf_size]
puts "eco: new registers on [llength $clock_buffers] new clock leaves"
eco1_legalize $block $clock_buffers
eco1_stitch $block $eco2_new_flops $scan_chains

set rerouted [eco1_reroute_changed $block $before]
puts "eco: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion_patch.rpt

# =============================================================================
# Repair on global routes
# =============================================================================
# The patch is timed on its global routes, repaired, and routed in detail
# once, with the release's wires kept where their nets did not change.
estimate_parasitics -global_routing
report_worst_slack -max  > $reports/9_eco_patch.rpt
report_worst_slack -min >> $reports/9_eco_patch.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 >> $reports/9_eco_patch.rpt

set before [eco1_net_pins $block]
set sizes [eco1_cells $block]
global_route -start_incremental
unset_case_analysis [get_ports $scan_controls]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $scan_controls]
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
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

set repaired [eco1_reroute_changed $block $before]
incr rerouted $repaired
puts "eco: $repaired nets to route after repair"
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

# What the ECO changed against the start, cell by cell
set final_cells [eco1_cells $block]
set counts [dict create added 0 removed 0 resized 0 moved 0 rerouted $rerouted]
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
