# =============================================================================
# spares.tcl : spare islands of ECO 3, found and joined by query
# =============================================================================
# Each island is the mix of flow/eco3/settings.tcl, placed in empty sites
# near the middle of the logic of one tile of the level's grid. Every spare
# is named spare_<island>_<kind>_<n> and is dont_touch. The island's TIELO
# cell ties every spare input; the spare flop hangs on an ungated register
# leaf and joins a chain of its clock's domain between two neighbours on
# that leaf (design specification, section 15).

# Cells that are logic of the level: not macros, taps, fill or spares.
proc eco3_logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { return 0 }
    if {[string match spare_* [$inst getName]]} { return 0 }
    return 1
}

proc eco3_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Tiles of the die, columns by rows; a tile that holds logic gets an island
# at the mean place of that logic. Returns {name x y column row} in order.
proc eco3_islands {block columns rows} {
    set die [$block getDieArea]
    set width [expr {double([$die dx]) / $columns}]
    set height [expr {double([$die dy]) / $rows}]
    array set sx {}
    array set sy {}
    array set count {}
    foreach inst [$block getInsts] {
        if {![eco3_logic_cell $inst]} continue
        lassign [eco3_centre $inst] x y
        set key [expr {min($columns - 1, int(($x - [$die xMin]) / $width))}],[expr {min($rows - 1, int(($y - [$die yMin]) / $height))}]
        if {![info exists count($key)]} { set count($key) 0; set sx($key) 0; set sy($key) 0 }
        incr count($key)
        incr sx($key) $x
        incr sy($key) $y
    }
    set islands {}
    set index 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set key $column,$row
            if {![info exists count($key)]} continue
            lappend islands [list [format "i%02d" $index] \
                                 [expr {$sx($key) / $count($key)}] [expr {$sy($key) / $count($key)}] $column $row]
            incr index
        }
    }
    return $islands
}

# The cells of one island, created at its seed: all, only the flop, or the
# rest. Returns {kind n inst} in the order of the mix.
proc eco3_create_island {block island mix {which all}} {
    lassign $island name x y
    set cells {}
    foreach {kind master count} $mix {
        if {$which eq "flop" && $kind ne "sdfh"} continue
        if {$which eq "rest" && $kind eq "sdfh"} continue
        set lib_master [[ord::get_db] findMaster $master]
        if {$lib_master eq "NULL"} { error "eco3: no master $master" }
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $lib_master "spare_${name}_${kind}_$n"]
            if {$inst eq "NULL"} { error "eco3: spare_${name}_${kind}_$n exists already" }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend cells [list $kind $n $inst]
        }
    }
    return $cells
}

# Legal places for the spares with every other cell locked. A release cell
# that moves, or a spare that lands further than the radius from its seed,
# stops the stage.
proc eco3_legalize {block spares seeds radius} {
    set free [dict create]
    foreach inst $spares { dict set free [$inst getName] 1 }
    set held {}
    set places [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $free [$inst getName]]} continue
        dict set places [$inst getName] [$inst getLocation]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    # XOR2x1 and SDFHx1 have pins on M2, which an M3 supply strap above
    # them leaves without access (the placement check's blocked layers,
    # seen on 14 spares in the stage's first runs).
    # Spares keep off the M3 straps by blockages that last only while they
    # are legalized.
    set blockages {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M3"} continue
                # Straps only: the short M3 pads of via stacks at the rails
                # leave the pins their access.
                if {[$box getDY] <= [expr {round(0.27 * [$block getDbUnitsPerMicron])}]} continue
                lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set status [catch {detailed_placement} message]
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    foreach inst $held { $inst setPlacementStatus PLACED }
    if {$status} { error "eco3: legalization of the spares failed: $message" }
    puts "eco3: spares kept off [llength $blockages] M3 supply straps"
    set moved 0
    foreach inst [$block getInsts] {
        if {[dict exists $free [$inst getName]]} continue
        if {[dict get $places [$inst getName]] ne [$inst getLocation]} { incr moved }
    }
    if {$moved} { error "eco3: legalization moved $moved release cells" }
    set limit [expr {round($radius * [$block getDbUnitsPerMicron])}]
    set worst 0
    foreach inst $spares {
        lassign [dict get $seeds [$inst getName]] sx sy
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        set worst [expr {max($worst, $distance)}]
        if {$distance > $limit} {
            error [format "eco3: %s placed %.2f um from its seed" [$inst getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
        }
    }
    return [expr {double($worst) / [$block getDbUnitsPerMicron]}]
}

# Every input of the island's spares on the TIELO net; outputs stay open.
proc eco3_tie_island {block name cells} {
    set tielo ""
    foreach entry $cells {
        lassign $entry kind n inst
        if {$kind eq "tielo"} { set tielo $inst }
    }
    if {$tielo eq ""} { error "eco3: island $name has no TIELO cell" }
    set net [odb::dbNet_create $block "spare_${name}_tielo"]
    [$tielo findITerm L] connect $net
    set pins 0
    foreach entry $cells {
        lassign $entry kind n inst
        if {$kind in {tielo tiehi}} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            # The spare flop's clock, scan enable and scan input join the
            # tree and chain instead.
            if {$kind eq "sdfh" && $pin in {CLK SE SI}} continue
            $iterm connect $net
            incr pins
        }
    }
    return $pins
}

# Ordered flops of each chain, walked from its scan input port through
# buffers and inverters.
proc eco3_chain_order {block chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { error "eco3: no port scan_in\[$chain\]" }
    set net [$port getNet]
    set order {}
    set seen [dict create]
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
        if {$next eq "" || [dict exists $seen [$next getName]]} break
        dict set seen [$next getName] 1
        lappend order $next
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    return $order
}

# Loads of a clock net that are register clock pins, or -1 where any load is
# something else (a clock buffer, a clock gate, a macro or a partition).
proc eco3_register_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match SDF* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} { return -1 }
        incr loads
    }
    return $loads
}

# The release's largest register leaf load, gated leaves included.
proc eco3_largest_leaf {block} {
    set largest 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads [eco3_register_loads $net]
        if {$loads > $largest} { set largest $loads }
    }
    return $largest
}

# A leaf that a spare flop may take: reached from the clock port through
# buffers and inverters only (eco2_ungated), driven by a cell and loaded
# only by register clock pins.
proc eco3_leaf_ok {net} {
    if {[llength [$net getBTerms]] > 0} { return 0 }
    if {[eco3_register_loads $net] < 1} { return 0 }
    return [eco2_ungated $net]
}

# Pairs of chain neighbours on one ungated leaf, for the chains given:
# {chain a b leaf} with b's scan input fed from a.
proc eco3_pairs {block chains} {
    set pairs {}
    foreach chain $chains {
        set order [eco3_chain_order $block $chain]
        puts "eco3: chain $chain holds [llength $order] flops"
        for {set i 0} {$i + 1 < [llength $order]} {incr i} {
            set a [lindex $order $i]
            set b [lindex $order [expr {$i + 1}]]
            set leaf [[$a findITerm CLK] getNet]
            if {$leaf eq "NULL" || $leaf ne [[$b findITerm CLK] getNet]} continue
            if {![eco3_leaf_ok $leaf]} continue
            lappend pairs [list $chain $a $b $leaf]
        }
    }
    return $pairs
}

# The spare flop of an island goes between the nearest free pair of its
# domain whose leaf can take one more load. It takes the leaf, b's scan
# enable and b's scan input net; its QN becomes b's scan input.
proc eco3_stitch_flop {block name flop pairs_var used_var loads_var lengths_var largest slack} {
    upvar 1 $pairs_var pairs $used_var used $loads_var loads $lengths_var lengths
    lassign [eco3_centre $flop] fx fy
    # The nearest free pair is taken, unless a pair of the domain's shortest
    # chain lies within the slack of it, which keeps the chains near one
    # length without long hops on the clock leaf.
    set shortest ""
    foreach pair $pairs {
        set length [dict get $lengths [lindex $pair 0]]
        if {$shortest eq "" || $length < $shortest} { set shortest $length }
    }
    set nearest ""
    set nearest_cost 0
    set balanced ""
    set balanced_cost 0
    foreach pair $pairs {
        lassign $pair chain a b leaf
        if {[dict exists $used [$b getName]] || [dict exists $used [$a getName]]} continue
        set leaf_name [$leaf getName]
        if {![dict exists $loads $leaf_name]} { dict set loads $leaf_name [eco3_register_loads $leaf] }
        if {[dict get $loads $leaf_name] + 1 > $largest} continue
        lassign [eco3_centre $a] ax ay
        lassign [eco3_centre $b] bx by
        set cost [expr {abs($ax - $fx) + abs($ay - $fy) + abs($bx - $fx) + abs($by - $fy)}]
        if {$nearest eq "" || $cost < $nearest_cost} {
            set nearest $pair
            set nearest_cost $cost
        }
        if {[dict get $lengths $chain] == $shortest && ($balanced eq "" || $cost < $balanced_cost)} {
            set balanced $pair
            set balanced_cost $cost
        }
    }
    set best $nearest
    set best_cost $nearest_cost
    if {$balanced ne "" && $balanced_cost <= $nearest_cost + $slack} {
        set best $balanced
        set best_cost $balanced_cost
    }
    if {$best eq ""} { error "eco3: no free pair of chain neighbours on an ungated leaf for island $name" }
    lassign $best chain a b leaf
    dict set used [$a getName] 1
    dict set used [$b getName] 1
    dict incr loads [$leaf getName]
    dict incr lengths $chain

    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SE] connect [[$b findITerm SE] getNet]
    set si [$b findITerm SI]
    set si_net [$si getNet]
    $si disconnect
    [$flop findITerm SI] connect $si_net
    set qn [odb::dbNet_create $block "spare_${name}_scan"]
    [$flop findITerm QN] connect $qn
    $si connect $qn
    set units [$block getDbUnitsPerMicron]
    return [list $chain [$a getName] [$b getName] [$leaf getName] [expr {double($best_cost) / $units / 2}]]
}

# Legal places for cells that repair added or resized, with every other cell
# locked. Unlike ECO 1's routine there is no second try that lets
# neighbours move: the stage keeps every start cell where it stands.
proc eco3_legalize_repair {block movable} {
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
    if {$status} { error "eco3: legalization of the repair's cells failed: $message" }
}

# Wires that the spares now lie under. The routed release has M2 wires and
# M1-M2 and M2-M3 vias over the empty sites that the spares take, and the
# router checks only the nets that it routes, so a spare with pins or
# obstructions on M2 (XOR2x1 and SDFHx1) could short to a wire that was
# already there. Every net with a via on M1 or an M2 shape or via inside a
# spare that uses M2, or a via on M1 inside any spare, has its wire taken up
# so that the router lays it again. Returns the names of those nets.
proc eco3_masters_on {master layer} {
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} { return 1 }
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} { return 1 }
    }
    return 0
}

proc eco3_clear_wires {block spares} {
    set row [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
    array set rows {}
    array set uses_m2 {}
    foreach inst $spares {
        set master [$inst getMaster]
        set key [$master getName]
        if {![info exists uses_m2($key)]} { set uses_m2($key) [eco3_masters_on $master M2] }
        set box [$inst getBBox]
        lappend rows([expr {[$box yMin] / $row}]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $uses_m2($key)]
    }
    set cleared {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[string match spare_* [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL" || $wire eq ""} continue
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        set hit 0
        while {!$hit && [$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} continue
                set name [$via getName]
                if {[string match VIA12* $name]} { set level 1 } elseif {[string match VIA23* $name]} { set level 2 } else continue
            } else {
                if {[[$shape getTechLayer] getName] ne "M2"} continue
                set level 2
            }
            set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
            for {set r [expr {$y0 / $row}]} {$r <= $y1 / $row} {incr r} {
                if {![info exists rows($r)]} continue
                foreach box $rows($r) {
                    lassign $box bx0 by0 bx1 by1 m2
                    if {$level == 2 && !$m2} continue
                    if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} { set hit 1; break }
                }
                if {$hit} break
            }
        }
        if {$hit} {
            odb::dbWire_destroy $wire
            lappend cleared [$net getName]
        }
    }
    return $cleared
}

# Free runs of sites in each row: no cell, and no M3 supply strap above
# (where a spare with M2 pins would have no access). Returns an array-style
# list: row y, then {x0 x1} pairs, in database units.
proc eco3_free_runs {block} {
    set height [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
    array set taken {}
    foreach inst [$block getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
            lappend taken($y) [list [$box xMin] [$box xMax]]
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M3" || [$box getDY] <= $height} continue
                set y0 [expr {([$box yMin] / $height) * $height}]
                for {set y $y0} {$y < [$box yMax]} {incr y $height} {
                    lappend taken($y) [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set runs {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set y [$box yMin]
        set x [$box xMin]
        set free {}
        if {[info exists taken($y)]} {
            foreach span [lsort -integer -index 0 $taken($y)] {
                lassign $span a b
                # Whole sites: a strap that covers part of one takes it.
                set a [expr {[$box xMin] + (($a - [$box xMin]) / $site) * $site}]
                set b [expr {[$box xMin] + int(ceil(double($b - [$box xMin]) / $site)) * $site}]
                if {$b <= $x} continue
                if {$a > $x} { lappend free [list $x [expr {min($a, [$box xMax])}]] }
                set x [expr {max($x, $b)}]
                if {$x >= [$box xMax]} break
            }
        }
        if {$x < [$box xMax]} { lappend free [list $x [$box xMax]] }
        lappend runs [list $y [$box xMin] $free]
    }
    return $runs
}

# The free run of at least WIDTH nearest to a point, as the place for the
# island's flop: {x y}, the run's start on the site grid, or "" if none.
proc eco3_nearest_run {runs x y width site} {
    set best ""
    set best_cost 0
    foreach entry $runs {
        lassign $entry ry origin free
        foreach span $free {
            lassign $span a b
            # Sites count from the row's origin.
            set start [expr {$origin + int(ceil(double($a - $origin) / $site)) * $site}]
            if {$start + $width > $b} continue
            set px [expr {max($start, min($b - $width, $x - $width / 2))}]
            set px [expr {$origin + (($px - $origin) / $site) * $site}]
            if {$px < $start} { set px $start }
            # A gap of one site beside a cell is not legal: the flop goes
            # flush with an end of the run or two sites or more from it.
            if {$px - $start == $site} { set px $start }
            set right [expr {$b - ($px + $width)}]
            if {$right > 0 && $right < 2 * $site} {
                set px [expr {$b - $width}]
                set px [expr {$origin + (($px - $origin) / $site) * $site}]
                if {$px - $start > 0 && $px - $start < 2 * $site} continue
            }
            set cost [expr {abs($px + $width / 2 - $x) + abs($ry - $y)}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $px $ry]
                set best_cost $cost
            }
        }
    }
    return $best
}
