# =============================================================================
# scan_order.tcl : top scan chains stitched again in clock tree order
# =============================================================================

# Scan flops of one clock in the order of a depth-first walk of its tree,
# through its buffers, inverters and clock gates. Children of a net are taken west to east, and the flops of each leaf in
# bands of the given height, west to east and back, so that neighbours in a
# chain share their clock path as far down as they can.
proc clock_tree_order {clock band} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set wanted [dict create]
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} { dict set wanted [$inst getName] $inst }
    }

    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set stack [list [[$block findBTerm [get_full_name $source]] getNet]]
    set order {}
    set seen [dict create]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1

        set leaves {}
        set children {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $wanted [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lassign [$inst getLocation] x y
                set row [expr {int($y / ($band * $dbu))}]
                lappend leaves [list $row [expr {$row % 2 ? -$x : $x}] $inst]
                continue
            }
            if {![regexp {^(BUF|INV|ICG)} $master]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend children [list [lindex [$inst getLocation] 0] [$output getNet]]
                }
            }
        }
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $leaves]] {
            lappend order [lindex $item 2]
        }
        foreach item [lsort -integer -decreasing -index 0 $children] {
            lappend stack [lindex $item 1]
        }
    }
    if {[llength $order] != [dict size $wanted]} {
        error "scan: [dict size $wanted] scan flops on $clock, [llength $order] found under its tree"
    }
    return $order
}

# Net that feeds a chain from its scan_in port, past the port's buffers.
proc chain_head_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {[llength [$net getITerms]] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

# Stitches the flops in the given order and cuts the order into equal
# chains. Buffers left driving nothing by the old order are removed.
proc stitch_in_order {ordered heads tails} {
    set old {}
    foreach inst $ordered {
        set net [[$inst findITerm SI] getNet]
        if {$net ne "NULL"} { lappend old $net }
    }
    foreach tail $tails {
        if {[$tail getNet] ne "NULL"} { lappend old [$tail getNet] }
    }

    set chains [llength $heads]
    set length [expr {int(ceil(double([llength $ordered]) / $chains))}]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set previous [lindex $heads $chain]
        foreach inst $members {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [output_net $inst QN]
        }
        set tail [lindex $tails $chain]
        $tail disconnect
        $tail connect $previous
        lappend lengths [llength $members]
    }

    set removed 0
    foreach net [lsort -unique $old] {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                drop_if_unloaded $inst
                incr removed
            }
        }
    }
    puts "scan: $removed buffers of the old order removed"
    return $lengths
}
