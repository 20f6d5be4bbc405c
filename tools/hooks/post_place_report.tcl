# =============================================================================
# post_place_report.tcl : laypnr failing paths and period after placement
# =============================================================================

report_failing_paths -format tsv -slack_max 0 -file $reports/5_place_failing.tsv
report_clock_min_period -scale_port_delays > $reports/5_place_period.rpt
