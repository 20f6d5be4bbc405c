# =============================================================================
# abstract.tcl : cfe_top LEF abstract with the L outline
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_top_physical
read_db $top_dir/8_final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set W     [expr {[$die xMax] / double($dbu)}]
set H     [expr {[$die yMax] / double($dbu)}]
set half  [expr {$H / 2}]

write_abstract_lef -bloat_occupied_layers $top_dir/cfe_top.full.lef

# =============================================================================
# L outline
# =============================================================================
# Each obstruction over the whole box is cut back to the L, so that the notch
# stays free on every layer, and the L itself is given as an OVERLAP shape.
# That shape goes last, because a reader whose technology LEF has no OVERLAP
# layer (the platform's is commented out) drops what follows it.
set outline [format "POLYGON 0 0 %.3f 0 %.3f %.3f %.3f %.3f %.3f %.3f 0 %.3f ;" \
                 $W $W $half $H $half $H $H $H]

set source_channel [open $top_dir/cfe_top.full.lef]
set lines [split [read $source_channel] \n]
close $source_channel

set cut 0
set in_obs 0
set result {}
foreach line $lines {
    set text [string trim $line]
    set indent [string range $line 0 [expr {[string first [string index $text 0] $line] - 1}]]
    if {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $text -> x1 y1 x2 y2] \
            && $x1 < 0.1 && $y1 < 0.1 && $x2 > $W - 0.1 && $y2 > $H - 0.1} {
        lappend result [format "%sRECT %s %s %s %.3f ;" $indent $x1 $y1 $x2 $half]
        lappend result [format "%sRECT %s %.3f %.3f %s ;" $indent $x1 $half $H $y2]
        incr cut
        continue
    }
    if {$text eq "OBS"} { set in_obs 1 }
    if {$in_obs && $text eq "END"} {
        lappend result "${indent}  LAYER OVERLAP ;" "${indent}   $outline"
        set in_obs 0
    }
    lappend result $line
}
if {!$cut} { error "abstract: no obstruction over the box [format %.3f $W] x [format %.3f $H] to cut" }

set target_channel [open $top_dir/cfe_top.lef w]
puts -nonewline $target_channel [join $result \n]
close $target_channel
file delete $top_dir/cfe_top.full.lef
puts "abstract: $cut obstructions cut to the L, W $W H $H um"
