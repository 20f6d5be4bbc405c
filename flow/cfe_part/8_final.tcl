# =============================================================================
# 8_final.tcl : cfe_part extraction, final timing and outputs
# =============================================================================

source flow/common/flow.tcl
source $::env(PART_SETTINGS)
set out $::env(PART_DIR)
set reports $out/reports

set ::clock_tree_built 1
load_stage $out/7_hold.odb $::env(PART_SDC_FUNC) $cts_corners
set_propagated_clock [all_clocks]

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage $out/8_final def verilog

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/8_final.spef

# Each corner reads the SPEF on its own. Read once, the fast corner's hold
# came out about 6 ps away from one-corner timing.
foreach corner $cts_corners { read_spef -corner $corner $out/8_final.spef }

report_worst_slack -max                           > $reports/8_final_wns.rpt
report_tns                                       >> $reports/8_final_wns.rpt
report_worst_slack -min                          >> $reports/8_final_wns.rpt
file delete $reports/8_final_corners.rpt
foreach corner $cts_corners {
    report_checks -path_delay min_max -corner $corner -format end >> $reports/8_final_corners.rpt
}
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/8_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/8_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_final_drv.rpt
report_clock_skew                                  > $reports/8_final_skew.rpt
report_cell_mix $reports/8_final_cells.rpt
run_hook post_final
