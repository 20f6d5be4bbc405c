# =============================================================================
# 4_scan.tcl : cfe_part scan flop swap
# =============================================================================

source flow/common/flow.tcl
source flow/common/scan.tcl
source $::env(PART_SETTINGS)
set out $::env(PART_DIR)

load_stage $out/3_pdn.odb $::env(PART_SDC_FUNC)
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
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $from} { $inst swapMaster $gate_master }
}

global_connect
run_hook post_scan
save_stage $out/4_scan
