# =============================================================================
# 3_pdn.tcl : cfe_part power grid on M1 to M5
# =============================================================================

source flow/common/flow.tcl
source $::env(PART_SETTINGS)
set out $::env(PART_DIR)

load_stage $out/2_floorplan.odb $::env(PART_SDC_FUNC)

# =============================================================================
# Supply nets
# =============================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Standard cell grid
# =============================================================================
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer width spacing pitch offset} $pdn_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M4}
add_pdn_connect -grid core -layers {M4 M5}
# Rails also take a via stack at every M5 strap. Fed only where the M3 and
# M4 straps cross, every 10.8 um, the rails below the banks dropped 2.3%.
add_pdn_connect -grid core -layers {M2 M5}

# =============================================================================
# SRAM grid
# =============================================================================
# The banks' supply pins are M4 bars; the M5 straps of the core grid cross
# them and only need the vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

run_hook post_pdn
save_stage $out/3_pdn
