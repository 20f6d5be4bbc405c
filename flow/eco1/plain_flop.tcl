# =============================================================================
# plain_flop.tcl : copy of the ECO database with one new flop left plain
# =============================================================================

# The bad input for the floorplan and scan check: the first new register of
# the ECO is turned back into the plain flop that synthesis gives, off its
# chain, and the copy is written beside the ECO's outputs.
source flow/common/flow.tcl
read_libraries ss
read_db $::env(ECO1_PART_DIR)/9_eco.odb
set block [ord::get_db_block]

set flop [$block findInst {u_port0.u_adapter.in_frame$_SDFF_PP0_}]
set pins {}
foreach pin {CLK D QN} { lappend pins $pin [[$flop findITerm $pin] getNet] }
set location [$flop getLocation]
set orient [$flop getOrient]
set chain_in [[$flop findITerm SI] getNet]

odb::dbInst_destroy $flop
set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] {u_port0.u_adapter.in_frame$_SDFF_PP0_}]
foreach {pin net} $pins { [$plain findITerm $pin] connect $net }
$plain setOrient $orient
$plain setLocation {*}$location
$plain setPlacementStatus PLACED

# The chain is closed around the missing flop, as stitching without it gives.
foreach iterm [[[$plain findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect $chain_in
    }
}
file mkdir $::env(ECO1_PART_DIR)/fault
write_db $::env(ECO1_PART_DIR)/fault/plain_flop.odb
