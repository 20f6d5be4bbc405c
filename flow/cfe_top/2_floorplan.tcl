# =============================================================================
# 2_floorplan.tcl : cfe_top outline, partitions, rows, taps and pins
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

# =============================================================================
# Design
# =============================================================================
read_top_physical
read_top_libraries ss
read_verilog $::env(TOP_NETLIST)
link_design cfe_top
read_sdc $::env(TOP_SDC_FUNC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {round($value * $::dbu)} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# =============================================================================
# Outline
# =============================================================================
set master [[ord::get_db] findMaster $part_master]
set part_w [expr {[$master getWidth]  / double($dbu)}]
set part_h [expr {[$master getHeight] / double($dbu)}]

set left   [snap_up $strip_left $macro_grid_x]
set bottom [snap_up $strip_bottom $macro_grid_y]
set gap    [snap_up $channel $macro_grid_x]

# The spine must hold the station registers at the placement density, over
# about the length of the spine, and never less than its wires need.
set full_from_left [expr {$left + 3 * $part_w + 2 * $gap + $notch_margin_least}]
set station_area 0.0
foreach inst [$block getInsts] {
    if {![string match u_st_* [$inst getName]]} continue
    set cell [$inst getMaster]
    set station_area [expr {$station_area + [$cell getWidth] * double([$cell getHeight]) / $dbu / $dbu}]
}
set spine_for_stations [expr {$station_area / $place_density / (2 * $full_from_left - $left) + 2 * $macro_halo}]
set spine_need [expr {max($spine_least, $spine_for_stations)}]

# The lower leg sets the height and the left leg the width of the box. H is
# the larger of the two, on a grid that keeps W - w, W/2 and H/2 on whole
# sites, rows and tracks, and the spine and the margin to the notch take up
# what is left.
set half_from_lower [expr {$bottom + $part_h + $spine_need}]
set H [snap_up [expr {max(2 * $half_from_lower, $full_from_left)}] 1.08]
set W [expr {2 * $H}]
set half [expr {$H / 2}]

set spine_bottom [expr {$bottom + $part_h}]
set spine        [expr {$half - $spine_bottom}]
set strip_top    [expr {$H - $half - $part_h}]

# Partition columns: 0 to 2 in the left leg, 4 and 5 at the far end of the
# lower leg. Column 3 is the hub, between column 2 and u_part6.
set column_x(0) $left
set column_x(1) [expr {$left + $part_w + $gap}]
set column_x(2) [expr {$left + 2 * ($part_w + $gap)}]
set column_x(5) [snap_down [expr {$W - $part_w}] $macro_grid_x]
set column_x(4) [snap_down [expr {$column_x(5) - $gap - $part_w}] $macro_grid_x]
set hub_left  [expr {$column_x(2) + $part_w}]
set hub_right $column_x(4)
set notch_margin [expr {$H - $hub_left}]

set row_y(upper)  $half
set row_y(corner) $bottom
set row_y(lower)  $bottom

puts [format "floorplan: partition w %.3f h %.3f um" $part_w $part_h]
puts [format "floorplan: strips left %.3f bottom %.3f top %.3f um" $left $bottom $strip_top]
puts [format "floorplan: stations %.0f um2, spine needs %.3f um, least %.1f um" $station_area $spine_for_stations $spine_least]
puts [format "floorplan: spine %.3f um (y %.3f to %.3f)" $spine $spine_bottom $half]
puts [format "floorplan: channels %.3f um, margin to notch %.3f um" $gap $notch_margin]
puts [format "floorplan: hub x %.3f to %.3f (%.3f um)" $hub_left $hub_right [expr {$hub_right - $hub_left}]]
puts [format "floorplan: H %.3f W %.3f um, box %.1f um2, L %.1f um2" $H $W [expr {$W * $H}] [expr {0.75 * $W * $H}]]

if {$spine > $spine_limit} { error "floorplan: spine of $spine um is over $spine_limit um" }
if {$gap > $channel_limit} { error "floorplan: channel of $gap um is over $channel_limit um" }
if {$hub_right - $hub_left < $part_w} { error "floorplan: hub narrower than a partition" }

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $W $H] \
    -core_area [list 0 0 $W $H]

source $platform_dir/openRoad/make_tracks.tcl

# =============================================================================
# Notch
# =============================================================================
# The notch belongs to the FEC encoder. Rows are cut back to its edge, and a
# placement blockage and obstructions on every layer keep cells, pins and
# wires out of it. The row just under the notch goes too, because its top
# rail would straddle the notch edge.
set notch [list [um $H] [um $half] [um $W] [um $H]]

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [um [expr {$half - $row_height}]]} continue
    if {[$box xMax] <= [um $H]} continue
    set name   [$row getName]
    set site   [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites  [expr {([um $H] - [lindex $origin 0]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
    }
}

odb::dbBlockage_create $block {*}$notch
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    odb::dbObstruction_create $block $layer {*}$notch
}

# =============================================================================
# Partitions
# =============================================================================
# Each column moves to the nearest place, right of it or left for the last
# column, where its corner is on a whole site and the pins of its copies land
# on the top's tracks. The partition's width need not be a whole number of
# tracks, so copies mirrored in x need a place of their own.
proc signal_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        return [list [$box getTechLayer] [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}

lassign [signal_pin $master] pin_layer pin_x
lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] track_origin track_count track_pitch
set site_step  [um $site_width]
set part_width [$master getWidth]

proc aligned_x {x mirrored direction} {
    set step $::site_step
    set x [expr {$direction > 0 ? (($x + $step - 1) / $step) * $step : ($x / $step) * $step}]
    for {set i 0} {$i < 64} {incr i} {
        set pin [expr {$mirrored ? $x + $::part_width - $::pin_x : $x + $::pin_x}]
        if {($pin - $::track_origin) % $::track_pitch == 0} { return $x }
        incr x [expr {$direction * $step}]
    }
    error "floorplan: no place near $x puts the partition's pins on track"
}

foreach {name column row orient} $partitions {
    set mirrored($column) [expr {$orient in {R180 MY}}]
}
foreach column [array names mirrored] {
    set direction [expr {$column == 5 ? -1 : 1}]
    set x [aligned_x [um $column_x($column)] $mirrored($column) $direction]
    set column_x($column) [expr {$x / double($dbu)}]
}

foreach {name column row orient} $partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "floorplan: no instance $name" }
    if {[[$inst getMaster] getName] ne $part_master} { error "floorplan: $name is no $part_master" }
    $inst setOrient $orient
    $inst setLocation [um $column_x($column)] [um $row_y($row)]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s column %d %-6s %-4s at %.3f %.3f" $name $column $row $orient $column_x($column) $row_y($row)]
}

set placed [expr {[llength $partitions] / 4}]
set found 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $part_master} { incr found }
}
if {$found != $placed} { error "floorplan: $found instances of $part_master, $placed placed" }

# =============================================================================
# Rows and taps
# =============================================================================
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Plain channels carry wires only. Their rows would be a few um wide with no
# room for taps, so they are removed.
set channels {}
foreach {one two} {0 1 1 2 4 5} {
    set x1 [um [expr {$column_x($one) + $part_w}]]
    set x2 [um $column_x($two)]
    lappend channels [list $x1 [um $bottom] $x2 [um $spine_bottom]]
    if {$two <= 2} { lappend channels [list $x1 [um $half] $x2 [um [expr {$half + $part_h}]]] }
}
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach channel $channels {
        lassign $channel x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}
puts "floorplan: $removed row pieces removed from the channels"

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# =============================================================================
# Pins
# =============================================================================
proc ports_matching {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} { lappend names $name }
    }
    lsort -dictionary $names
}

proc bus_bits {bus bits} { lmap bit $bits { format "%s\[%d\]" $bus $bit } }

proc bit_range {first count} {
    set bits {}
    for {set i 0} {$i < $count} {incr i} { lappend bits [expr {$first + $i}] }
    return $bits
}

proc check_ports {names} {
    foreach name $names {
        if {[$::block findBTerm $name] eq "NULL"} { error "pins: no port $name" }
    }
    return $names
}

# Spreads ports evenly over a stretch of one edge, on whole track steps.
proc place_on_edge {names edge from to} {
    set count [llength $names]
    if {$count == 0} return
    set vertical [expr {$edge in {left right}}]
    set layer [expr {$vertical ? $::pin_layer_side : $::pin_layer_end}]
    set grid [$::block findTrackGrid [[$::block getTech] findLayer $layer]]
    lassign [expr {$vertical ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}] origin lines pitch
    set steps [expr {int(([um $to] - [um $from]) / $count / $pitch)}]
    if {$steps < 2} { error "pins: $count pins do not fit $edge $from to $to" }
    set start [expr {[um $from] + ([um $to] - [um $from] - ($count - 1) * $steps * $pitch) / 2}]
    set start [expr {$origin + (($start - $origin + $pitch - 1) / $pitch) * $pitch}]
    set i 0
    foreach name $names {
        set along [expr {($start + $i * $steps * $pitch) / double($::dbu)}]
        switch $edge {
            left   { set at [list 0 $along] }
            right  { set at [list $::W $along] }
            bottom { set at [list $along 0] }
            top    { set at [list $along $::H] }
        }
        place_pin -pin_name $name -layer $layer -location $at -force_to_die_boundary
        incr i
    }
}

# Client ports by column, from the spine outward: upper-leg ports above H/2,
# the rest below it.
proc client_port {port} {
    check_ports [concat [bus_bits client_data [bit_range [expr {32 * $port}] 32]] \
                        [bus_bits client_valid $port]]
}
set upper {}
foreach port $client_upper_ports { lappend upper {*}[client_port $port] }
set lower {}
foreach port [lreverse $client_lower_ports] { lappend lower {*}[client_port $port] }
place_on_edge $upper left [expr {$half + $pin_corner_keep}] [expr {$H - $pin_corner_keep}]
place_on_edge $lower left $pin_corner_keep [expr {$half - $pin_corner_keep}]

# Mapper channel k under its partition's column. Columns 0 to 2 carry two
# channels each, the upper partition's on the left half.
proc mapper_channel {k} {
    check_ports [concat \
        [bus_bits map_req_valid $k] [bus_bits map_req_port $k] \
        [bus_bits map_blk_valid $k] [bus_bits map_blk_port $k] \
        [bus_bits map_blk_data [bit_range [expr {66 * $k}] 66]] \
        [bus_bits map_fill [bit_range [expr {16 * $k}] 16]] \
        [bus_bits map_proto [bit_range [expr {4 * $k}] 4]]]
}
foreach {name column row orient} $partitions {
    set k [string range $name 6 end]
    set x1 $column_x($column)
    set x2 [expr {$x1 + $part_w}]
    if {$column <= 2} {
        set middle [expr {($x1 + $x2) / 2}]
        if {$row eq "upper"} { set x2 $middle } else { set x1 $middle }
    }
    place_on_edge [mapper_channel $k] bottom $x1 $x2
}

# Clock and reset enter under the hub, beside the clock root.
set hub_middle [expr {($hub_left + $hub_right) / 2}]
place_on_edge [check_ports {core_clk core_rst_n}] bottom [expr {$hub_middle - 2}] [expr {$hub_middle + 2}]

# Scan over columns 0 and 1, APB over column 2, on the top edge of the left leg.
set scan [check_ports [concat {scan_en scan_mode} [ports_matching scan_in*] [ports_matching scan_out*]]]
set apb  [check_ports [concat {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite} \
                           [ports_matching apb_paddr*] [ports_matching apb_pwdata*] \
                           [ports_matching apb_pstrb*] [ports_matching apb_pprot*] \
                           [ports_matching apb_prdata*] {apb_pready apb_pslverr}]]
place_on_edge $scan top $pin_corner_keep [expr {$column_x(1) + $part_w}]
place_on_edge $apb  top $column_x(2) [expr {$H - $pin_corner_keep}]

set unplaced {}
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} { error "pins: [llength $unplaced] ports left unplaced: [lrange $unplaced 0 9]" }

# =============================================================================
# Save
# =============================================================================
write_db $top_dir/2_floorplan.odb
