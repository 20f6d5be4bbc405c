# =============================================================================
# picture.tcl : PNG of a routed ECO 4 level and its spares
# =============================================================================

source [file join [file dirname [info script]] .. common flow.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# The layout is read as DEF, because the drawing tool does not read the
# database schema that the router writes.
set layout [setting PICTURE_DEF build/cfe_top_eco4/9_eco.def]
if {[file extension $layout] ne ".def"} { error "picture: $layout is not a DEF" }

read_physical
foreach lef [setting PICTURE_LEF ""] { read_lef $lef }
read_def $layout

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# =============================================================================
# Area and scale
# =============================================================================
# The area is given explicitly, so that marks can be placed on the image
# from layout coordinates. The pin markers scale with the view, so the
# margin that keeps them in the image scales with the die.
set width      [expr {([$die xMax] - [$die xMin]) / $units}]
set height     [expr {([$die yMax] - [$die yMin]) / $units}]
set margin     [expr {max(3.0, 0.025 * max($width, $height))}]
set resolution [setting PICTURE_RESOLUTION 0.1]
set area [list \
    [expr {[$die xMin] / $units - $margin}] [expr {[$die yMin] / $units - $margin}] \
    [expr {[$die xMax] / $units + $margin}] [expr {[$die yMax] / $units + $margin}]]

# =============================================================================
# Spare cells
# =============================================================================
if {[setting PICTURE_MARKS ""] ne ""} {
    set channel [open $::env(PICTURE_MARKS) w]
    puts $channel [format "%-22s %s %s" area $area $resolution]
    set spares 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        puts $channel [format "%-22s %-22s %9.3f %9.3f %9.3f %9.3f" [$inst getName] \
            [[$inst getMaster] getName] \
            [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
            [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
        incr spares
    }
    close $channel
    if {$spares == 0} { error "picture: no spare cells in $layout" }
    puts "picture: $spares spare cells listed in $::env(PICTURE_MARKS)"
}

# =============================================================================
# Image
# =============================================================================
# Standard cells are drawn only from about 0.1 um a pixel on, so the image
# is made at that scale or finer and shrunk afterwards.
save_image -area $area -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    [setting PICTURE_FULL build/cfe_top_eco4/9_eco_full.png]
