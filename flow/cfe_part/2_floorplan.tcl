# =============================================================================
# 2_floorplan.tcl : cfe_part die, SRAM banks, pins and taps
# =============================================================================

source flow/common/flow.tcl
source $::env(PART_SETTINGS)
set out $::env(PART_DIR)

read_physical
read_libraries ss
read_verilog $out/1_synth.v
link_design $design_top
read_sdc $::env(PART_SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Core size
# =============================================================================
set cell_area  0.0
set macro_area 0.0
set srams      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $sram_master} { lappend srams $inst }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $srams] != $sram_count} {
    error "floorplan: found [llength $srams] $sram_master instances, expected $sram_count"
}

set site_width 0.054
set row_height 0.270

# A core_size {WIDTH HEIGHT} in the settings fixes the core, so that a grade
# can keep the release's outline. Without it the core follows the
# synthesized area.
if {[info exists core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_width  [expr {sqrt($core_area / $core_aspect)}]
    set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
    set core_height [expr {ceil($core_width * $core_aspect / (2 * $row_height)) * 2 * $row_height}]
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.3f" \
    $cell_area $macro_area $core_width $core_height \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $place_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# =============================================================================
# SRAM banks
# =============================================================================
# Banks are paired by sorted instance path, so each port's two banks share a
# pair. Pair centres sit at a quarter and three quarters of the width.
set srams       [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_width  [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
set sram_y      [expr {$core_margin + $core_height - $sram_height}]
set sram_y      [expr {floor($sram_y / $sram_y_pitch + 1e-6) * $sram_y_pitch}]

# The channel narrows from its preferred width where the core is small, so
# that pairs keep a gap between each other and to the core edge.
set channel [expr {min($sram_channel, $core_width / 2 - 2 * $sram_width - $sram_gap)}]
set channel [expr {floor($channel / $site_width) * $site_width}]
if {$channel < $sram_channel_min} {
    error "floorplan: write channel of $channel um is below $sram_channel_min um"
}
puts [format "floorplan: write channel %.2f um" $channel]

foreach {first second} $srams pair {0 1} {
    set centre [expr {$core_margin + $core_width * (0.25 + 0.5 * $pair)}]
    set left   [expr {$centre - $channel / 2 - $sram_width}]
    set right  [expr {$centre + $channel / 2}]
    set left   [expr {round($left / $site_width) * $site_width}]
    set right  [expr {round($right / $site_width) * $site_width}]
    foreach inst [list $first $second] x [list $left $right] orient $sram_orientations {
        place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient
        $inst setPlacementStatus FIRM
    }
}

# Pin edges are the master's west edge, east once mirrored.
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst $srams {
    set box  [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set half [expr {round($sram_pin_keepout * $dbu)}]
    odb::dbObstruction_create $block $m5 [expr {$edge - $half}] [$box yMin] [expr {$edge + $half}] [$box yMax]
}

# =============================================================================
# Taps
# =============================================================================
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# =============================================================================
# Pins
# =============================================================================
set middle [expr {$die_width / 2}]
set pitch  0.048
foreach name $pin_centre offset {-1 1} {
    place_pin -pin_name $name -layer $pin_layer -location [list [expr {$middle + $offset * 4 * $pitch}] 0] \
        -force_to_die_boundary
}

# Each group gets a stretch of the edge in proportion to its bit count.
set groups {}
set total 0
foreach {group patterns} $pin_groups {
    set ports {}
    foreach pattern $patterns { foreach port [get_ports $pattern] { lappend ports [get_full_name $port] } }
    set ports [lsort -dictionary -unique $ports]
    lappend groups $group $ports
    incr total [llength $ports]
}
set edge_begin [expr {$core_margin}]
set edge_span  [expr {$die_width - 2 * $core_margin}]
set at $edge_begin
foreach {group ports} $groups {
    set span [expr {$edge_span * [llength $ports] / $total}]
    set_io_pin_constraint -pin_names $ports -region [format "%s:%.3f-%.3f" $pin_side $at [expr {$at + $span}]]
    set at [expr {$at + $span}]
}
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance $core_margin

# A pin_source DEF in the settings overrides the pins placed above, so that
# a grade can keep the release's pins. Every signal pin then takes its layer,
# shape and place from that DEF.
if {[info exists pin_source]} {
    source [file join [file dirname [info script]] pin_places.tcl]
    copy_pin_places $pin_source
}

run_hook post_floorplan
save_stage $out/2_floorplan
