# =============================================================================
# 7_hold.tcl : cfe_top hold repair on extracted wires after routing
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_top_physical
load_top_built $top_dir/7_route.odb $cts_corners
set block   [ord::get_db_block]
set reports $top_dir/reports
set_routing_layers -signal $signal_layers -clock $clock_layers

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
# Extraction
# =============================================================================
# Each corner reads the extraction on its own, so that the fast corner's
# hold is timed as sign-off times it.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_dir/7_route.spef
foreach corner $cts_corners { read_spef -corner $corner $top_dir/7_route.spef }
report_worst_slack -min                           > $reports/7_hold_before.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $reports/7_hold_before.rpt

# =============================================================================
# Hold repair
# =============================================================================
# Only ends that miss the margin on the routed wires get cells. Unchanged
# cells stay locked, so only the new ones move when they are legalized.
set before [net_pins $block]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
}
global_route -start_incremental
repair_hold $route_hold_margin
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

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
# Detailed route
# =============================================================================
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/7_hold_drc.rpt
check_placement -verbose

# =============================================================================
# Save
# =============================================================================
write_db $top_dir/7_hold.odb
