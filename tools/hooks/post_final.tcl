# =============================================================================
# post_final.tcl : laypnr failing paths after extraction
# =============================================================================

report_failing_paths -format tsv -slack_max 0 -file $reports/8_final_failing.tsv
report_clock_min_period -scale_port_delays > $reports/8_final_period.rpt
