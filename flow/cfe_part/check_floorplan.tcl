# =============================================================================
# check_floorplan.tcl : placed cfe_part against floorplan and scan targets
# =============================================================================

source flow/common/flow.tcl
source flow/common/scan.tcl
source $::env(CHECK_SETTINGS)
set out $::env(PART_DIR)

# The placed database by default, or the one that CHECK_DB names.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/5_place.odb"}]
read_libraries ss
read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok text} {
    puts [format "%-5s %s" [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# =============================================================================
# Utilization and shape
# =============================================================================
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area   [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set aspect      [expr {double([$core dy]) / [$core dx]}]
# The ceiling is 15 points above the floorplan's utilization, unless the
# settings set one of their own (the ECO 2 databases).
set utilization_top [expr {[info exists utilization_ceiling] ? $utilization_ceiling : $core_utilization + 0.15}]
verdict [expr {$utilization >= $core_utilization && $utilization <= $utilization_top}] \
    [format "utilization %.3f within %.2f to %.2f" $utilization $core_utilization $utilization_top]
verdict [expr {abs($aspect - $core_aspect) <= 0.02 * $core_aspect}] \
    [format "core aspect %.3f against %.3f" $aspect $core_aspect]

# =============================================================================
# Pins
# =============================================================================
array set edge_y {bottom ylo top yhi}
array set edge_x {left xlo right xhi}
set off_edge {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            switch $pin_side {
                bottom { set on_edge [expr {[$box yMin] == [$die yMin]}] }
                top    { set on_edge [expr {[$box yMax] == [$die yMax]}] }
                left   { set on_edge [expr {[$box xMin] == [$die xMin]}] }
                right  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
            }
            if {!$on_edge} { lappend off_edge [$bterm getName] }
            if {$layer ne $pin_layer} { lappend wrong_layer [$bterm getName] }
        }
    }
}
verdict [expr {[llength $off_edge] == 0}] "every signal pin on the $pin_side edge ([llength $off_edge] off: [lrange $off_edge 0 4])"
verdict [expr {[llength $wrong_layer] == 0}] "every signal pin on $pin_layer ([llength $wrong_layer] elsewhere)"

# =============================================================================
# SRAM banks
# =============================================================================
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
verdict [expr {[llength $srams] == $sram_count}] "[llength $srams] $sram_master banks, expected $sram_count"
set grid [$tech getManufacturingGrid]
foreach inst $srams {
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set name   [$inst getName]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set north  [expr {[$box yMin] > ([$core yMin] + [$core yMax]) / 2}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    verdict [expr {$orient in $sram_orientations}] "$name orientation $orient in {$sram_orientations}"
    verdict [expr {$inside && $north}] "$name inside the core, in its north half"
    verdict $on_grid "$name on the manufacturing grid"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed"
}

# Within each pair the flipped bank lies west of the other, so that both pin
# edges face the channel.
set ordered [lsort -integer -index 0 [lmap inst $srams { list [[$inst getBBox] xMin] [$inst getOrient] }]]
foreach {west east} $ordered {
    verdict [expr {[lindex $west 1] eq [lindex $sram_orientations 0] && [lindex $east 1] eq [lindex $sram_orientations 1]}] \
        [format "pair at x = %.2f um has its pin edges facing" [expr {double([lindex $west 0]) / $dbu}]]
}

# =============================================================================
# Layers
# =============================================================================
set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $max_level} { incr high_shapes }
        }
    }
}
verdict [expr {$high_shapes == 0}] "no supply shape above $max_routing_layer ($high_shapes found)"
verdict [expr {[[$tech findLayer $pin_layer] getRoutingLevel] <= $max_level}] "pin layer $pin_layer within $max_routing_layer"
verdict [expr {[[$tech findLayer $supply_pin_layer] getRoutingLevel] <= $max_level}] "supply pin layer $supply_pin_layer within $max_routing_layer"
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { lappend supply_pin_layers [[$box getTechLayer] getName] } }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
verdict [expr {$supply_pin_layers eq [list $supply_pin_layer]}] "supply pins on {$supply_pin_layers}, expected $supply_pin_layer"

# =============================================================================
# Scan
# =============================================================================
set plain 0
foreach inst [$block getInsts] {
    if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} { incr plain }
}
set flops [scan_flops]
verdict [expr {$plain == 0}] "no plain flop left ($plain)"

# Follow each chain from its scan_in port through SI pins to a scan output.
# Repair may have put buffers or inverters on a chain net, so those are
# followed too.
proc chain_loads {net} {
    set loads {}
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
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

set reached 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} { verdict 0 "scan_in\[$chain\] exists"; continue }
    set net [$bterm getNet]
    set length 0
    set ends_at ""
    while {$length <= [llength $flops]} {
        set loads [chain_loads $net]
        set next [lsearch -inline -all -exact [lmap iterm $loads { [$iterm getMTerm] getName }] SI]
        if {[llength $next] != 1} {
            set ends_at [lmap iterm $loads { [$iterm getInst] getName }]
            break
        }
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] eq "SI"} { set flop [$iterm getInst] }
        }
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    lappend lengths $length
    incr reached $length
    set gate [lsearch -inline -glob $ends_at "[lindex $scan_out_cells $chain]*"]
    verdict [expr {$gate ne ""}] "chain $chain: $length flops, ends on the scan output gate $gate"
}
verdict [expr {[llength $lengths] == $scan_chains && $reached == [llength $flops]}] \
    "$scan_chains chains hold all [llength $flops] scan flops ($lengths)"

# The chains are cut from one ordered list, and an ECO puts each new flop
# beside a neighbour, so the lengths may differ by one flop at most, unless
# the check's settings give a limit of their own.
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
set spread_limit [expr {[info exists chain_spread_limit] ? $chain_spread_limit : 1}]
verdict [expr {$spread <= $spread_limit}] "chain lengths differ by $spread, at most $spread_limit"

puts "check_floorplan: $failures failure(s)"
if {$failures > 0} { exit 1 }
