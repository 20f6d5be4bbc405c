# =============================================================================
# spare_fault.tcl : copy of an ECO 3 database with one spare fault
# =============================================================================

source flow/common/flow.tcl
read_libraries ss
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set kind $::env(FAULT_KIND)

# Spares are dont_touch, which odb enforces on every pin change, so the
# planted copy keeps them free of it until it is written.
proc spare {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "spare_fault: no instance $name" }
    $inst setDoNotTouch 0
    lappend ::touched $inst
    return $inst
}
set touched {}

switch $kind {
    tie {
        # The first NAND2 of island i00 takes input A from the next island's
        # TIELO net, a mistake that leaves every pin tied.
        set inst [spare $block spare_i00_nand2_0]
        set other [$block findNet spare_i01_tielo]
        if {$other eq "NULL"} { error "spare_fault: no net spare_i01_tielo" }
        set pin [$inst findITerm A]
        $pin disconnect
        $pin connect $other
        puts "spare_fault: spare_i00_nand2_0/A moved to spare_i01_tielo"
    }
    chain {
        # The flop of island i00 leaves the chain: its downstream neighbour
        # takes the upstream scan net back, and its own SI goes to the TIELO
        # net.
        set flop [spare $block spare_i00_sdfh_0]
        set si [$flop findITerm SI]
        set chain_net [$si getNet]
        set scan_net [[$flop findITerm QN] getNet]
        foreach iterm [$scan_net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                $iterm disconnect
                $iterm connect $chain_net
                puts "spare_fault: [[$iterm getInst] getName]/SI back on [$chain_net getName]"
            }
        }
        $si disconnect
        $si connect [$block findNet spare_i00_tielo]
        puts "spare_fault: spare_i00_sdfh_0/SI moved to spare_i00_tielo"
    }
    default { error "spare_fault: unknown fault $kind (tie or chain)" }
}

foreach inst $touched { $inst setDoNotTouch 1 }
write_db $::env(FAULT_OUT)
