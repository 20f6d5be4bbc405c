# =============================================================================
# 8_timing.tcl : cfe_top extraction and final timing of one corner
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner  $::env(TIMING_CORNER)
set reports $top_dir/reports
set prefix  $reports/8_final_$corner

read_top_physical
load_top_built $top_dir/8_final.odb $corner

# =============================================================================
# Extraction
# =============================================================================
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_dir/8_final_$corner.spef.new
read_spef  $top_dir/8_final_$corner.spef.new

# =============================================================================
# Reports
# =============================================================================
report_worst_slack -max                            > ${prefix}_wns.rpt
report_tns                                        >> ${prefix}_wns.rpt
report_worst_slack -min                           >> ${prefix}_wns.rpt
report_tns -min                                   >> ${prefix}_wns.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_drv.rpt
report_clock_skew -digits 1                        > ${prefix}_clock.rpt
report_clock_skew -hold -digits 1                 >> ${prefix}_clock.rpt
report_clock_latency -digits 1                    >> ${prefix}_clock.rpt
report_clock_latency -include_internal_latency -digits 1 >> ${prefix}_clock.rpt
run_hook top_post_timing

# The SPEF takes its final name last, so that make sees a finished corner.
file rename -force $top_dir/8_final_$corner.spef.new $top_dir/8_final_$corner.spef
