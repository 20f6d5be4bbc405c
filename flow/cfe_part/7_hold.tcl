# =============================================================================
# 7_hold.tcl : cfe_part hold repair on extracted wires, fill
# =============================================================================

source flow/common/flow.tcl
source $::env(PART_SETTINGS)
set out $::env(PART_DIR)
set reports $out/reports

set ::clock_tree_built 1
load_stage $out/7_route.odb $::env(PART_SDC_FUNC) $cts_corners
set_propagated_clock [all_clocks]
foreach corner $cts_corners { read_spef -corner $corner $out/7_route.spef }
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
set block [ord::get_db_block]

# Each net's pins and their places, to find the nets that the repair and
# legalization touch.
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set places {}
        foreach iterm [$net getITerms] {
            lappend places "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

# =============================================================================
# Slew and hold repair
# =============================================================================
report_worst_slack -min > $reports/7_hold_before.rpt
set before [net_pins $block]
global_route -start_incremental
unset_case_analysis [get_ports $scan_controls]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $scan_controls]
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement

# Wires of nets whose pins changed or moved are taken up for the router.
set after [net_pins $block]
set rerouted 0
dict for {name places} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "hold: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/7_hold_congestion.rpt

# =============================================================================
# Fill and detailed route
# =============================================================================
# Fill goes in ahead of the last route so that the router sees the decap
# cells' metal.
filler_placement $fill_cells
global_connect
detailed_route -bottom_routing_layer $route_min_layer -top_routing_layer $route_max_layer \
    -output_drc $reports/7_hold_drc.rpt
check_placement -verbose
run_hook post_hold

save_stage $out/7_hold
