# =============================================================================
# top_eco.tcl : ECO 3 on a routed cfe_top: spare islands
# =============================================================================

source [file join [file dirname [info script]] .. cfe_top settings.tcl]
source flow/eco1/eco.tcl
source flow/eco2/eco.tcl
source flow/eco3/spares.tcl
source flow/eco3/time.tcl
source flow/eco3/settings.tcl

set base    $::env(ECO_BASE_DB)
set reports $top_dir/reports
file mkdir $reports
set scan_controls {scan_en scan_mode}

read_top_physical
load_top_built $base $cts_corners
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc save_eco {} {
    write_db      $::top_dir/9_eco.odb.new
    write_def     $::top_dir/9_eco.def.new
    write_verilog -remove_cells $::fill_cells $::top_dir/9_eco.v.new
}

proc extract {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $::cts_corners { read_spef -corner $corner $spef }
}

# =============================================================================
# Start timing on extracted wires
# =============================================================================
extract $top_dir/9_eco_start.spef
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

# The island's flop takes the free run nearest to the middle of its tile's
# logic.
set runs [eco3_free_runs $block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set flop_master [lindex $spare_mix [expr {[lsearch -exact $spare_mix sdfh] + 1}]]
set flop_width [[[ord::get_db] findMaster $flop_master] getWidth]
set islands {}
foreach island [eco3_islands $block {*}$spare_top_grid] {
    lassign $island name cx cy column row
    set place [eco3_nearest_run $runs $cx $cy $flop_width $site]
    if {$place eq ""} { error "eco3: no free run for island $name" }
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
    set worst [expr {max($worst, [eco3_legalize $block $created $seeds $spare_radius])}]
    lappend spares {*}$created
}
puts "eco3: [llength $islands] islands, [llength $spares] spares"
puts [format "eco3: spares placed within %.2f um of their seeds" $worst]

# =============================================================================
# Ties, clock and chain
# =============================================================================
# An island joins the domain of the chain flop nearest to it: core_clk
# spares go into chains 16 to 18, apb_pclk spares into chain 19.
set chain_of [dict create]
set chain_places {}
dict for {clock chains} $scan_chains {
    foreach chain $chains {
        foreach flop [eco3_chain_order $block $chain] {
            lassign [eco3_centre $flop] x y
            lappend chain_places [list $x $y $clock]
        }
    }
}
set pairs [dict create]
dict for {clock chains} $scan_chains {
    dict set pairs $clock [eco3_pairs $block $chains]
    puts "eco3: $clock has [llength [dict get $pairs $clock]] pairs of chain neighbours on ungated leaves"
}
puts "eco3: largest release leaf $largest loads"

set used [dict create]
set loads [dict create]
set lengths [dict create]
dict for {clock chains} $scan_chains {
    foreach chain $chains { dict set lengths $chain [llength [eco3_chain_order $block $chain]] }
}
set placement [open $reports/9_eco_islands.rpt w]
puts $placement [format "%-6s %9s %9s %9s %9s %5s %-9s %6s  %-s" island x_um y_um logic_x logic_y tied clock chain "leaf, neighbours, mean distance"]
foreach island $islands {
    lassign $island name x y column row cx cy
    set clock ""
    set nearest 0
    foreach place $chain_places {
        lassign $place px py pclock
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$clock eq "" || $distance < $nearest} {
            set clock $pclock
            set nearest $distance
        }
    }
    set cells [dict get $island_cells $name]
    set tied [eco3_tie_island $block $name $cells]
    set flop [lindex [lsearch -index 0 -inline $cells sdfh] 2]
    set domain_pairs [dict get $pairs $clock]
    lassign [eco3_stitch_flop $block $name $flop domain_pairs used loads lengths $largest [expr {round($spare_chain_slack * $units)}]] chain a b leaf distance
    puts $placement [format "%-6s %9.3f %9.3f %9.3f %9.3f %5d %-9s %6d  %s between %s and %s, %.1f um" $name \
        [expr {double($x) / $units}] [expr {double($y) / $units}] [expr {double($cx) / $units}] [expr {double($cy) / $units}] \
        $tied $clock $chain $leaf $a $b $distance]
}
close $placement
foreach inst $spares { $inst setDoNotTouch 1 }
dict for {clock chains} $scan_chains {
    foreach chain $chains { puts "eco3: chain $chain now holds [llength [eco3_chain_order $block $chain]] flops" }
}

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

set sizes [eco1_cells $block]
if {[llength $misses]} {
    set decision "repair: [join $misses {, }] on global routes"
    puts "eco3: $decision"
    set before [eco1_net_pins $block]
    global_route -start_incremental
    if {[lsearch -glob $misses "func setup*"] >= 0} {
        repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    }
    if {[lsearch -glob $misses "* hold *"] >= 0} {
        # Both modes at once: with the scan controls free, shift paths and
        # functional paths are repaired together.
        unset_case_analysis [get_ports $scan_controls]
        repair_hold $route_hold_margin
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
    incr rerouted [eco1_reroute_changed $block $before]
    global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt
    estimate_parasitics -global_routing
    eco3_write_slacks $record repaired [eco3_time $scan_controls $cts_corners]
} else {
    set decision "no repair: both modes met at [join [string toupper $cts_corners] { and }] on global routes"
    puts "eco3: $decision"
}
puts $record "decision $decision"

# =============================================================================
# Route, fill and outputs
# =============================================================================
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/9_eco_drc.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/9_eco_placement.json
save_eco

extract $top_dir/9_eco_start.spef
eco3_write_slacks $record routed [eco3_time $scan_controls $cts_corners]
close $record
file delete $top_dir/9_eco_start.spef
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/9_eco_hold_after.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/9_eco_setup_after.rpt

# =============================================================================
# Record
# =============================================================================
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

set channel [open $reports/9_eco_repair.rpt w]
puts $channel "base        $base"
puts $channel "views       $::env(PART_LEF) $::env(PART_LIB_SS) $::env(PART_LIB_FF)"
puts $channel "decision    $decision"
puts $channel "islands     [llength $islands], [llength $spares] spares"
puts $channel "rerouted    $rerouted nets"
close $channel

# The outputs take their names last, so that make sees a finished stage.
foreach suffix {odb def v} {
    file rename -force $top_dir/9_eco.$suffix.new $top_dir/9_eco.$suffix
}
