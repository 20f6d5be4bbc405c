# =============================================================================
# flat_timing.tcl : both levels timed flat at one corner
# =============================================================================

set corner  $::env(FLAT_CORNER)
set stage   $::env(FLAT_STAGE)
set out     $::env(FLAT_OUT)
set parts   8

file mkdir $out
set_thread_count $::env(FLAT_THREADS)

# =============================================================================
# Design and parasitics
# =============================================================================
foreach lib $::env(LIBS_[string toupper $corner]) { read_liberty $lib }
read_verilog $::env(FLAT_PART_V)
read_verilog $::env(FLAT_TOP_V)
link_design cfe_top

for {set part 0} {$part < $parts} {incr part} {
    read_spef -path u_part$part $::env(FLAT_PART_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# =============================================================================
# Constraints
# =============================================================================
# The port budgets sit on the mean clock arrival, which the SDC finds only
# once the tree is marked as built. Placed data has no tree yet, so its
# clocks stay ideal.
set ::clock_tree_built [expr {$stage eq "final"}]
read_sdc $::env(FLAT_SDC)
if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
}

# The SRAM has a typical view only, so it carries twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# =============================================================================
# Scan outputs
# =============================================================================
# The func constraints take setup at the scan_out ports out, because
# scan_mode = 0 holds them at 0, which the partition's timing view cannot
# show. Here every partition scan_out pin and every scan_out port must be a
# constant 0.
proc held_drivers {net_name} {
    set drivers {}
    foreach leaf [get_pins -of_objects [get_nets $net_name]] {
        if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq "output"} {
            lappend drivers $leaf
        }
    }
    if {[llength $drivers] != 1} { error "flat timing: $net_name has [llength $drivers] drivers" }
    return [lindex $drivers 0]
}

set held_file [open $out/${corner}_scan_out.txt w]
set held_names {}
for {set part 0} {$part < $parts} {incr part} {
    set pins [get_pins -quiet u_part$part/scan_out*]
    if {![llength $pins]} { error "flat timing: u_part$part has no scan_out pins" }
    foreach pin $pins { lappend held_names [get_full_name $pin] }
}
set ports [get_ports -quiet scan_out*]
if {[llength $ports] != 20} { error "flat timing: [llength $ports] scan_out ports, not 20" }
foreach port $ports { lappend held_names [get_full_name $port] }
foreach name $held_names {
    set driver [held_drivers $name]
    set value [sta::pin_sim_logic_value $driver]
    puts $held_file [format "%-22s %-36s %s" $name [get_full_name $driver] $value]
    if {$value ne "0"} { error "flat timing: $name is $value under [file tail $::env(FLAT_SDC)], not held at 0" }
}
close $held_file

# =============================================================================
# Whole design
# =============================================================================
set summary [open $out/${corner}_summary.txt w]
puts $summary [format "%-12s %s" stage $stage]
puts $summary [format "%-12s %s" corner $corner]
puts $summary [format "%-12s %.1f" setup_wns [worst_slack -max]]
puts $summary [format "%-12s %.1f" setup_tns [total_negative_slack -max]]
puts $summary [format "%-12s %.1f" hold_wns [worst_slack -min]]
puts $summary [format "%-12s %.1f" hold_tns [total_negative_slack -min]]
close $summary

report_checks -path_delay max -group_path_count 5 -digits 1 > $out/${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/${corner}_hold.rpt
report_clock_skew -digits 1 > $out/${corner}_skew.rpt

# =============================================================================
# Spine hops
# =============================================================================
# Each bus is a list of register groups from source to sink. A group is a
# list of top-level cell patterns, or "part" for the partition's own
# boundary registers, which are reached through its ports.
set source_of {
    client {client_data_land* client_valid_land*}
    cfg    {u_regs.*}
    req    {req_valid_land* req_port_land*}
    rst    {u_core_reset_sync.*}
}
set sink_of {
    sts    {u_regs.*}
    blk    {map_blk_*}
    stat   {map_fill* map_proto* u_regs.*}
}
set stations {client 2 cfg 2 req 1 rst 2 sts 2 blk 1 stat 1}
set part_inputs {
    client {client_data client_valid}
    cfg    {cfg_*}
    req    {rd_req_*}
    rst    {core_rst_n}
}
set part_outputs {
    sts    {sts_*}
    blk    {rd_blk_*}
    stat   {fill proto}
}

proc cells_of {patterns} {
    set cells {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] { lappend cells $cell }
    }
    if {![llength $cells]} { error "no cells match $patterns" }
    return $cells
}

proc data_pins_of {patterns} {
    set pins {}
    foreach cell [cells_of $patterns] {
        foreach pin [get_pins -quiet -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "D"} { lappend pins $pin }
        }
    }
    if {![llength $pins]} { error "no D pins on $patterns" }
    return $pins
}

proc part_pins_of {part names} {
    set pins {}
    foreach name $names {
        foreach pin [get_pins -quiet u_part$part/$name*] { lappend pins $pin }
    }
    if {![llength $pins]} { error "no pins $names on u_part$part" }
    return $pins
}

# One path to each endpoint, worst first
proc hop_paths {kind width args} {
    return [find_timing_paths {*}$args -path_delay $kind -group_path_count $width \
                -endpoint_path_count 1 -sort_by_slack]
}

# The timer refuses the pin property of path points for stretches of a long
# session. The point's own pin method reads the same pin, so it stands in,
# and a point whose pin cannot be read stops the run.
proc point_pin {point} {
    if {![catch {get_property $point pin} pin]} { return $pin }
    if {[catch {$point pin} pin] || $pin eq "" || $pin eq "NULL"} {
        error "pin of a path point cannot be read"
    }
    return $pin
}

set hops [open $out/${corner}_hops.tsv w]
set nets [open $out/${corner}_nets.tsv w]
puts $hops "bus\tpart\thop\tfrom\tto\tsetup_ps\thold_ps\tendpoints"
puts $nets "bus\tpart\thop\tpath\tpin\tnet"

foreach {bus count} $stations {
    for {set part 0} {$part < $parts} {incr part} {
        set chain {}
        if {[dict exists $source_of $bus]} {
            lappend chain [list source [dict get $source_of $bus]]
        } else {
            lappend chain [list part [dict get $part_outputs $bus]]
        }
        for {set hop 0} {$hop < $count} {incr hop} {
            lappend chain [list u_st_${bus}_p${part}_$hop [list u_st_${bus}_p${part}_$hop.*]]
        }
        if {[dict exists $sink_of $bus]} {
            lappend chain [list sink [dict get $sink_of $bus]]
        } else {
            lappend chain [list part [dict get $part_inputs $bus]]
        }

        for {set index 1} {$index < [llength $chain]} {incr index} {
            lassign [lindex $chain [expr {$index - 1}]] from_name from_group
            lassign [lindex $chain $index] to_name to_group
            set filter {}
            if {$from_name eq "part"} {
                lappend filter -through [part_pins_of $part $from_group]
            } else {
                lappend filter -from [cells_of $from_group]
            }
            if {$to_name eq "part"} {
                lappend filter -through [part_pins_of $part $to_group]
            } else {
                lappend filter -to [data_pins_of $to_group]
            }

            set worst {}
            set endpoints 0
            foreach kind {max min} {
                set ends [hop_paths $kind 1000 {*}$filter]
                if {![llength $ends]} { error "$bus p$part: no path from $from_name to $to_name" }
                lappend worst [format %.1f [get_property [lindex $ends 0] slack]]
                set endpoints [llength $ends]
                if {$kind ne "max"} continue
                set path 0
                foreach end $ends {
                    set recorded 0
                    foreach point [get_property $end points] {
                        set pin [point_pin $point]
                        set pin_name [get_full_name $pin]
                        if {[string match {u_part[0-9]/*} $pin_name]} continue
                        set net [get_nets -quiet -of_objects $pin]
                        if {$net eq ""} { error "$bus p$part: $pin_name on the path to $to_name has no net" }
                        puts $nets [join [list $bus $part [expr {$index - 1}] $path $pin_name [get_full_name $net]] \t]
                        incr recorded
                    }
                    if {!$recorded} { error "$bus p$part: a path from $from_name to $to_name has no top-level pin" }
                    incr path
                }
            }
            puts $hops [join [list $bus $part [expr {$index - 1}] $from_name $to_name {*}$worst $endpoints] \t]
        }
    }
}
close $hops
close $nets

# =============================================================================
# Feedthroughs
# =============================================================================
# A path from an input pin of a partition to one of its outputs would be a
# feedthrough. Scan_mode gates scan_out and is held by case analysis.
set through [open $out/${corner}_feedthrough.txt w]
for {set part 0} {$part < $parts} {incr part} {
    set inputs  [get_pins -quiet u_part$part/* -filter "direction == input"]
    set outputs [get_pins -quiet u_part$part/* -filter "direction == output"]
    set ends [find_timing_paths -through $inputs -through $outputs -path_delay max -group_path_count 1]
    puts $through "u_part$part [llength $ends]"
}
close $through
