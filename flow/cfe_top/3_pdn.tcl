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
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $pdn_m5_width  -spacing 0.072 -pitch $pdn_m5_pitch  -offset 1.5
add_pdn_stripe -grid top -layer M6 -width $pdn_m6_width  -spacing 0.096 -pitch $pdn_m6_pitch  -offset 2.7
add_pdn_stripe -grid top -layer M7 -width $pdn_m7_width  -spacing 0.096 -pitch $pdn_m7_pitch  -offset 5.4
add_pdn_stripe -grid top -layer M8 -width $pdn_m89_width -spacing 1.0   -pitch $pdn_m89_pitch -offset 8.1
add_pdn_stripe -grid top -layer M9 -width $pdn_m89_width -spacing 1.0   -pitch $pdn_m89_pitch -offset 8.1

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
check_power_grid -net VDD
check_power_grid -net VSS

# =============================================================================
# Save
# =============================================================================
write_db $top_dir/3_pdn.odb
