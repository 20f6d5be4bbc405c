# =============================================================================
# top_eco.tcl : cfe_top ECO stage on the routed release database
# =============================================================================

source [file join [file dirname [info script]] .. cfe_top settings.tcl]

set base    $::env(ECO_BASE_DB)
set repair  $::env(ECO_REPAIR)
set reason  $::env(ECO_REASON)
set margin  [expr {$::env(ECO_HOLD_MARGIN) eq "" ? $route_hold_margin : $::env(ECO_HOLD_MARGIN)}]
set reports $top_dir/reports
file mkdir $reports

if {$repair ni {auto yes}} { error "eco: ECO_REPAIR is $repair, not auto or yes" }
if {$repair eq "yes" && [string trim $reason] eq ""} { error "eco: a forced repair needs its reason in ECO_REASON" }

read_top_physical
load_top_built $base $cts_corners
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Start copy
# =============================================================================
# The database is written as read, before extraction drops the router's
# patches. A repair below writes it again.
proc save_eco {} {
    write_db      $::top_dir/9_eco.odb.new
    write_def     $::top_dir/9_eco.def.new
    write_verilog -remove_cells $::fill_cells $::top_dir/9_eco.v.new
}
save_eco

# =============================================================================
# Timing on extracted wires
# =============================================================================
proc extract_and_time {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    set slacks {}
    foreach corner $::cts_corners {
        read_spef -corner $corner $spef
    }
    foreach corner $::cts_corners {
        dict set slacks $corner setup [worst_slack -max -corner $corner]
        dict set slacks $corner hold  [worst_slack -min -corner $corner]
    }
    return $slacks
}

set before [extract_and_time $top_dir/9_eco_start.spef]
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/9_eco_hold_before.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/9_eco_setup_before.rpt

set misses {}
dict for {corner values} $before {
    dict for {kind slack} $values {
        if {$slack < 0} { lappend misses [format "%s %.1f ps at %s" $kind $slack [string toupper $corner]] }
    }
}
set setup_missed [expr {[lsearch -glob $misses setup*] >= 0}]

set repairing [expr {$repair eq "yes" || [llength $misses] > 0}]
if {$repair eq "yes"} {
    set decision "repair, as asked: $reason"
} elseif {$repairing} {
    set decision "repair: [join $misses {, }] on the partition's views"
} else {
    set decision "no repair: setup and hold met at [join [string toupper $cts_corners] { and }] on the partition's views"
}
puts "eco: $decision"

# =============================================================================
# Repair on the routed database
# =============================================================================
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

set rerouted 0
set cells_before [llength [$block getInsts]]
if {$repairing} {
    remove_fillers
    set pins_before [net_pins $block]

    # Only the new cells move in legalization. Every cell of the release is
    # locked around it and set back to placed after.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
    }
    global_route -start_incremental
    if {$setup_missed} { repair_timing -setup }
    repair_hold $margin
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Wires of nets whose pins changed or moved are taken up for the router.
    set pins_after [net_pins $block]
    dict for {name places} $pins_after {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $places} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    puts "eco: $rerouted nets to route again"
    global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt

    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports/9_eco_drc.rpt

    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    save_eco

    set after [extract_and_time $top_dir/9_eco_start.spef]
    report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/9_eco_hold_after.rpt
    report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/9_eco_setup_after.rpt
} else {
    set after $before
}
file delete $top_dir/9_eco_start.spef

# =============================================================================
# Record
# =============================================================================
set record [open $reports/9_eco_repair.rpt w]
puts $record "base        $base"
puts $record "views       $::env(PART_LEF) $::env(PART_LIB_SS) $::env(PART_LIB_FF)"
puts $record "decision    $decision"
puts $record "margin      $margin ps of hold beyond the SDC's uncertainty"
puts $record "rerouted    $rerouted nets"
puts $record [format "cells       %d before, %d after" $cells_before [llength [$block getInsts]]]
puts $record ""
puts $record [format "%-8s %-6s %10s %10s" corner check before after]
foreach corner $cts_corners {
    foreach kind {setup hold} {
        puts $record [format "%-8s %-6s %10.1f %10.1f" $corner $kind \
                          [dict get $before $corner $kind] [dict get $after $corner $kind]]
    }
}
close $record

# The outputs take their names last, so that make sees a finished stage.
foreach suffix {odb def v} {
    file rename -force $top_dir/9_eco.$suffix.new $top_dir/9_eco.$suffix
}
