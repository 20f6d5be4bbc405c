# =============================================================================
# top_eco.tcl : ECO 4 on a routed cfe_top: new partition views only
# =============================================================================

source [file join [file dirname [info script]] .. cfe_top settings.tcl]
source flow/eco3/time.tcl

set base    $::env(ECO_BASE_DB)
set reports $top_dir/reports
file mkdir $reports
set scan_controls {scan_en scan_mode}

read_top_physical
load_top_built $base $cts_corners

# The top's own layout stays as it is: the database is written as read.
write_db      $top_dir/9_eco.odb.new
write_def     $top_dir/9_eco.def.new
write_verilog -remove_cells $fill_cells $top_dir/9_eco.v.new

# =============================================================================
# Timing with the new partition views
# =============================================================================
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_dir/9_eco_start.spef
foreach corner $cts_corners { read_spef -corner $corner $top_dir/9_eco_start.spef }
set slacks [eco3_time $scan_controls $cts_corners]
set misses [eco3_misses $slacks]
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/9_eco_setup_before.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/9_eco_hold_before.rpt
file delete $top_dir/9_eco_start.spef

# A miss here cannot be repaired at the top, whose layout is frozen, so it
# is recorded and left to sign-off.
set decision [expr {[llength $misses] ? "no change, misses left open: [join $misses {, }]" \
                                      : "no change: both modes met at [join [string toupper $cts_corners] { and }] on the partition's views"}]
puts "eco4: $decision"

set record [open $reports/9_eco_repair.rpt w]
puts $record "base        $base"
puts $record "views       $::env(PART_LEF) $::env(PART_LIB_SS) $::env(PART_LIB_FF)"
puts $record "decision    $decision"
puts $record "rerouted    0 nets"
puts $record ""
puts $record [format "%-8s %-6s %-4s %-6s %8s" stage mode corner check slack]
eco3_write_slacks $record views $slacks
close $record

foreach suffix {odb def v} {
    file rename -force $top_dir/9_eco.$suffix.new $top_dir/9_eco.$suffix
}
