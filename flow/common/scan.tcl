# =============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# =============================================================================

# Rebuild each matching flop as its scan twin under the same name, with the
# enable on scan_en. SI stays open until the chains are stitched.
proc swap_scan_flops {pattern target_format enable_net exclude} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set count  0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp $pattern $master_name -> drive]} continue
        set name [$inst getName]
        set skip 0
        foreach glob $exclude { if {[string match $glob $name]} { set skip 1 } }
        if {$skip} continue

        set target [$db findMaster [format $target_format $drive]]
        if {$target eq "NULL" || $target eq ""} { error "scan: no master [format $target_format $drive]" }
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne ""} { lappend pins [[$iterm getMTerm] getName] $net }
        }
        set location [$inst getLocation]
        set orient   [$inst getOrient]
        set status   [$inst getPlacementStatus]

        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $target $name]
        foreach {pin net} $pins { [$twin findITerm $pin] connect $net }
        [$twin findITerm SE] connect $enable_net
        $twin setOrient $orient
        $twin setLocation {*}$location
        if {$status ne "NONE"} { $twin setPlacementStatus $status }
        incr count
    }
    return $count
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} { lappend flops $inst }
    }
    return $flops
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Order the flops in bands of the given height, west to east and back, and
# cut the order into equal chains. Chain k starts at head net k and ends on
# the tail pin k, so the chain's last QN drives the gated scan output.
proc stitch_scan_chains {flops band heads tails} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / ($band * $dbu))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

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
    return $lengths
}

# The input pin of the scan output gate that is not scan_mode, found under
# the gate's instance path. Where synthesis folded the gate into a constant
# (the RTL ties the tail low until layout), a gate of the given master is
# built under that path in place of the constant's driver.
proc scan_tail_pin {prefix mode_net out_net master} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match "${prefix}*" [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne $mode_net} { return $iterm }
        }
    }

    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        drop_if_unloaded $driver
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}.chain_gate"]
    [$gate findITerm B] connect $mode_net
    [$gate findITerm Y] connect $out_net

    set bterm [lindex [$out_net getBTerms] 0]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMin]
    $gate setPlacementStatus PLACED
    return [$gate findITerm A]
}

# Remove a cell that drives nothing any more, and then its own drivers that
# are left without loads (the buffer and tie cell of a folded constant).
proc drop_if_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { drop_if_unloaded [$iterm getInst] }
        }
    }
}
