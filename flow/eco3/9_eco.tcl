# =============================================================================
# 9_eco.tcl : ECO 3 on a routed cfe_part: spare islands
# =============================================================================
# The stage starts from the grade's routed Release 1.3 partition. It removes
# fill, places the islands in empty sites with every release cell locked,
# ties and clocks them, stitches the spare flops, routes the changed nets,
# times both modes at SS and FF, repairs only what that timing shows, and
# fills and routes in detail once.

source flow/common/flow.tcl
source $::env(PART_SETTINGS)
source flow/eco1/eco.tcl
source flow/eco2/eco.tcl
source flow/eco3/spares.tcl
source flow/eco3/time.tcl
source flow/eco3/settings.tcl
set start   $::env(ECO3_START)
set out     $::env(ECO3_PART_DIR)
set reports $out/reports
file mkdir $reports

set ::clock_tree_built 1
load_stage $start.odb $::env(PART_SDC_FUNC) $cts_corners
set_propagated_clock [all_clocks]
foreach corner $cts_corners { read_spef -corner $corner $start.spef }
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set rc_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

set record [open $reports/9_eco_timing.rpt w]
puts $record [format "%-8s %-6s %-4s %-6s %8s" stage mode corner check slack]
eco3_write_slacks $record start [eco3_time $scan_controls $cts_corners]
set start_cells [eco1_cells $block]
set largest [eco3_largest_leaf $block]

# =============================================================================
# Islands
# =============================================================================
remove_fillers
set before [eco1_net_pins $block]
global_route -start_incremental

# The island's flop, the widest spare, takes the free run nearest to the
# middle of the tile's logic.
set islands {}
set runs [eco3_free_runs $block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set flop_width [[[ord::get_db] findMaster [lindex $spare_mix [expr {[lsearch -exact $spare_mix sdfh] + 1}]]] getWidth]
foreach island [eco3_islands $block {*}$spare_part_grid] {
    lassign $island name cx cy column row
    set place [eco3_nearest_run $runs $cx $cy $flop_width $site]
    if {$place eq ""} { error "eco3: no free run of [expr {double($flop_width) / $units}] um for island $name" }
    lappend islands [list $name {*}$place $column $row $cx $cy]
}
set seeds [dict create]
set spares {}
set island_cells [dict create]
set worst 0.0
foreach pass {flop rest} {
    set created {}
    foreach island $islands {
        set cells [eco3_create_island $block $island $spare_mix $pass]
        dict lappend island_cells [lindex $island 0] {*}$cells
        # The flop stands on its free run, and the small cells gather round
        # the middle of the tile's logic, which they serve.
        set seed [expr {$pass eq "flop" ? [lrange $island 1 2] : [lrange $island 5 6]}]
        foreach entry $cells {
            set inst [lindex $entry 2]
            $inst setLocation {*}$seed
            lappend created $inst
            dict set seeds [$inst getName] $seed
        }
    }
    # The flops go first, so that the small cells do not take their runs.
    set worst [expr {max($worst, [eco3_legalize $block $created $seeds $spare_radius])}]
    lappend spares {*}$created
}
puts "eco3: [llength $islands] islands, [llength $spares] spares"
puts [format "eco3: spares placed within %.2f um of their seeds" $worst]
check_placement

# =============================================================================
# Ties, clock and chain
# =============================================================================
# Every spare flop of the partition is on core_clk, in either chain.
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend chains $chain }
set pairs [eco3_pairs $block $chains]
puts "eco3: [llength $pairs] pairs of chain neighbours on ungated leaves, largest release leaf $largest loads"
set used [dict create]
set loads [dict create]
set lengths [dict create]
foreach chain $chains { dict set lengths $chain [llength [eco3_chain_order $block $chain]] }
set placement [open $reports/9_eco_islands.rpt w]
puts $placement [format "%-6s %9s %9s %9s %9s %5s %6s  %-s" island x_um y_um logic_x logic_y tied chain "leaf, neighbours, mean distance"]
foreach island $islands {
    set name [lindex $island 0]
    set cells [dict get $island_cells $name]
    set tied [eco3_tie_island $block $name $cells]
    set flop [lindex [lsearch -index 0 -inline $cells sdfh] 2]
    lassign [eco3_stitch_flop $block $name $flop pairs used loads lengths $largest [expr {round($spare_chain_slack * $units)}]] chain a b leaf distance
    puts $placement [format "%-6s %9.3f %9.3f %9.3f %9.3f %5d %6d  %s between %s and %s, %.1f um" $name \
        [expr {double([lindex $island 1]) / $units}] [expr {double([lindex $island 2]) / $units}] \
        [expr {double([lindex $island 5]) / $units}] [expr {double([lindex $island 6]) / $units}] \
        $tied $chain $leaf $a $b $distance]
}
close $placement
# Spares are dont_touch once joined, so that no repair sizes, moves or
# removes them.
foreach inst $spares { $inst setDoNotTouch 1 }
foreach chain $chains { puts "eco3: chain $chain now holds [llength [eco3_chain_order $block $chain]] flops" }

set rerouted [eco1_reroute_changed $block $before]
set cleared [eco3_clear_wires $block $spares]
incr rerouted [llength $cleared]
puts "eco3: $rerouted nets to route, [llength $cleared] of them release nets whose wires crossed a spare's pins"
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion_spares.rpt

# =============================================================================
# Timing on global routes and repair of what it shows
# =============================================================================
estimate_parasitics -global_routing
set placed [eco3_time $scan_controls $cts_corners]
eco3_write_slacks $record global $placed
set misses [eco3_misses $placed]
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/9_eco_hold_global.rpt

set repaired 0
set sizes [eco1_cells $block]
if {[llength $misses]} {
    puts "eco3: repair: [join $misses {, }]"
    set before [eco1_net_pins $block]
    global_route -start_incremental
    if {[lsearch -glob $misses "func setup*"] >= 0} {
        repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    }
    if {[lsearch -glob $misses "* hold *"] >= 0} {
        # Both modes at once: the scan controls are left free, so that shift
        # paths and functional paths are repaired together.
        unset_case_analysis [get_ports $scan_controls]
        repair_timing -hold -hold_margin $spare_hold_margin -hold_missed_only
        eco3_mode func $scan_controls
    }
    set movable {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|DECAP)} $master]} continue
        if {![dict exists $sizes $name] || [lindex [dict get $sizes $name] 0] ne $master} { lappend movable $inst }
    }
    puts "eco3: repair added or resized [llength $movable] cells"
    eco3_legalize_repair $block $movable
    set repaired [eco1_reroute_changed $block $before]
    incr rerouted $repaired
    global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt
    estimate_parasitics -global_routing
    eco3_write_slacks $record repaired [eco3_time $scan_controls $cts_corners]
} else {
    puts "eco3: no repair: both modes met at [join [string toupper $cts_corners] { and }] on global routes"
}
puts $record "decision [expr {[llength $misses] ? "repair: [join $misses {, }]" : "no repair"}]"

# =============================================================================
# Fill, route and outputs
# =============================================================================
filler_placement $fill_cells
global_connect
detailed_route -bottom_routing_layer $route_min_layer -top_routing_layer $route_max_layer \
    -output_drc $reports/9_eco_drc.rpt
if {[catch {check_placement -verbose -report_file_name $reports/9_eco_placement.json} message]} {
    save_stage $out/9_eco_failed
    error $message
}

save_stage $out/9_eco def verilog
extract_parasitics -ext_model_file $rc_rules
write_spef $out/9_eco.spef
foreach corner $cts_corners { read_spef -corner $corner $out/9_eco.spef }
eco3_write_slacks $record routed [eco3_time $scan_controls $cts_corners]
close $record

report_worst_slack -max                           > $reports/9_eco_wns.rpt
report_tns                                       >> $reports/9_eco_wns.rpt
report_worst_slack -min                          >> $reports/9_eco_wns.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/9_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/9_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_eco_drv.rpt
report_cell_mix $reports/9_eco_cells.rpt

# What the stage changed against the start, cell by cell
set final_cells [eco1_cells $block]
set counts [dict create added 0 spares 0 removed 0 resized 0 moved 0 rerouted $rerouted]
dict for {name entry} $final_cells {
    if {![dict exists $start_cells $name]} {
        dict incr counts added
        if {[string match spare_* $name]} { dict incr counts spares }
        continue
    }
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
puts "eco3: $counts"
