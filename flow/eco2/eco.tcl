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

# Brackets in a register's name are escaped in the database, as the
# release's are, so that the DEF and the netlist name it alike.
proc eco2_new_inst {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco2: no master $master_name" }
    set inst [odb::dbInst_create [ord::get_db_block] $master [string map {[ \\[ ] \\]} $name]]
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
        # Clock buffers stay where the tree put them.
        set clock_cell 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_cell 1 }
        }
        if {$clock_cell} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
            continue
        }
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

# New registers are clocked by leaf buffers of their own, one for every
# group of up to leaf_size new registers that lie close together. Each new
# buffer copies the release leaf buffer nearest to its group and hangs on that
# buffer's input net, so it sits at the same depth of the tree as its
# neighbours. Each register takes the scan enable of the nearest release flop.
proc eco2_clock_flops {block flops leaf_size} {
    set leaves {}
    set enables {}
    set new [dict create]
    foreach flop $flops { dict set new [$flop getName] 1 }
    set seen [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[dict exists $new [$inst getName]]} continue
        lappend enables $inst
        set clk [[$inst findITerm CLK] getNet]
        if {$clk eq "NULL" || ![eco2_ungated $clk] || [dict exists $seen [$clk getName]]} continue
        dict set seen [$clk getName] 1
        foreach iterm [$clk getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend leaves [list $driver [$input getNet]] }
            }
        }
    }
    if {[llength $leaves] == 0} { error "eco2: no ungated leaf buffer found" }

    set left $flops
    set buffers {}
    set count 0
    while {[llength $left]} {
        set first [lindex $left 0]
        lassign [$first getLocation] fx fy
        set ranked {}
        foreach flop $left {
            lassign [$flop getLocation] x y
            lappend ranked [list [expr {abs($x - $fx) + abs($y - $fy)}] $flop]
        }
        set ranked [lsort -integer -index 0 $ranked]
        set group {}
        foreach entry [lrange $ranked 0 [expr {$leaf_size - 1}]] { lappend group [lindex $entry 1] }
        set rest {}
        foreach entry [lrange $ranked $leaf_size end] { lappend rest [lindex $entry 1] }
        set left $rest

        set sx 0
        set sy 0
        foreach flop $group {
            lassign [$flop getLocation] x y
            incr sx $x
            incr sy $y
        }
        set cx [expr {$sx / [llength $group]}]
        set cy [expr {$sy / [llength $group]}]
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign [[lindex $leaf 0] getLocation] x y
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        lassign $best model parent
        incr count
        set buffer [eco2_new_inst [[$model getMaster] getName] "eco2_clock_leaf_$count"]
        set net [odb::dbNet_create $block "eco2_clock_leaf_net_$count"]
        $net setSigType CLOCK
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $parent }
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        foreach flop $group { [$flop findITerm CLK] connect $net }
    }

    foreach flop $flops {
        lassign [$flop getLocation] fx fy
        set best ""
        set best_distance 0
        foreach inst $enables {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    }
    return $buffers
}
