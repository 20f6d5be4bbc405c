# =============================================================================
# 3_pdn.tcl : cfe_top power grid, M1 rails to the M8 and M9 mesh
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_top_physical
read_db $top_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Supplies
# =============================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Top grid
# =============================================================================
# Rails and M5 straps feed the top's own rows. M6 and M7 straps cross the
# partitions, which use M1 to M5 only, and carry the M8 and M9 mesh down.
# The chip's bumps land on the M9 straps, which are the block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $pdn_m5_width  -spacing 0.072 -pitch $pdn_m5_pitch  -offset 1.5

# The drop analysis draws each partition's current at one point of every
# supply pin, at the middle of the partition for VDD and 0.848 um off it for
# VSS, above in the lower row and below in the upper one, which is mirrored.
# A strap of the same net must pass over each of those points, because a few
# tenths of a micron of the thin M5 pin add about 0.6% of drop.
set middles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $part_master} continue
    set box [$inst getBBox]
    lappend middles [format %.3f [expr {fmod(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $pdn_m6_pitch)}]]
}
set middles [lsort -unique $middles]
if {[llength $middles] != 1} { error "pdn: partition middles $middles fall on different M6 phases" }
set part_middle [lindex $middles 0]
add_pdn_stripe -grid top -layer M6 -width $pdn_m6_width -pitch $pdn_m6_pitch -nets VDD \
    -offset $part_middle
foreach side {-1 1} {
    add_pdn_stripe -grid top -layer M6 -width $pdn_m6_width -pitch $pdn_m6_pitch -nets VSS \
        -offset [expr {$part_middle + $side * $pdn_m6_vss_step}]
}
add_pdn_stripe -grid top -layer M7 -width $pdn_m7_width  -spacing 0.096 -pitch $pdn_m7_pitch  -offset 5.4
add_pdn_stripe -grid top -layer M8 -width $pdn_m89_width -spacing $pdn_m89_spacing -pitch $pdn_m89_pitch -offset 2.7
add_pdn_stripe -grid top -layer M9 -width $pdn_m89_width -spacing $pdn_m89_spacing -pitch $pdn_m89_pitch -offset 2.7

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $pdn_v6_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $pdn_v8_cut_pitch

# =============================================================================
# Partition grid
# =============================================================================
# The partitions' supply pins are M5 straps, joined by vias to the M6 straps
# that pass over them.
define_pdn_grid -name partition -macro -cells $part_master -halo {0 0 0 0} \
    -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {M5 M6}

pdngen

# The grid puts every strap that meets the die's edge into the supply pins.
# Only the M9 shapes stay, so that the abstract and the drop analysis see
# the bumps' layer alone.
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set kept {}
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} continue
                lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            odb::dbBPin_destroy $bpin
            if {![llength $kept]} continue
            set bpin [odb::dbBPin_create $bterm]
            foreach shape $kept { odb::dbBox_create $bpin {*}$shape }
            $bpin setPlacementStatus FIRM
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

# =============================================================================
# Save
# =============================================================================
write_db $top_dir/3_pdn.odb
