# =============================================================================
# 5_place.tcl : cfe_top placement, chain stitching and repair
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

read_top_physical
load_top_stage $top_dir/4_scan.odb
set block   [ord::get_db_block]
set reports $top_dir/reports

set_routing_layers -signal $signal_layers -clock $clock_layers

run_hook top_pre_place

# =============================================================================
# First global placement
# =============================================================================
global_placement -timing_driven -density $place_density

# =============================================================================
# Scan chains by location
# =============================================================================
# Where synthesis folded a scan output gate into a constant, scan_tail_pin
# builds it again beside its port.
set mode_net [[$block findBTerm scan_mode] getNet]
foreach {clock chains} $scan_chains {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} { lappend flops $inst }
    }
    set heads [lmap chain $chains { [$block findBTerm "scan_in\[$chain\]"] getNet }]
    set tails [lmap chain $chains {
        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        scan_tail_pin [format $scan_out_cell $chain] $mode_net $port_net $scan_out_master
    }]
    set lengths [stitch_scan_chains $flops $scan_band $heads $tails]
    puts "scan: $clock chains $chains, lengths $lengths"
}
global_connect

# =============================================================================
# Port buffers
# =============================================================================
# Every port that switches meets a buffer. buffer_ports leaves out ports
# held by case analysis, so scan_en and the top's scan outputs get theirs by
# hand.
buffer_ports -inputs -buffer_cell $port_buffer
set held_ports {scan_en}
foreach {clock chains} $scan_chains {
    foreach chain $chains { lappend held_ports "scan_out\[$chain\]" }
}
foreach port $held_ports {
    set net [[$block findBTerm $port] getNet]
    regsub -all {\W} $port {_} stem
    insert_buffer -net [$net getName] -buffer_cell $port_buffer \
        -buffer_name u_port_$stem -net_name port_$stem
}

# =============================================================================
# Placement again, repair and legalization
# =============================================================================
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
run_hook top_post_repair_design

# Repair can take out a port buffer where a gate stands before the landing
# register (client_valid[0]), so an input that meets logic again gets a
# buffer that repair must keep. Inputs that go straight to buffers or
# registers stay as they are, and so does scan_mode, which is held in every
# mode.
set skipped_ports [concat scan_mode $held_ports]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend skipped_ports [get_full_name $source] }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set port [$bterm getName]
    set net  [$bterm getNet]
    if {$port in $skipped_ports || $net eq "NULL"} continue
    set logic 0
    foreach load [$net getITerms] {
        set cell [[[$load getInst] getMaster] getName]
        if {![regexp {^(BUF|DFF|SDF)} $cell]} { set logic 1 }
    }
    if {!$logic} continue
    regsub -all {\W} $port {_} stem
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer \
                    -buffer_name u_port_$stem -net_name port_$stem]
    set_dont_touch $buffer
    puts "port buffers: $port buffered again"
}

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
run_hook top_post_place_report

# =============================================================================
# Save
# =============================================================================
write_db  $top_dir/5_place.odb
write_def $top_dir/5_place.def
write_verilog $top_dir/5_place.v
