# =============================================================================
# eco.tcl : database edits for a functional ECO by register name
# =============================================================================

# Instance names in the database keep the escapes of the netlist, so names
# are compared with their backslashes taken out.
proc eco1_find_inst {pattern} {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $glob [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco: $pattern matches [llength $found] instances" }
    return [lindex $found 0]
}

proc eco1_pin_net {pattern pin} {
    set inst [eco1_find_inst $pattern]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}

# Pins reached from an iterm through buffers and inverters.
proc eco1_reached_pins {iterm} {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return [list [[$iterm getMTerm] getName]] }
    set pins {}
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach load [[$out getNet] getITerms] {
            if {[$load isInputSignal]} { lappend pins {*}[eco1_reached_pins $load] }
        }
    }
    return $pins
}

# Functional loads of a register output, as iterms. Scan inputs stay on the
# chain, also where repair put hold buffers ahead of them.
proc eco1_loads {pattern pin} {
    set net [eco1_pin_net $pattern $pin]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set reached [eco1_reached_pins $iterm]
        set scan [llength [lsearch -all -exact $reached SI]]
        if {$scan == [llength $reached]} continue
        if {$scan > 0} { error "eco: [[$iterm getInst] getName] on [$net getName] feeds a scan input and logic" }
        lappend loads $iterm
    }
    return $loads
}

proc eco1_move_loads {loads net} {
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

proc eco1_drive_pin {pattern pin net} {
    set iterm [[eco1_find_inst $pattern] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

proc eco1_new_cell {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    return [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc eco1_output_net {inst pin name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    [$inst findITerm $pin] connect $net
    return $net
}

# A new register is a scan flop from the start. It takes the clock leaf and
# scan enable of the release register beside which it is placed.
proc eco1_new_flop {name beside} {
    set neighbour [eco1_find_inst $beside]
    set flop [eco1_new_cell $::eco1_scan_flop $name]
    foreach pin {CLK SE} {
        [$flop findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
    }
    lassign [$neighbour getLocation] x y
    $flop setLocation $x $y
    return $flop
}

# Each net's pins and their places, to find the nets that need new wires.
proc eco1_net_pins {block} {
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

proc eco1_reroute_changed {block before} {
    set rerouted 0
    dict for {name places} [eco1_net_pins $block] {
        if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    return $rerouted
}

# Master and place of every cell, to count what the ECO added, removed,
# resized and moved.
proc eco1_cells {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|DECAP)} $master]} continue
        dict set cells [$inst getName] [list $master [$inst getLocation]]
    }
    return $cells
}

# New cells start at the mean place of the cells that they connect to.
# Cells fed only by other new cells take their place from those, so the
# mean is taken three times.
proc eco1_seed_places {insts} {
    set new [dict create]
    foreach inst $insts { dict set new [$inst getName] 1 }
    for {set pass 0} {$pass < 3} {incr pass} {
        foreach inst $insts {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer eq $inst} continue
                    if {$pass == 0 && [dict exists $new [$peer getName]]} continue
                    lassign [$peer getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs] == 0} continue
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
        }
    }
    foreach inst $insts { $inst setPlacementStatus PLACED }
}

# Legal places for the movable cells while every other cell is held where
# it stands.
proc eco1_legalize {block movable} {
    set free [dict create]
    foreach inst $movable { dict set free [$inst getName] 1 }
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $free [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set status [catch {detailed_placement} message]
    foreach inst $held { $inst setPlacementStatus PLACED }
    if {$status} {
        puts "eco: legalization with every other cell held failed ($message), so neighbours may move"
        detailed_placement -max_displacement 10
    }
}

# Chain of every scan flop, found by walking each chain from its scan_in
# port through buffers and inverters.
proc eco1_chains {block count} {
    set member [dict create]
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        while 1 {
            set next ""
            set nets [list $net]
            while {[llength $nets]} {
                set nets [lassign $nets current]
                foreach iterm [$current getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                        foreach out [$inst getITerms] {
                            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                        }
                    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                        set next $inst
                    }
                }
            }
            if {$next eq "" || [dict exists $member [$next getName]]} break
            dict set member [$next getName] $chain
            incr length
            set net [[$next findITerm QN] getNet]
        }
        lappend lengths $length
    }
    return [list $member $lengths]
}

# Each new scan flop joins the shortest chain at the time, so the lengths
# stay within one flop of each other, and goes into it right ahead of the
# nearest flop of that chain.
proc eco1_stitch {block flops chains} {
    lassign [eco1_chains $block $chains] member lengths
    foreach flop $flops {
        set shortest [tcl::mathfunc::min {*}$lengths]
        lassign [$flop getLocation] fx fy
        set best ""
        set best_distance 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $member $name]} continue
            if {[lindex $lengths [dict get $member $name]] != $shortest} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        # The flop takes best's SI net, and its own QN net becomes best's SI.
        set chain [dict get $member [$best getName]]
        set si_net [[$best findITerm SI] getNet]
        [$best findITerm SI] disconnect
        [$flop findITerm SI] connect $si_net
        [$best findITerm SI] connect [[$flop findITerm QN] getNet]
        dict set member [$flop getName] $chain
        lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
        puts [format "eco: %s stitched into chain %d ahead of %s, %.1f um away" [$flop getName] $chain [$best getName] \
            [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
    }
    puts "eco: chain lengths $lengths"
}
