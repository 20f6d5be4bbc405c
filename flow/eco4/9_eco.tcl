# =============================================================================
# 9_eco.tcl : ECO 4 on a routed cfe_part: metal-only fix on spares
# =============================================================================

source flow/common/flow.tcl
source $::env(PART_SETTINGS)
source flow/eco1/eco.tcl
source flow/eco3/time.tcl
source flow/eco4/rewire.tcl
source $::env(ECO4_STAGE_PLAN)
set start   $::env(ECO4_STAGE_START)
set out     $::env(ECO4_STAGE_OUT)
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

set start_cells [eco4_all_cells $block]

# =============================================================================
# Start timing
# =============================================================================
set record [open $reports/9_eco_timing.rpt w]
puts $record [format "%-8s %-6s %-4s %-6s %8s" stage mode corner check slack]
eco3_write_slacks $record start [eco3_time $scan_controls $cts_corners]

set touched [eco4_touched_pins $block $eco4_plan]
set pin_slacks [dict create]
dict set pin_slacks start [eco4_pin_slacks $touched $scan_controls $cts_corners]

# =============================================================================
# Rewire
# =============================================================================
set before [eco1_net_pins $block]
global_route -start_incremental

# The port whose loads have the least setup slack before the fix takes its
# spares first, since both ports draw on the islands between their banks.
set order {}
dict for {port entry} $eco4_plan {
    set least 1e9
    foreach move [dict get $entry moves] {
        set slack [dict get $pin_slacks start [lindex $move 0]/[lindex $move 1] ss setup]
        if {$slack ne "inf" && $slack < $least} { set least $slack }
    }
    lappend order [list $port $least]
}
# Setup slack before the fix under which a load keeps the fix's last gate
# to itself (ps). The fix's gates and wire cost about 100 ps on the worst
# load of the first run at 1.5 GHz.
set eco4_alone_slack 150.0

set used {}
foreach item [lsort -real -index 1 $order] {
    set port [lindex $item 0]
    lappend used {*}[eco4_fix_port $block $port [dict get $eco4_plan $port] [dict get $pin_slacks start]]
}
puts "eco4: [llength $used] spares used"

set channel [open $out/used_spares.txt w]
puts $channel "# Spares used by ECO 4: instance, master, x and y of the origin (um), port and role"
foreach entry $used {
    lassign $entry inst port role
    lassign [$inst getLocation] x y
    puts $channel [format "%-22s %-22s %8.3f %8.3f %-8s %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $units}] [expr {double($y) / $units}] $port $role]
}
close $channel

set changed [eco1_reroute_changed $block $before]
puts "eco4: $changed nets changed and left for the router"
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt

# =============================================================================
# Timing on global routes
# =============================================================================
estimate_parasitics -global_routing
set global [eco3_time $scan_controls $cts_corners]
eco3_write_slacks $record global $global
dict set pin_slacks global [eco4_pin_slacks $touched $scan_controls $cts_corners]
set misses [eco3_misses $global]
puts $record "decision [expr {[llength $misses] ? "miss: [join $misses {, }]" : "no miss"}]"
if {[llength $misses]} { puts "eco4: misses on global routes: [join $misses {, }]" }

# =============================================================================
# Detailed route and outputs
# =============================================================================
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
dict set pin_slacks routed [eco4_pin_slacks $touched $scan_controls $cts_corners]
eco4_write_pin_slacks $reports/9_eco_pins.rpt $pin_slacks

report_worst_slack -max                           > $reports/9_eco_wns.rpt
report_tns                                       >> $reports/9_eco_wns.rpt
report_worst_slack -min                          >> $reports/9_eco_wns.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/9_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/9_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_eco_drv.rpt

# =============================================================================
# Changes against the start
# =============================================================================
# Nets whose wires differ from the start are counted from the DEFs by
# flow/eco4/rerouted.py, as the frozen check counts them.
set final_cells [eco4_all_cells $block]
set counts [dict create added 0 removed 0 resized 0 moved 0 spares_used [llength $used] \
    nets_changed $changed]
dict for {name entry} $final_cells {
    if {![dict exists $start_cells $name]} { dict incr counts added; continue }
    lassign [dict get $start_cells $name] master place orient
    if {[lindex $entry 0] ne $master} { dict incr counts resized }
    if {[lrange $entry 1 2] ne [list $place $orient]} { dict incr counts moved }
}
dict for {name entry} $start_cells {
    if {![dict exists $final_cells $name]} { dict incr counts removed }
}
set channel [open $reports/9_eco_changes.rpt w]
dict for {kind count} $counts { puts $channel [format "%-13s %6d" $kind $count] }
close $channel
puts "eco4: $counts"
