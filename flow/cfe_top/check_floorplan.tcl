# =============================================================================
# check_floorplan.tcl : placed cfe_top against its floorplan targets
# =============================================================================

source $::env(CHECK_SETTINGS)

set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$top_dir/5_place.odb"}]
read_top_physical
read_db $check_db

set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [$block getDbUnitsPerMicron]

set failures 0
proc result {ok item detail} {
    if {!$ok} { incr ::failures }
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}
proc um {value} { expr {round($value * $::dbu)} }
proc microns {value} { format %.3f [expr {$value / double($::dbu)}] }

# =============================================================================
# Outline
# =============================================================================
set die [$block getDieArea]
set W [$die dx]
set H [$die dy]
set half [expr {$H / 2}]
result [expr {[$die xMin] == 0 && [$die yMin] == 0 && $W == 2 * $H}] outline \
    "W [microns $W] H [microns $H] um"

# Interior overlap with the notch, x > H and y > H/2.
proc in_notch {x1 y1 x2 y2} {
    expr {$x2 > $::H && $y2 > $::half && $x1 < $::W && $y1 < $::H}
}
# Pins may not even touch the notch edges.
proc on_notch {x1 y1 x2 y2} {
    expr {$x2 >= $::H && $y2 >= $::half}
}

# =============================================================================
# Notch
# =============================================================================
set hits {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend hits [$inst getName] }
}
result [expr {![llength $hits]}] notch_instances "[llength $hits] [lrange $hits 0 4]"

set hits {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend hits [$row getName] }
}
result [expr {![llength $hits]}] notch_rows "[llength $hits] [lrange $hits 0 4]"

set hits {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[on_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend hits [$bterm getName] }
        }
    }
}
result [expr {![llength $hits]}] notch_pins "[llength $hits] [lrange $hits 0 4]"

set hits 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[in_notch [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} { incr hits }
        }
    }
}
result [expr {!$hits}] notch_special_wires "$hits shapes"

# Regular wires, and which layers they use.
set shape [odb::dbShape]
set hits 0
set wire_layers {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[in_notch [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} { incr hits }
        set layer [$shape getTechLayer]
        if {$layer ne "NULL"} { dict incr wire_layers [$layer getName] }
    }
}
result [expr {!$hits}] notch_wires "$hits shapes"

# =============================================================================
# Partitions
# =============================================================================
# The pin edge is where the instance's signal pins lie after its orientation.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set x1 [$box xMax]; set y1 [$box yMax]; set x2 [$box xMin]; set y2 [$box yMin]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set x1 [expr {min($x1, [$pin xMin])}]; set y1 [expr {min($y1, [$pin yMin])}]
        set x2 [expr {max($x2, [$pin xMax])}]; set y2 [expr {max($y2, [$pin yMax])}]
    }
    if {$y2 <= [$box yMin] + [um 1]} { return south }
    if {$y1 >= [$box yMax] - [um 1]} { return north }
    if {$x2 <= [$box xMin] + [um 1]} { return west }
    if {$x1 >= [$box xMax] - [um 1]} { return east }
    return none
}

set spine_bottoms {}
foreach {name column row orient} $partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { result 0 partition_$name "missing"; continue }
    set box  [$inst getBBox]
    set edge [pin_edge $inst]
    set box_of($name) $box
    set column_of($name) $column
    set row_of($name) $row
    set placed [$inst getOrient]
    if {$row eq "upper"} {
        set ok [expr {$edge eq "south" && [$box yMin] == $half && [$box xMax] <= $H}]
    } else {
        set ok [expr {$edge eq "north" && [$box yMax] < $half}]
        lappend spine_bottoms [$box yMax]
    }
    set ok [expr {$ok && $placed eq $orient && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    result $ok partition_$name "column $column $row $placed pins $edge at [microns [$box xMin]] [microns [$box yMin]]"
}

# Mirrored pairs in the left leg share a column.
foreach {upper corner} {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5} {
    if {![info exists box_of($upper)] || ![info exists box_of($corner)]} continue
    result [expr {[$box_of($upper) xMin] == [$box_of($corner) xMin]}] pair_$upper$corner \
        "x [microns [$box_of($upper) xMin]] and [microns [$box_of($corner) xMin]]"
}

# =============================================================================
# Spine, strips and channels
# =============================================================================
set spine_bottom [tcl::mathfunc::max {*}$spine_bottoms]
set spine [expr {$half - $spine_bottom}]
set even [expr {[tcl::mathfunc::min {*}$spine_bottoms] == $spine_bottom}]
result [expr {$even && $spine >= [um $spine_least] && $spine <= [um $spine_limit]}] spine \
    "[microns $spine] um below H/2 = [microns $half], limits $spine_least to $spine_limit"

set above 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $H && [$box yMax] > $half} { incr above }
}
result [expr {!$above}] spine_lower_leg "$above cells above H/2 in the lower leg"

set left   [tcl::mathfunc::min {*}[lmap n [array names box_of] {$box_of($n) xMin}]]
set bottom [tcl::mathfunc::min {*}[lmap n [array names box_of] {$box_of($n) yMin}]]
set top    [expr {$H - [tcl::mathfunc::max {*}[lmap n [array names box_of] {$box_of($n) yMax}]]}]
result [expr {$left >= [um $strip_left] && $bottom >= [um $strip_bottom] && $top >= [um $strip_bottom]}] strips \
    "left [microns $left] bottom [microns $bottom] top [microns $top] um"

foreach {one two} {u_part0 u_part2 u_part2 u_part4 u_part1 u_part3 u_part3 u_part5 u_part6 u_part7} {
    if {![info exists box_of($one)] || ![info exists box_of($two)]} continue
    set gap [expr {[$box_of($two) xMin] - [$box_of($one) xMax]}]
    result [expr {$gap > 0 && $gap <= [um $channel_limit]}] channel_$one$two "[microns $gap] um, limit $channel_limit"
}

# =============================================================================
# Pins
# =============================================================================
proc layer_direction {name} { [[$::block getTech] findLayer $name] getDirection }

# Edge, position along it and layer of each port.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} { set pin_edge($name) none; continue }
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == 0}       { set edge left;   set along $y } \
    elseif {[$box xMax] == $W}  { set edge right;  set along $y } \
    elseif {[$box yMin] == 0}   { set edge bottom; set along $x } \
    elseif {[$box yMax] == $H}  { set edge top;    set along $x } \
    else                        { set edge inside; set along 0 }
    set pin_edge($name) $edge
    set pin_along($name) $along
    set pin_layer($name) $layer
    lappend edge_pins($edge,$layer) $along
}

proc port_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} { return $index }
    return 0
}

set bad {}
foreach name [array names pin_edge] {
    set edge $pin_edge($name)
    set ok 1
    switch -glob $name {
        client_* {
            set index [port_index $name]
            set port [expr {[string match client_data* $name] ? $index / 32 : $index}]
            set upper [expr {$port in $client_upper_ports}]
            set ok [expr {$edge eq "left" && ($upper ? $pin_along($name) > $half : $pin_along($name) < $half)}]
        }
        map_* {
            set index [port_index $name]
            switch -glob $name {
                map_blk_data* { set k [expr {$index / 66}] }
                map_fill*     { set k [expr {$index / 16}] }
                map_proto*    { set k [expr {$index / 4}] }
                default       { set k $index }
            }
            set box $box_of(u_part$k)
            set ok [expr {$edge eq "bottom" && $pin_along($name) >= [$box xMin] && $pin_along($name) <= [$box xMax]}]
        }
        apb_* - scan_* {
            set ok [expr {$edge eq "top" && $pin_along($name) < $H}]
        }
        core_clk - core_rst_n {
            set ok [expr {$edge eq "bottom" && $pin_along($name) > [$box_of(u_part5) xMax] \
                              && $pin_along($name) < [$box_of(u_part6) xMin]}]
        }
        default { set ok 0 }
    }
    if {$edge ne "none" && $edge ne "inside"} {
        set direction [layer_direction $pin_layer($name)]
        set wanted [expr {$edge in {left right} ? "HORIZONTAL" : "VERTICAL"}]
        if {$direction ne $wanted || $pin_layer($name) in $supply_only_layers} { set ok 0 }
    }
    if {!$ok} { lappend bad "$name ($edge)" }
}
result [expr {![llength $bad]}] pin_sides "[array size pin_edge] ports, [llength $bad] misplaced [lrange $bad 0 4]"

set tight {}
foreach key [array names edge_pins] {
    lassign [split $key ,] edge layer
    if {$edge in {none inside}} continue
    set pitch [[$tech findLayer $layer] getPitch]
    set positions [lsort -integer $edge_pins($key)]
    for {set i 1} {$i < [llength $positions]} {incr i} {
        if {[lindex $positions $i] - [lindex $positions $i-1] < 2 * $pitch} { lappend tight "$edge $layer" ; break }
    }
}
result [expr {![llength $tight]}] pin_pitch "two tracks or more apart, [llength $tight] edges closer: $tight"

# =============================================================================
# Routing layers
# =============================================================================
set top_signal [lindex [split $signal_layers -] end]
set top_level  [[$tech findLayer $top_signal] getRoutingLevel]
set settings_ok [expr {$top_signal eq "M7" && $supply_only_layers eq {M8 M9}}]
result $settings_ok layer_settings "signal $signal_layers, supply only $supply_only_layers"

set high {}
dict for {layer count} $wire_layers {
    set routing [$tech findLayer $layer]
    if {[$routing getType] eq "ROUTING" && [$routing getRoutingLevel] > $top_level} { lappend high "$layer $count" }
}
foreach name [array names pin_layer] {
    if {[[$tech findLayer $pin_layer($name)] getRoutingLevel] > $top_level} { lappend high "pin $name" }
}
set supply_misuse 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $supply_only_layers} { incr supply_misuse }
        }
    }
}
result [expr {![llength $high] && !$supply_misuse}] signal_layers \
    "signal wires and pins up to $top_signal, [llength $high] above [lrange $high 0 3], $supply_misuse signal shapes on $supply_only_layers"

set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL"} { dict set supply_layers [$layer getName] 1 }
        }
    }
}
set mesh [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}]
result $mesh supply_mesh "supply layers [lsort [dict keys $supply_layers]]"

# =============================================================================
# Figures
# =============================================================================
set cell_area 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    incr cells
}
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
puts [format "figures: %d cells, %.0f um2 of cells in %.0f um2 of rows, utilization %.1f %%" \
    $cells [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100 * $cell_area / $row_area}]]

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
