# =============================================================================
# boundary_timing.tcl : partition port groups timed flat
# =============================================================================

set corner  $::env(FLAT_CORNER)
set stage   $::env(FLAT_STAGE)
set mode    $::env(BOUNDARY_MODE)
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
set ::clock_tree_built [expr {$stage eq "final"}]
read_sdc $::env(BOUNDARY_SDC)
if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
}

# The SRAM has a typical view only, so it carries twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# =============================================================================
# Mean clock arrival of each partition
# =============================================================================
# The partition's budgets count from the mean arrival of core_clk at its own
# registers, so the same mean is taken here per instance, midway between the
# early and late arrival. Macros and clock gates are no sinks of the tree.
proc mean_arrival {part} {
    set head "(core_clk ^) r "
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        if {![string match u_part$part/* [get_full_name $pin]]} continue
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
            error "boundary timing: no core_clk arrival at [get_full_name $pin]"
        }
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
    }
    if {!$count} { error "boundary timing: u_part$part has no core_clk registers" }
    return [expr {$sum / $count}]
}

# =============================================================================
# Port groups
# =============================================================================
set groups {
    client   input  {client_data client_valid}
    cfg      input  {cfg_*}
    req      input  {rd_req_*}
    rst      input  {core_rst_n}
    scan_in  input  {scan_in}
    sts      output {sts_*}
    blk      output {rd_blk_*}
    stat     output {fill proto}
    scan_out output {scan_out}
}

proc group_pins {part patterns} {
    set pins {}
    foreach pattern $patterns {
        foreach pin [get_pins -quiet u_part$part/$pattern*] { lappend pins $pin }
    }
    if {![llength $pins]} { error "boundary timing: no pins $patterns on u_part$part" }
    return $pins
}

# Port names without their bit index, for matching the budgets
proc port_names {pins} {
    set names {}
    foreach pin $pins {
        regsub {\[[0-9]+\]$} [get_property $pin name] {} name
        if {$name ni $names} { lappend names $name }
    }
    return [lsort $names]
}

# The timer refuses the properties of path points for stretches of a long
# session. The point's own methods read the same values (times in seconds),
# so they stand in.
proc point_value {point property} {
    if {![catch {get_property $point $property} value]} { return $value }
    if {[catch {$point $property} value] || $value eq "" || $value eq "NULL"} {
        error "boundary timing: $property of a path point cannot be read"
    }
    if {$property eq "pin"} { return $value }
    return [sta::time_sta_ui $value]
}

# Time of the boundary net on a path: the first pin inside the partition
# for an input, the last pin inside it for an output.
proc boundary_point {points part direction} {
    set found {}
    foreach point $points {
        set inside [string match u_part$part/* [get_full_name [point_value $point pin]]]
        if {$direction eq "input" && $inside} { return $point }
        if {$direction eq "output" && $inside} { set found $point }
    }
    if {$found eq ""} { error "boundary timing: a path through u_part$part has no pin inside it" }
    return $found
}

# =============================================================================
# Boundary paths
# =============================================================================
# The top's share is the external delay that would give the partition the
# same timing as the flat design: for an input the latest arrival at the
# partition's first cell, for an output the period less the required time at
# its last cell and the setup uncertainty, both from the mean arrival.
set table [open $out/${corner}_${mode}_boundary.tsv w]
puts $table "part\tgroup\tdirection\tports\tmean_arrival_ps\tsetup_ps\thold_ps\ttop_share_ps\tendpoints"

for {set part 0} {$part < $parts} {incr part} {
    set mean [mean_arrival $part]

    foreach {group direction patterns} $groups {
        set pins [group_pins $part $patterns]
        set slack {}
        foreach kind {max min} {
            set ends [find_timing_paths -through $pins -path_delay $kind -group_path_count 10000 \
                          -endpoint_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                lappend slack -
                continue
            }
            lappend slack [format %.1f [get_property [lindex $ends 0] slack]]
            if {$kind ne "max"} continue

            set endpoints [llength $ends]
            set share {}
            foreach end $ends {
                set point [boundary_point [get_property $end points] $part $direction]
                if {$direction eq "input"} {
                    set used [expr {[point_value $point arrival] - $mean}]
                } else {
                    set period [sta::time_sta_ui [$end target_clk_time]]
                    set uncertainty [sta::time_sta_ui [expr {[$end target_clk_arrival] + [$end check_crpr] \
                                                             - [$end margin] - [$end data_required_time]}]]
                    set used [expr {$period + $mean - $uncertainty - [point_value $point required]}]
                }
                if {$share eq "" || $used > $share} { set share $used }
            }
        }
        if {[lindex $slack 0] eq "-"} {
            set share -
            set endpoints 0
        } else {
            set share [format %.1f $share]
        }
        puts $table [join [list $part $group $direction [join [port_names $pins] ,] \
                               [format %.1f $mean] {*}$slack $share $endpoints] \t]
    }
}
close $table
