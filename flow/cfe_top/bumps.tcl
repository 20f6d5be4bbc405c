# =============================================================================
# bumps.tcl : cfe_top drop sources under the bump pads
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_top_physical
read_db $::env(BUMPS_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

# =============================================================================
# Pads
# =============================================================================
# Each rail has its pads on a square grid, a tenth of the die's width apart,
# and the VSS grid is offset by half a pitch in both directions. A pad must
# lie wholly inside the L, so none sits over the notch or across its edges.
set bump_pitch [expr {$die_w / 10}]
set bump_pad   16.0
set notch_x [expr {$die_h}]
set notch_y [expr {$die_h / 2}]

proc pad_inside {x0 y0 x1 y1} {
    if {$x0 < 0 || $y0 < 0 || $x1 > $::die_w || $y1 > $::die_h} { return 0 }
    expr {!($x1 > $::notch_x && $y1 > $::notch_y)}
}

# =============================================================================
# Sources
# =============================================================================
# Three points along every strap of the pad's own rail under the pad, a
# strap's width in from the pad's edge.
set out [open $::env(BUMPS_OUT) w]
puts $out "# $bump_pitch um bump pitch for each rail, $bump_pad um pads"
foreach {net_name first} [list VDD [expr {$bump_pitch / 4}] VSS [expr {3 * $bump_pitch / 4}]] {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                 [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    set half  [expr {$bump_pad / 2}]
    set lines {}
    set pads  0
    for {set x $first} {$x < $die_w} {set x [expr {$x + $bump_pitch}]} {
        for {set y $first} {$y < $die_h} {set y [expr {$y + $bump_pitch}]} {
            if {![pad_inside [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]} continue
            set points {}
            foreach strap $straps {
                lassign $strap strap_x strap_bottom strap_top
                if {abs($strap_x - $x) > $half - $pdn_m89_width} continue
                foreach offset [list [expr {$pdn_m89_width - $half}] 0 [expr {$half - $pdn_m89_width}]] {
                    set strap_y [expr {$y + $offset}]
                    if {$strap_y < $strap_bottom || $strap_y > $strap_top} continue
                    lappend points [format {["M9", %.3f, %.3f]} $strap_x $strap_y]
                }
            }
            if {![llength $points]} { error "bumps: no $net_name strap under the pad at $x $y" }
            lappend lines "    [join $points {, }],"
            incr pads
        }
    }
    puts "bumps: $net_name $pads pads"
    puts $out "sources.$net_name = \["
    puts $out [join $lines "\n"]
    puts $out "\]"
}
close $out
