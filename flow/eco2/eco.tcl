# =============================================================================
# eco.tcl : database edits of ECO 2, by instance and net name
# =============================================================================

# Instance and net names keep the escapes of the netlist in the database, so
# both are looked up with their backslashes taken out.
proc eco2_index {block} {
    array unset ::eco2_insts
    array unset ::eco2_nets
    foreach inst [$block getInsts] { set ::eco2_insts([string map {\\ {}} [$inst getName]]) $inst }
    foreach net [$block getNets] { set ::eco2_nets([string map {\\ {}} [$net getName]]) $net }
}

proc eco2_inst {name} {
    if {![info exists ::eco2_insts($name)]} { error "eco2: no instance $name" }
    return $::eco2_insts($name)
}

proc eco2_find_net {name} {
    if {![info exists ::eco2_nets($name)]} { error "eco2: no net $name" }
    return $::eco2_nets($name)
}

proc eco2_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "eco2: net $name exists already" }
    set ::eco2_nets($name) $net
}

# Pins of value 1'b0 or 1'b1 take a new tie cell of their own.
proc eco2_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco2: [$inst getName] has no pin $pin" }
    if {$net_name in {1'b0 1'b1}} {
        set master [expr {$net_name eq "1'b1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
        set tie [eco2_new_inst $master "eco2_tie_[incr ::eco2_ties]"]
        set net [odb::dbNet_create [ord::get_db_block] "eco2_tie_net_$::eco2_ties"]
        [$tie findITerm [expr {$net_name eq "1'b1" ? "H" : "L"}]] connect $net
        lappend ::eco2_new_cells $tie
    } else {
        set net [eco2_find_net $net_name]
    }
    $iterm connect $net
}
set ::eco2_ties 0

proc eco2_new_inst {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco2: no master $master_name" }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} { error "eco2: instance $name exists already" }
    set ::eco2_insts($name) $inst
    return $inst
}

proc eco2_cell {master_name name pins} {
    set inst [eco2_new_inst $master_name $name]
    foreach {pin net} $pins { eco2_pin $inst $pin $net }
    return $inst
}

# A new register is a scan flop from the start. Its clock leaf, scan enable
# and chain place are chosen after placement.
proc eco2_flop {master_name name pins} {
    set inst [eco2_new_inst $master_name $name]
    foreach {pin net} $pins { eco2_pin $inst $pin $net }
    return $inst
}

proc eco2_reconnect {name pin net_name} {
    set inst [eco2_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco2: $name has no pin $pin" }
    $iterm disconnect
    eco2_pin $inst $pin $net_name
}

proc eco2_remove {name} {
    set inst [eco2_inst $name]
    odb::dbInst_destroy $inst
    unset ::eco2_insts($name)
    incr ::eco2_removed
}

# Nets that the edits left with no pin at all
proc eco2_drop_empty_nets {block} {
    set dropped 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            incr dropped
        }
    }
    return $dropped
}

# Cells that may move: the new ones, and the release's standard cells inside
# the boxes around them. Every other cell is held while the new cells are
# placed, and released afterwards.
proc eco2_hold_outside {block boxes movable} {
    set free [dict create]
    foreach inst $movable { dict set free [$inst getName] 1 }
    set held {}
    set released {}
    foreach inst [$block getInsts] {
        if {[dict exists $free [$inst getName]]} continue
        if {[$inst getPlacementStatus] ni {PLACED}} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        lassign [$inst getLocation] x y
        set inside 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1; break }
        }
        if {$inside} {
            lappend released $inst
        } else {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    return [list $held $released]
}

# A box around the seeded places of the new cells of each half of the core,
# one half for each port's pair of banks.
proc eco2_boxes {block insts margin} {
    set core [$block getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set boxes {}
    foreach side {west east} {
        set xs {}
        set ys {}
        foreach inst $insts {
            lassign [$inst getLocation] x y
            if {($side eq "west") != ($x < $middle)} continue
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] == 0} continue
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        # The box holds the middle 90% of the seeds and the margin.
        set low [expr {[llength $xs] / 20}]
        set high [expr {[llength $xs] - 1 - [llength $xs] / 20}]
        lappend boxes [list [expr {max([$core xMin], [lindex $xs $low] - $margin)}] \
                            [expr {max([$core yMin], [lindex $ys $low] - $margin)}] \
                            [expr {min([$core xMax], [lindex $xs $high] + $margin)}] \
                            [expr {min([$core yMax], [lindex $ys $high] + $margin)}]]
    }
    return $boxes
}

# A clock net reached from the clock port through buffers and inverters
# alone, and not through a clock gate
proc eco2_ungated {net} {
    set name [$net getName]
    if {[info exists ::eco2_ungated_nets($name)]} { return $::eco2_ungated_nets($name) }
    set result 0
    if {[llength [$net getBTerms]] > 0} {
        set result 1
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$inst getMaster] getName]]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set result [eco2_ungated [$input getNet]] }
                }
            }
        }
    }
    set ::eco2_ungated_nets($name) $result
    return $result
}

# Each new flop takes the clock leaf and scan enable of the nearest release
# flop on the same clock whose leaf has room, so that no leaf gains more
# than leaf_room sinks.
proc eco2_clock_flops {block flops leaf_room} {
    set sinks {}
    set new [dict create]
    foreach flop $flops { dict set new [$flop getName] 1 }
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[dict exists $new [$inst getName]]} continue
        set clk [[$inst findITerm CLK] getNet]
        if {$clk eq "NULL" || ![eco2_ungated $clk]} continue
        lappend sinks [list $inst $clk]
    }
    set added [dict create]
    foreach flop $flops {
        lassign [$flop getLocation] fx fy
        set best ""
        set best_distance 0
        foreach entry $sinks {
            lassign $entry inst clk
            if {[dict exists $added [$clk getName]] && [dict get $added [$clk getName]] >= $leaf_room} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $entry
                set best_distance $distance
            }
        }
        lassign $best inst clk
        [$flop findITerm CLK] connect $clk
        [$flop findITerm SE] connect [[$inst findITerm SE] getNet]
        dict incr added [$clk getName]
    }
    return [dict size $added]
}
