# =============================================================================
# views.tcl : cfe_top timing view of one corner
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(VIEW_CORNER)

# The driving cell of the clock port would be counted into every arc of the
# model, so the view is timed from a copy of the constraints without it. The
# scan controls are left free, so that the scan ports keep their arcs.
file mkdir $top_dir/views
set view_sdc $top_dir/views/cfe_top_func_$corner.sdc
set source_channel [open $::env(TOP_SDC_FUNC)]
set target_channel [open $view_sdc w]
foreach line [split [read $source_channel] \n] {
    if {[regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} { continue }
    puts $target_channel $line
}
close $source_channel
close $target_channel

read_top_physical
read_top_libraries $corner
read_db $top_dir/8_final.odb
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $top_dir/8_final_$corner.spef

write_timing_model -library_name cfe_top_$corner $top_dir/cfe_top_$corner.lib
