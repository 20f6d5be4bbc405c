# =============================================================================
# plain_flop.tcl : copy of an ECO database with one new plain flop
# =============================================================================

source flow/common/flow.tcl
read_libraries ss
read_db $::env(PLAIN_FLOP_DB)
set block [ord::get_db_block]

# The named register goes back to a plain flop at the same place, and the
# chain skips it.
set name [string map {[ \\[ ] \\]} $::env(PLAIN_FLOP_NAME)]
set flop [$block findInst $name]
if {$flop eq "NULL"} { error "plain_flop: no register $::env(PLAIN_FLOP_NAME)" }
set pins {}
foreach pin {CLK D QN} { lappend pins $pin [[$flop findITerm $pin] getNet] }
set location [$flop getLocation]
set orient [$flop getOrient]
set chain_in [[$flop findITerm SI] getNet]

odb::dbInst_destroy $flop
set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] $name]
foreach {pin net} $pins { [$plain findITerm $pin] connect $net }
$plain setOrient $orient
$plain setLocation {*}$location
$plain setPlacementStatus PLACED

foreach iterm [[[$plain findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect $chain_in
    }
}
write_db $::env(PLAIN_FLOP_OUT)
