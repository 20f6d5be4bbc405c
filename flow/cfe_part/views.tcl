# =============================================================================
# views.tcl : cfe_part abstract LEF and timing view of one corner
# =============================================================================

source flow/common/flow.tcl
source $::env(PART_SETTINGS)
set out    $::env(PART_DIR)
set corner $::env(VIEW_CORNER)
set stage  [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "5_place"}]

# The driving cell of the clock port would be counted into every arc of the
# model (about 25 ps), so the views are timed from a copy without it. The
# copy also leaves the scan controls free, because with scan_mode held at 0
# the model has no arc to scan_out and the top's scan outputs go untimed.
file mkdir $out/views
set view_sdc $out/views/cfe_part_func_$corner.sdc
set source_channel [open $::env(PART_SDC_FUNC)]
set target_channel [open $view_sdc w]
foreach line [split [read $source_channel] \n] {
    if {[regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} { continue }
    puts $target_channel $line
}
close $source_channel
close $target_channel

# Views of a stage after the tree carry its latency and count port budgets
# from the tree's mean arrival.
set built [expr {$stage ne "5_place"}]
if {$built} { set ::clock_tree_built 1 }
load_stage $out/$stage.odb $view_sdc $corner
if {$built} { set_propagated_clock [all_clocks] }
if {$stage ne "5_place"} {
    read_spef $out/$stage.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name cfe_part_$corner $out/cfe_part_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/cfe_part.lef
}
