# =============================================================================
# settings.tcl : cfe_top layout settings by stage
# =============================================================================

source [file join [file dirname [info script]] .. common flow.tcl]

set top_dir      $::env(TOP_DIR)
set platform_dir $::env(PLATFORM_DIR)
set part_master  cfe_part

# =============================================================================
# Views
# =============================================================================
proc read_top_physical {} {
    read_physical
    read_lef $::env(PART_LEF)
}

# One corner, or several with each library read for its own corner.
proc read_top_libraries {corners} {
    read_libraries $corners
    if {[llength $corners] == 1} {
        read_liberty $::env(PART_LIB_[string toupper $corners])
        return
    }
    foreach corner $corners {
        read_liberty -corner $corner $::env(PART_LIB_[string toupper $corner])
    }
}

proc load_top_stage {odb {corners ss}} {
    read_top_libraries $corners
    read_db $odb
    read_sdc $::env(TOP_SDC_FUNC)
    set_layer_parasitics
    set_dont_use $::env(DONT_USE_CELLS)
}

# Stages after the tree count port budgets from the tree's mean arrival.
proc load_top_built {odb {corners ss}} {
    set ::clock_tree_built 1
    load_top_stage $odb $corners
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Floorplan
# =============================================================================
set site_name      asap7sc7p5t
set row_height     0.270
set site_width     0.054
set tap_master     TAPCELL_ASAP7_75t_L

# Partition columns start on a grid of whole sites and M5 tracks (0.432 um)
# and of whole rows in y. The floorplan then moves each column by a few sites
# until the pins of its copies are on track.
set macro_grid_x   0.432
set macro_grid_y   0.270

# Strips of top-level rows hold the port buffers and landing registers.
set strip_left     10.0
set strip_bottom   10.0

# Plain channels between neighbouring partitions, in both rows of the left
# leg and between u_part6 and u_part7.
set channel        8.0
set channel_limit  12.0

# The spine holds the station registers and carries the client,
# configuration and status buses along the legs. At half use, 20 um of M4
# and M6 tracks hold about 360 of those wires, the rest cross the partitions
# on M6. The floorplan raises the height if the stations need more.
set spine_least    20.0
set spine_limit    30.0

# Space between the right edge of column 2 and the notch.
set notch_margin_least 8.0

set macro_halo     1.08

# Partitions by column and row: {instance column row orientation}.
# Row "upper" sits on the spine from above, "corner" and "lower" from below.
set partitions {
    u_part0 0 upper  R0
    u_part1 0 corner MX
    u_part2 1 upper  R0
    u_part3 1 corner MX
    u_part4 2 upper  R0
    u_part5 2 corner MX
    u_part6 4 lower  MX
    u_part7 5 lower  R180
}

# =============================================================================
# Pins
# =============================================================================
# Left and right edges take horizontal layers, top and bottom edges vertical
# ones (ASAP7: M4 and M6 horizontal, M5 and M7 vertical).
set pin_layer_side M4
set pin_layer_end  M5
set pin_corner_keep 2.0

# Client ports whose partition sits in the upper leg.
set client_upper_ports {0 1 4 5 8 9}
set client_lower_ports {2 3 6 7 10 11 12 13 14 15}

# =============================================================================
# Power grid
# =============================================================================
# Static drop is counted from the bumps, and each partition draws about
# 63 mA a rail through its M5 pins, so every level from M5 to M9 is
# strapped at 5.4 um. M8 and M9 carry only supply, so their wide straps
# cost no tracks.
set pdn_m5_width     0.12
set pdn_m5_pitch     5.4
set pdn_m6_width     0.544
set pdn_m6_pitch     5.4
set pdn_m6_vss_step  0.848
set pdn_m7_width     0.544
set pdn_m7_pitch     5.4
set pdn_m89_width    1.6
set pdn_m89_spacing  1.1
set pdn_m89_pitch    5.4

# Cut pitches that keep pdngen's via arrays within the V6 and V8 spacing.
set pdn_v6_cut_pitch 0.078
set pdn_v8_cut_pitch 0.114

# =============================================================================
# Routing layers
# =============================================================================
set signal_layers  M2-M7
set clock_layers   M4-M7
set supply_only_layers {M8 M9}

# =============================================================================
# Scan
# =============================================================================
set scan_flop_pattern {^DFFHQNx([123])_ASAP7_75t_(L|SL)$}
set scan_flop_target  SDFHx%s_ASAP7_75t_L
set clock_gate_swap   {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L}

# The synchronizers stay off the chains, so no chain ends on a first stage.
set scan_exclude      {*u_sync*}

# Chains 16 to 18 take the core_clk flops, chain 19 the apb_pclk flops.
set scan_chains       {core_clk {16 17 18} apb_pclk {19}}
set scan_out_cell     u_scan_out%d
set scan_out_master   AND2x2_ASAP7_75t_L
set scan_band         5.0

# =============================================================================
# Placement
# =============================================================================
set place_density  0.55
set tap_distance   25
set port_buffer    BUFx4_ASAP7_75t_L

# =============================================================================
# Clock trees
# =============================================================================
set cts_corners      {ss ff}
set cts_wire_layer   M6
set cts_root_buffer  BUFx24_ASAP7_75t_L
set cts_buffers      {BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_max_skew     25

set clock_structure  [expr {[info exists ::env(TOP_CLOCK_STRUCTURE)] ? $::env(TOP_CLOCK_STRUCTURE) : "tree"}]

# The core_clk trunk runs along the spine from a root at the hub. Its taps
# drive the partitions' clock pins directly and the registers through trees
# of their own, so launch and capture share the trunk.
set trunk_root_cell  BUFx24_ASAP7_75t_L
set trunk_arm_cell   BUFx16f_ASAP7_75t_L
set trunk_tap_cell   BUFx12_ASAP7_75t_L
set balance_samples  40

# Repair keeps this much hold slack everywhere, in ps, beyond the SDC's 8 ps.
set cts_hold_margin  5

# The port budgets count from the mean clock arrival at the registers. The
# flow sees only the top's own registers, while sign-off reads the layout
# flat and takes the partitions' registers into the mean as well, which
# puts it about 6 ps earlier at FF. Registers that take an input port keep
# that much more hold slack, as extra hold uncertainty on their clock pins.
set port_hold_margin 8
set hold_uncertainty 8

# Clock pins of the registers that an input port reaches, past the scan,
# clock and reset inputs.
proc port_landing_clock_pins {} {
    set skipped {scan_en scan_mode core_rst_n apb_presetn}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend skipped [get_full_name $source] }
    }
    set pins {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $skipped || [string match scan_in* $name]} continue
        foreach end [get_fanout -from $port -endpoints_only -only_cells] {
            set clock_pin [get_pins -quiet [get_full_name $end]/CLK]
            if {[llength $clock_pin]} { lappend pins [get_full_name $clock_pin] }
        }
    }
    get_pins [lsort -unique $pins]
}

# Scan inputs of the top's flops and of the partitions.
proc scan_input_pins {} {
    set pins {}
    foreach pin [get_pins -of_objects [concat [all_registers -cells] [get_cells u_part*]]] {
        if {[regexp {/(SI|scan_in\[[0-9]+\])$} [get_full_name $pin]]} { lappend pins $pin }
    }
    return $pins
}

# The platform bars the weak *xp* cells, and with them the kit's delay
# cells. Hold repair may use those, since one gives a hold path the delay
# of several buffers.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Hold repair in two passes. The port margin is applied while hold at the
# scan inputs is left out, because the chains from neighbouring flops need
# none. The second pass repairs every path, shift paths included, without
# it. Ends that already meet the margin get no padding of their own. This
# lives in the flow only and never reaches the SDC that sign-off reads.
proc repair_hold {margin} {
    unset_dont_use [get_lib_cells $::hold_delay_cells]
    set clock_pins [port_landing_clock_pins]
    set scan_inputs [scan_input_pins]
    puts "hold: [llength $clock_pins] registers take input ports, [llength $scan_inputs] scan inputs"
    set_false_path -hold -to $scan_inputs
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::port_hold_margin}] $clock_pins
    repair_timing -hold -hold_margin $margin -hold_missed_only
    unset_path_exceptions -hold -to $scan_inputs
    unset_clock_uncertainty -hold $clock_pins
    repair_timing -hold -hold_margin $margin -hold_missed_only
    set_dont_use [get_lib_cells $::hold_delay_cells]
}

# The partitions' registers are brought to the mean clock arrival of the
# top's own registers, one delay buffer at a time at their clock pins. A
# buffer that leaves the gap larger than it was is taken out again.
set balance_buffer    BUFx4_ASAP7_75t_L
set balance_tolerance 8
set balance_steps     4

# Middle of the partition's internal insertion delay at a sharp edge, from
# the min and max clock tree paths of its timing view (third table entry).
proc partition_insertion {corner} {
    set channel [open $::env(PART_LIB_[string toupper $corner])]
    set text [read $channel]
    close $channel
    set sum 0.0
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path" $text]
        if {$at < 0} { error "balance: no ${kind}_clock_tree_path in the $corner view" }
        regexp -start $at {values\("([^"]+)"\)} $text -> values
        set sum [expr {$sum + [lindex [split $values ,] 2]}]
    }
    expr {$sum / 2}
}

# Rising clock arrival at a pin in one corner, midway between early and late.
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "balance: no rising core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# The target is the mean arrival at the top's registers, as the port
# budgets take it.
proc balance_partition_clocks {corner estimate} {
    set target [mean_clock_arrival core_clk $corner]
    set insertion [partition_insertion $corner]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::part_master} continue
        set name [$inst getName]
        set pin [get_pins $name/core_clk]
        set gap [expr {$target - [clock_arrival $pin $corner] - $insertion}]
        for {set step 0} {$step < $::balance_steps && $gap >= $::balance_tolerance} {incr step} {
            set buffer [insert_buffer -load_pins $pin -buffer_cell $::balance_buffer \
                            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
            estimate_parasitics $estimate
            set after [expr {$target - [clock_arrival $pin $corner] - $insertion}]
            if {abs($after) > abs($gap)} {
                remove_buffers $buffer
                estimate_parasitics $estimate
                break
            }
            set_dont_touch $buffer
            set gap $after
        }
        puts [format "balance: %s %d buffers, %.1f ps from the top's mean of %.1f ps at %s" \
                  $name $step $gap $target $corner]
    }
}

# =============================================================================
# Routing
# =============================================================================
set route_adjustment 0.25

# Hold left after detailed routing is repaired on extracted wires, to this
# margin in ps beyond the SDC's uncertainty.
set route_hold_margin 2

# =============================================================================
# Fill
# =============================================================================
# Plain filler only, because decap cells dropped in after routing can break
# spacing to the wires.
set fill_cells {}
foreach vt {L SL} {
    lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# =============================================================================
# Parasitics
# =============================================================================
proc set_layer_parasitics {} {
    source $::platform_dir/setRC.tcl
    # The platform gives M8 and M9 no resistance, so a drop analysis would
    # stop. The values are the kit's extraction rules.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# =============================================================================
# Grade
# =============================================================================
# Speed grade settings, read last
if {[info exists ::env(TOP_GRADE_SETTINGS)] && $::env(TOP_GRADE_SETTINGS) ne ""} {
    source $::env(TOP_GRADE_SETTINGS)
}
