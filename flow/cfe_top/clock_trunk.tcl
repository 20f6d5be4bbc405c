# =============================================================================
# clock_trunk.tcl : placed core_clk trunk along the spine
# =============================================================================

# =============================================================================
# Floorplan geometry
# =============================================================================
# Columns, spine and strips are found from the partitions' placements. The
# hub is the widest gap between two neighbouring partition columns.
proc trunk_geometry {} {
    set block [ord::get_db_block]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set die_top [expr {[$die yMax] / $scale}]
    set middle [expr {$die_top / 2}]
    set lower_top 0.0
    set upper_bottom $die_top
    set row_bottom $die_top
    set row_top 0.0
    set left_edge 1e9
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::part_master} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / $scale}]
        set y0 [expr {[$box yMin] / $scale}]
        set x1 [expr {[$box xMax] / $scale}]
        set y1 [expr {[$box yMax] / $scale}]
        if {$y0 < $middle} {
            set lower_top [expr {max($lower_top, $y1)}]
        } else {
            set upper_bottom [expr {min($upper_bottom, $y0)}]
        }
        set row_bottom [expr {min($row_bottom, $y0)}]
        set row_top [expr {max($row_top, $y1)}]
        set left_edge [expr {min($left_edge, $x0)}]
        set key [format %.3f $x0]
        dict set spans $key [list $x0 $x1]
        dict lappend members $key $inst
        if {$y0 >= $middle} { dict set upper $key 1 }
    }

    set keys [lsort -real [dict keys $spans]]
    set columns {}
    set widest 0.0
    for {set index 0} {$index < [llength $keys]} {incr index} {
        lassign [dict get $spans [lindex $keys $index]] x0 x1
        set column [list x [expr {($x0 + $x1) / 2}] parts [dict get $members [lindex $keys $index]] \
                        upper [dict exists $upper [lindex $keys $index]]]
        lappend columns $column
        if {$index + 1 < [llength $keys]} {
            set next [lindex [dict get $spans [lindex $keys [expr {$index + 1}]]] 0]
            if {$next - $x1 > $widest} {
                set widest [expr {$next - $x1}]
                set hub_x [expr {($x1 + $next) / 2}]
                set hub_after $index
            }
        }
    }
    set columns [linsert $columns [expr {$hub_after + 1}] [list x $hub_x parts {} upper 0 hub 1]]

    dict create columns $columns hub_x $hub_x \
        spine_y [expr {($lower_top + $upper_bottom) / 2}] \
        bottom_y [expr {$row_bottom / 2}] \
        top_y [expr {($row_top + $die_top) / 2}] \
        left_x [expr {$left_edge / 2}] \
        lower_y [expr {($row_bottom + $lower_top) / 2}] \
        upper_y [expr {($upper_bottom + $row_top) / 2}]
}

# =============================================================================
# Taps
# =============================================================================
# Logic taps sit on the spine, the bottom strip and the top strip at every
# column, on the left strip beside each row, and in the hub. Each tap is
# listed as {name column x y}.
proc trunk_tap_points {geometry} {
    set taps {}
    set spine_y [dict get $geometry spine_y]
    set index 0
    foreach column [dict get $geometry columns] {
        set x [dict get $column x]
        lappend taps [list spine_$index $index $x $spine_y]
        lappend taps [list bottom_$index $index $x [dict get $geometry bottom_y]]
        if {[dict get $column upper]} {
            lappend taps [list top_$index $index $x [dict get $geometry top_y]]
        }
        if {[dict exists $column hub]} {
            lappend taps [list hub_$index $index $x [dict get $geometry lower_y]]
        }
        incr index
    }
    set left_x [dict get $geometry left_x]
    lappend taps [list left_lower 0 $left_x [dict get $geometry lower_y]]
    lappend taps [list left_upper 0 $left_x [dict get $geometry upper_y]]
    return $taps
}

proc pin_location {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2 / $scale}]
}

proc nearest_column {geometry x} {
    set best 0
    set distance 1e9
    set index 0
    foreach column [dict get $geometry columns] {
        if {abs([dict get $column x] - $x) < $distance} {
            set distance [expr {abs([dict get $column x] - $x)}]
            set best $index
        }
        incr index
    }
    return $best
}

# Inserts a buffer ahead of the given pins and returns {instance input net}.
proc trunk_buffer {pins cell name x y} {
    set buffer [insert_buffer -load_pins $pins -buffer_cell $cell -location [list $x $y] \
                    -buffer_name $name -net_name $name]
    set inst [sta::sta_to_db_inst $buffer]
    list $inst [get_pins [get_full_name $buffer]/A] [[$inst findITerm Y] getNet]
}

# =============================================================================
# Trunk
# =============================================================================
# Returns a dict with the tap nets for the tree builder, and the branches
# that the balance step adjusts as {head input, sinks}: logic taps, the arms
# that drive them, and the heads of the partition and clock gate taps.
proc build_clock_trunk {clock_net} {
    set geometry [trunk_geometry]
    set columns [dict get $geometry columns]
    set spine_y [dict get $geometry spine_y]
    set taps [trunk_tap_points $geometry]

    # Sinks by kind
    set logic {}
    set gates {}
    set parts {}
    foreach pin [get_pins -of_objects [get_nets $clock_net]] {
        if {[get_property $pin direction] ne "input"} continue
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master getName] eq $::part_master} {
            lappend parts $pin
        } elseif {[string match ICG* [$master getName]]} {
            lappend gates $pin
        } else {
            lappend logic $pin
        }
    }

    # Register sinks to their nearest logic tap
    set members {}
    foreach pin $logic {
        lassign [pin_location $pin] x y
        set best {}
        set distance 1e9
        foreach tap $taps {
            lassign $tap name column tap_x tap_y
            set gap [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
            if {$gap < $distance} { set distance $gap; set best $name }
        }
        dict lappend members $best $pin
    }

    # Logic taps, then one arm a column that drives them
    set result [dict create tap_nets {} taps {} arms {} heads {}]
    set arm_loads {}
    foreach tap $taps {
        lassign $tap name column x y
        if {![dict exists $members $name]} continue
        lassign [trunk_buffer [dict get $members $name] $::trunk_tap_cell clk_tap_$name $x $y] inst input net
        dict lappend result tap_nets [$net getName]
        dict lappend result taps [list $input [dict get $members $name]]
        dict lappend arm_loads $column $input
    }
    set side_loads {}
    dict for {column loads} $arm_loads {
        set x [dict get [lindex $columns $column] x]
        lassign [trunk_buffer $loads $::trunk_arm_cell clk_arm_$column $x $spine_y] inst input net
        dict lappend result arms [list $input [concat {*}[lmap tap_input $loads {
            lindex [lsearch -inline -index 0 -exact [dict get $result taps] $tap_input] 1 }]]]
        dict lappend side_loads $column $input
    }

    # Partition and clock gate taps of every column
    foreach pin $parts {
        dict lappend part_groups [nearest_column $geometry [lindex [pin_location $pin] 0]] $pin
    }
    dict for {column pins} $part_groups {
        set x [dict get [lindex $columns $column] x]
        lassign [trunk_buffer $pins $::trunk_tap_cell clk_part_$column $x $spine_y] inst input net
        dict lappend result heads [list $input $pins]
        dict lappend side_loads $column $input
    }
    set gate_groups {}
    foreach pin $gates {
        dict lappend gate_groups [nearest_column $geometry [lindex [pin_location $pin] 0]] $pin
    }
    dict for {column pins} $gate_groups {
        set x [dict get [lindex $columns $column] x]
        lassign [trunk_buffer $pins $::trunk_tap_cell clk_gate_$column $x $spine_y] inst input net
        set gated {}
        foreach pin $pins {
            set gate [sta::sta_to_db_inst [$pin instance]]
            foreach iterm [$gate getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    dict lappend result tap_nets [[$iterm getNet] getName]
                    lappend gated {*}[get_pins -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == input"]
                }
            }
        }
        dict lappend result heads [list $input $gated]
        dict lappend side_loads $column $input
    }

    # The trunk runs along the spine from the hub with a repeater at every
    # column, which drives that column's taps and the next repeater out.
    set hub_index [lsearch -exact [lmap column $columns { dict exists $column hub }] 1]
    set hub_loads {}
    if {[dict exists $side_loads $hub_index]} { set hub_loads [dict get $side_loads $hub_index] }
    foreach side {west east} {
        set order {}
        for {set index 0} {$index < [llength $columns]} {incr index} {
            if {$index == $hub_index || ![dict exists $side_loads $index]} continue
            if {($side eq "west") == ($index < $hub_index)} { lappend order $index }
        }
        if {$side eq "east"} { set order [lreverse $order] }
        set outer {}
        foreach index $order {
            set loads [concat [dict get $side_loads $index] $outer]
            set x [dict get [lindex $columns $index] x]
            lassign [trunk_buffer $loads $::trunk_root_cell clk_trunk_$index $x $spine_y] inst input net
            set outer [list $input]
        }
        lappend hub_loads {*}$outer
    }

    # Root at the hub on the spine, fed from a buffer beside the clock port
    set hub_x [dict get $geometry hub_x]
    lassign [trunk_buffer $hub_loads $::trunk_root_cell clk_root $hub_x $spine_y] inst input net
    set port [[ord::get_db_block] findBTerm $clock_net]
    set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set port_box [$port getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2 / $scale}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2 / $scale}]
    trunk_buffer [list $input] $::trunk_root_cell clk_port $port_x [expr {max($port_y, 1.0)}]
    return $result
}

# =============================================================================
# Balance
# =============================================================================
# Rising arrival at a sink, midway between early and late. A partition's
# clock pin counts with the insertion delay of its timing view.
proc sink_arrival {pin corner insertion} {
    set value [clock_arrival $pin $corner]
    if {[[sta::sta_to_db_inst [$pin instance]] getMaster] eq [[ord::get_db] findMaster $::part_master]} {
        set value [expr {$value + $insertion}]
    }
    return $value
}

proc branch_arrival {sinks corner insertion} {
    set step [expr {max(1, [llength $sinks] / $::balance_samples)}]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $sinks]} {incr index $step} {
        set sum [expr {$sum + [sink_arrival [lindex $sinks $index] $corner $insertion]}]
        incr count
    }
    expr {$sum / $count}
}

# Every branch is brought to the latest branch's mean arrival by delay
# buffers ahead of its head. A buffer that leaves the gap larger than it was
# is taken out again.
proc balance_trunk_branches {branches corner estimate limit} {
    set insertion [partition_insertion $corner]
    set arrivals {}
    foreach branch $branches {
        lappend arrivals [branch_arrival [lindex $branch 1] $corner $insertion]
    }
    set target [tcl::mathfunc::max {*}$arrivals]
    set added {}
    foreach branch $branches arrival $arrivals {
        lassign $branch input sinks
        set gap [expr {$target - $arrival}]
        set name [get_full_name [$input instance]]
        set step 0
        while {$step < $limit && $gap >= $::balance_tolerance} {
            set buffer [insert_buffer -load_pins $input -buffer_cell $::balance_buffer \
                            -location [pin_location $input] -buffer_name ${name}_delay -net_name ${name}_delay]
            estimate_parasitics $estimate
            set after [expr {$target - [branch_arrival $sinks $corner $insertion]}]
            if {abs($after) > abs($gap)} {
                remove_buffers $buffer
                estimate_parasitics $estimate
                break
            }
            lappend added $buffer
            set input [get_pins [get_full_name $buffer]/A]
            set gap $after
            incr step
        }
        puts [format "trunk: %-28s %6.1f ps, %2d delay buffers, %6.1f ps from %.1f ps at %s" \
                  $name $arrival $step $gap $target $corner]
    }
    foreach buffer $added { set_dont_touch $buffer }
    return [llength $added]
}
