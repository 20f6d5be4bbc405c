# =============================================================================
# 4_scan.tcl : cfe_top scan flop swap
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

read_top_physical
load_top_stage $top_dir/3_pdn.odb
set block [ord::get_db_block]

# =============================================================================
# Flop swap
# =============================================================================
set enable_net [[$block findBTerm scan_en] getNet]
set swapped [swap_scan_flops $scan_flop_pattern $scan_flop_target $enable_net $scan_exclude]
puts "scan: $swapped flops swapped to scan flops"

# =============================================================================
# Clock gates to LVT
# =============================================================================
lassign $clock_gate_swap from to
set gate_master [[ord::get_db] findMaster $to]
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $from} { $inst swapMaster $gate_master; incr gates }
}
puts "scan: $gates clock gates to $to"

global_connect
run_hook top_post_scan

# =============================================================================
# Save
# =============================================================================
write_db $top_dir/4_scan.odb
