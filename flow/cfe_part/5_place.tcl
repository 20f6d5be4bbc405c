# =============================================================================
# 5_place.tcl : cfe_part placement, chain stitching and repair
# =============================================================================

source flow/common/flow.tcl
source flow/common/scan.tcl
source $::env(PART_SETTINGS)
set out $::env(PART_DIR)
set reports $out/reports

load_stage $out/4_scan.odb $::env(PART_SDC_FUNC)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
run_hook pre_place

# =============================================================================
# First global placement
# =============================================================================
global_placement -timing_driven -density $place_density

# =============================================================================
# Scan chains by location
# =============================================================================
set mode_net [[$block findBTerm scan_mode] getNet]
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend heads [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    lappend tails [scan_tail_pin [lindex $scan_out_cells $chain] $mode_net $out_net $scan_out_gate]
}
set lengths [stitch_scan_chains [scan_flops] 5.0 $heads $tails]
puts "scan: chain lengths $lengths"

# =============================================================================
# Placement again, repair and legalization
# =============================================================================
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
buffer_ports -inputs -outputs

# The scan outputs are constant in func mode, so buffer_ports passes them by.
foreach port [get_ports scan_out*] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
        -buffer_name scan_out_buffer -net_name scan_out_net
}

# Under the func constraints the scan controls are constant, and the timer
# gives their nets no slew. They are freed for the repair so that the
# enable tree meets the slew limit in shift.
unset_case_analysis [get_ports $scan_controls]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $scan_controls]
run_hook post_repair_design
detailed_placement
check_placement -verbose

# =============================================================================
# Reports at SS with derates, ideal clocks
# =============================================================================
estimate_parasitics -placement
report_worst_slack -max                          > $reports/5_place_wns.rpt
report_tns                                      >> $reports/5_place_wns.rpt
report_worst_slack -min                         >> $reports/5_place_wns.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_drv.rpt
report_design_area                               > $reports/5_place_area.rpt
report_cell_mix $reports/5_place_cells.rpt
run_hook post_place_report

save_stage $out/5_place def verilog
