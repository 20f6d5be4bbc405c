# =============================================================================
# check_spares.tcl : spare islands of ECO 3 against their rules
# =============================================================================

source flow/common/flow.tcl
source flow/eco3/settings.tcl

# =============================================================================
# Settings
# =============================================================================
# The reach is measured from a logic cell's centre to the centre of the
# nearest spare of a complete island (Euclidean, um). Values set in the
# stage's settings take precedence.
if {![info exists spare_reach_part]} { set spare_reach_part 9.0 }
if {![info exists spare_reach_top]}  { set spare_reach_top  24.0 }

# Largest clock arrival gap between a spare flop and either chain neighbour (ps)
set spare_skew_limit 8.0

# Chains by clock domain
set spare_chains_part {core_clk {0 1}}
set spare_chains_top  {core_clk {16 17 18} apb_pclk {19}}

set spare_corners {ss ff}
set offenders_shown 5

# =============================================================================
# Verdicts
# =============================================================================
set failures 0

proc verdict {ok text {offenders {}}} {
    set line [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok && [llength $offenders]} {
        append line " (first: [join [lrange $offenders 0 [expr {$::offenders_shown - 1}]] {, }])"
    }
    puts $line
    if {!$ok} { incr ::failures }
}

proc finish {} {
    puts "check_spares: $::failures rule(s) failed"
    exit [expr {$::failures > 0}]
}

# A rule whose evaluation stops on an error fails with the message.
proc rule {name body} {
    if {[catch {uplevel 1 $body} message]} {
        verdict 0 "$name: not evaluated: $message"
    }
}

# =============================================================================
# Inputs
# =============================================================================
set level $::env(CHECK_LEVEL)
if {$level ni {part top}} {
    verdict 0 "level $level is neither part nor top"
    finish
}
set database $::env(CHECK_DB)
set sdc      $::env(CHECK_SDC)
set inputs [list $database $sdc]
foreach corner $spare_corners {
    set spef($corner) $::env(CHECK_SPEF_[string toupper $corner])
    lappend inputs $spef($corner)
    if {$level eq "top"} { lappend inputs $::env(PART_LIB_[string toupper $corner]) }
}
set missing {}
foreach file $inputs {
    if {![file isfile $file]} { lappend missing $file }
}
verdict [expr {[llength $missing] == 0}] "inputs: [llength $inputs] files present" $missing
if {[llength $missing]} finish

set status [catch {
    read_libraries $spare_corners
    if {$level eq "top"} {
        foreach corner $spare_corners { read_liberty -corner $corner $::env(PART_LIB_[string toupper $corner]) }
    }
    read_db $database
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    foreach corner $spare_corners { read_spef -corner $corner $spef($corner) }
} message]
if {$status} {
    verdict 0 "inputs not read: $message"
    finish
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [set spare_reach_$level]
set domains [set spare_chains_$level]

# =============================================================================
# Netlist tracing
# =============================================================================
proc master_of {inst} { [$inst getMaster] getName }

proc net_name {net} { expr {$net eq "NULL" ? "-" : [$net getName]} }

proc pass_through {inst} { regexp {^(BUF|INV|CKBUF|CKINV|HB)} [master_of $inst] }

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Back from a net through buffers and inverters to a port. Returns
# {port inversions} or {"" reason}.
proc trace_to_port {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return [list "" "open input"] }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [list [[lindex $bterms 0] getName] $inversions] }
        set inst [driver $net]
        if {$inst eq ""} { return [list "" "[$net getName] has no driver"] }
        if {[string match ICG* [master_of $inst]]} { return [list "" "gated by [$inst getName]"] }
        if {![pass_through $inst]} { return [list "" "[$net getName] driven by [master_of $inst]"] }
        if {[string match *INV* [master_of $inst]]} { incr inversions }
        set net [input_net $inst]
    }
    return [list "" "no port within 64 stages"]
}

# Loads reached from a net through buffers and inverters: {inst pin} pairs.
proc loads_through {net} {
    set loads {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[pass_through $inst]} {
                lappend nets [output_net $inst]
            } else {
                lappend loads [list $inst [[$iterm getMTerm] getName]]
            }
        }
    }
    return $loads
}

# Problems of a register leaf: loads other than register clock pins, a port,
# a partition or macro, a clock delay buffer.
proc leaf_problems {net} {
    set problems {}
    if {[string match *clock_delay* [$net getName]]} { lappend problems "clock delay net" }
    if {[llength [$net getBTerms]]} { lappend problems "port net" }
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend problems "drives [$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[string match *clock_delay* [$inst getName]]} {
            lappend problems "drives [$inst getName]"
        } elseif {![regexp {^(SDF|DFF)} [$master getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
            lappend problems "non-register load [$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            incr registers
        }
    }
    if {$registers == 0} { lappend problems "no register load" }
    return [lsort -unique $problems]
}

# Rising clock arrival at a pin, midway between early and late (ps).
proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at $pin at [string toupper $corner]"
    }
    expr {($early + $late) / 2}
}

# The timer's time unit must be ps for the arrival limit.
with_output_to_variable unit_text report_units
if {![regexp -line {^\s*time\s+1(ps|ns)} $unit_text -> time_unit]} {
    verdict 0 "time unit not read from report_units"
    finish
}
set time_scale [expr {$time_unit eq "ns" ? 1000.0 : 1.0}]

# =============================================================================
# Chains
# =============================================================================
# Each chain is walked from its scan_in port through buffers, inverters and
# hold buffers, one SI at a time. A net that reaches two SI pins ends the
# walk and is reported.
set chain_of [dict create]
set order [dict create]
set forks {}
dict for {clock chains} $domains {
    foreach chain $chains {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} {
            lappend forks "no port scan_in\[$chain\]"
            continue
        }
        set net [$port getNet]
        set flops {}
        while {$net ne "NULL"} {
            set next [lsearch -all -inline -index 1 -exact [loads_through $net] SI]
            if {[llength $next] > 1} { lappend forks "[$net getName] feeds [llength $next] SI pins" }
            if {[llength $next] != 1} break
            set flop [lindex $next 0 0]
            if {[dict exists $chain_of [$flop getName]]} {
                lappend forks "[$flop getName] reached twice"
                break
            }
            dict set chain_of [$flop getName] [list $chain [llength $flops]]
            lappend flops $flop
            set qn [$flop findITerm QN]
            set net [expr {$qn eq "NULL" ? "NULL" : [$qn getNet]}]
        }
        dict set order $chain $flops
    }
}
set walked [join [lmap {chain flops} $order { format "%s: %d" $chain [llength $flops] }] ", "]
verdict [expr {[llength $forks] == 0}] "chains walked from their scan inputs ($walked)" $forks

# =============================================================================
# Islands
# =============================================================================
set expected [dict create]
set mix_master [dict create]
foreach {kind master count} $spare_mix {
    dict set expected $kind $count
    dict set mix_master $kind $master
}
set islands [dict create]
set strays {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_(i[0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> island kind n] || ![dict exists $expected $kind]} {
        lappend strays $name
        continue
    }
    dict lappend islands $island [list $kind $n $inst]
}
set incomplete {}
set complete {}
dict for {island cells} $islands {
    set problems {}
    foreach {kind count} $expected {
        set found [lsearch -all -inline -index 0 -exact $cells $kind]
        set numbers [lsort -integer [lmap entry $found { lindex $entry 1 }]]
        set wanted {}
        for {set n 0} {$n < $count} {incr n} { lappend wanted $n }
        if {$numbers ne $wanted} { lappend problems "$kind {$numbers}" }
        foreach entry $found {
            set inst [lindex $entry 2]
            if {[master_of $inst] ne [dict get $mix_master $kind]} { lappend problems "[$inst getName] is [master_of $inst]" }
            if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} { lappend problems "[$inst getName] [$inst getPlacementStatus]" }
        }
    }
    if {[llength $problems]} { lappend incomplete "$island: [join $problems {; }]" } else { lappend complete $island }
}
set size [tcl::mathop::+ {*}[dict values $expected]]
set spare_count [tcl::mathop::+ 0 {*}[lmap {island cells} $islands { llength $cells }]]
verdict [expr {[dict size $islands] > 0}] "spares found: $spare_count cells in [dict size $islands] islands"
if {[dict size $islands] == 0} finish
verdict [expr {[llength $incomplete] == 0 && [llength $strays] == 0}] \
    "islands complete: [llength $complete] of [dict size $islands] hold the $size-cell mix, [llength $strays] stray spares" \
    [concat $incomplete $strays]

# =============================================================================
# Ties
# =============================================================================
# A used spare is held to the file of used spares instead of the tie rules.
set used [dict create]
if {[info exists ::env(CHECK_USED)] && $::env(CHECK_USED) ne ""} {
    set channel [open $::env(CHECK_USED)]
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
        dict set used [lindex $line 0] unseen
    }
    close $channel
    verdict [expr {[dict size $used] > 0}] "used spares listed: [dict size $used] in $::env(CHECK_USED)"
}

set tie_bad {}
set tied 0
set open_bad {}
set tiehi_bad {}
set flop_d_bad {}
set used_bad {}
dict for {island cells} $islands {
    set tielo_name spare_${island}_tielo
    set tielo [$block findNet $tielo_name]
    set tie_driver [$block findInst spare_${island}_tielo_0]
    if {$tielo eq "NULL" || $tie_driver eq "NULL" || [net_name [[$tie_driver findITerm L] getNet]] ne $tielo_name} {
        lappend tie_bad "$island: $tielo_name not driven by its TIELO"
    }
    foreach entry $cells {
        lassign $entry kind n inst
        set name [$inst getName]
        switch $kind {
            tielo {}
            tiehi {
                if {[output_net $inst] ne "NULL"} { lappend tiehi_bad "$name H on [net_name [output_net $inst]]" }
            }
            sdfh {
                set d [net_name [[$inst findITerm D] getNet]]
                if {[dict exists $used $name]} {
                    dict set used $name seen
                    if {$d eq $tielo_name || $d eq "NULL"} { lappend used_bad "$name listed but its D is on $d" }
                    continue
                }
                if {$d ne $tielo_name} { lappend flop_d_bad "$name D on $d" }
            }
            default {
                if {[dict exists $used $name]} {
                    dict set used $name seen
                    if {[output_net $inst] eq "NULL" || [llength [loads_through [output_net $inst]]] == 0} {
                        lappend used_bad "$name listed but drives no load"
                    }
                    continue
                }
                foreach iterm [$inst getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    if {[$iterm isInputSignal]} {
                        if {[net_name [$iterm getNet]] eq $tielo_name} { incr tied } else { lappend tie_bad "$name/$pin on [net_name [$iterm getNet]]" }
                    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend open_bad "$name/$pin on [net_name [$iterm getNet]]"
                    }
                }
            }
        }
    }
}
if {[dict size $used]} {
    dict for {name state} $used {
        if {$state ne "seen"} { lappend used_bad "$name listed but not a spare gate" }
    }
    verdict [expr {[llength $used_bad] == 0}] "used spares as listed: [llength [lsearch -all [dict values $used] seen]] in use, [llength $used_bad] off" $used_bad
}
verdict [expr {[llength $tie_bad] == 0}] "gate inputs on their island's TIELO net: $tied tied, [llength $tie_bad] off" $tie_bad
verdict [expr {[llength $open_bad] == 0}] "gate outputs unconnected: [llength $open_bad] connected" $open_bad
verdict [expr {[llength $tiehi_bad] == 0}] "TIEHI outputs unconnected: [llength $tiehi_bad] connected" $tiehi_bad
verdict [expr {[llength $flop_d_bad] == 0}] "flop D on the TIELO net: [llength $flop_d_bad] off" $flop_d_bad

# =============================================================================
# Spare flops
# =============================================================================
set flops {}
dict for {island cells} $islands {
    foreach entry [lsearch -all -inline -index 0 -exact $cells sdfh] { lappend flops [list $island [lindex $entry 2]] }
}

# Clock leaf
set leaf_bad {}
set domain_of [dict create]
set leaves [dict create]
foreach entry $flops {
    lassign $entry island flop
    set name [$flop getName]
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
        lappend leaf_bad "$name CLK open"
        continue
    }
    dict set leaves $name $leaf
    lassign [trace_to_port $leaf] port detail
    set problems [leaf_problems $leaf]
    if {$port eq ""} {
        lappend problems $detail
    } elseif {![dict exists $domains $port]} {
        lappend problems "reaches port $port"
    } else {
        dict set domain_of $name $port
    }
    if {[llength $problems]} { lappend leaf_bad "$name on [$leaf getName]: [join $problems {; }]" }
}
verdict [expr {[llength $leaf_bad] == 0}] \
    "flop CLK on an ungated register leaf: [expr {[llength $flops] - [llength $leaf_bad]}] of [llength $flops]" $leaf_bad

# Scan enable
set se_bad {}
foreach entry $flops {
    set flop [lindex $entry 1]
    lassign [trace_to_port [[$flop findITerm SE] getNet]] port detail
    if {$port ne "scan_en" || $detail % 2} {
        lappend se_bad "[$flop getName]: [expr {$port eq "" ? $detail : "from $port, $detail inversions"}]"
    }
}
verdict [expr {[llength $se_bad] == 0}] "flop SE on scan_en through buffers: [llength $se_bad] off" $se_bad

# Chain of its domain, both neighbours on its leaf
set chain_bad {}
set neighbours [dict create]
foreach entry $flops {
    lassign $entry island flop
    set name [$flop getName]
    if {![dict exists $chain_of $name]} {
        lappend chain_bad "$name on no chain"
        continue
    }
    lassign [dict get $chain_of $name] chain position
    set members [dict get $order $chain]
    if {$position == 0 || $position + 1 >= [llength $members]} {
        lappend chain_bad "$name at an end of chain $chain"
        continue
    }
    set upstream [lindex $members [expr {$position - 1}]]
    set downstream [lindex $members [expr {$position + 1}]]
    dict set neighbours $name [list $upstream $downstream]
    if {![dict exists $domain_of $name] || $chain ni [dict get $domains [dict get $domain_of $name]]} {
        lappend chain_bad "$name in chain $chain, clock [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "unknown"}]"
    }
    set leaf [expr {[dict exists $leaves $name] ? [dict get $leaves $name] : "NULL"}]
    foreach neighbour [list $upstream $downstream] {
        if {[[$neighbour findITerm CLK] getNet] ne $leaf} {
            lappend chain_bad "$name and neighbour [$neighbour getName] on different leaves"
        }
    }
}
set chained [expr {[llength $flops] - [llength [lsort -unique [lmap entry $chain_bad { lindex $entry 0 }]]]}]
verdict [expr {[llength $chain_bad] == 0}] \
    "flop SI and QN in a chain of its domain between neighbours on its leaf: $chained of [llength $flops]" $chain_bad

# Scan output
set qn_bad {}
foreach entry $flops {
    lassign $entry island flop
    set name [$flop getName]
    set net [[$flop findITerm QN] getNet]
    if {[net_name $net] ne "spare_${island}_scan"} {
        lappend qn_bad "$name QN on [net_name $net]"
        continue
    }
    set loads [loads_through $net]
    # A used flop's QN also drives the fix's logic besides its chain hop.
    if {[dict exists $used $name]} {
        set hops [lsearch -all -index 1 -exact $loads SI]
        if {[llength $hops] != 1 || [llength $loads] < 2} {
            lappend qn_bad "$name QN of a used flop reaches [join [lmap load $loads { format %s/%s [[lindex $load 0] getName] [lindex $load 1] }] { }]"
        }
        continue
    }
    if {[llength $loads] == 0} {
        lappend qn_bad "$name QN reaches no load"
    } elseif {[llength $loads] > 1 || [lindex $loads 0 1] ne "SI"} {
        lappend qn_bad "$name QN reaches [join [lmap load $loads { format %s/%s [[lindex $load 0] getName] [lindex $load 1] }] { }]"
    }
}
verdict [expr {[llength $qn_bad] == 0}] "flop QN drives exactly one SI[expr {[dict size $used] ? ", and a used flop logic too" : ""}]: [llength $qn_bad] off" $qn_bad

# Clock arrival against both neighbours. A flop that cannot be timed counts
# against the rule and the rest are still timed.
foreach corner $spare_corners {
    set skew_bad {}
    set untimed 0
    set worst 0.0
    set worst_flop -
    rule "flop clock arrival at [string toupper $corner]" {
        foreach entry $flops {
            set name [[lindex $entry 1] getName]
            if {![dict exists $neighbours $name] || ![dict exists $domain_of $name]} {
                lappend skew_bad "$name has no neighbours or clock"
                incr untimed
                continue
            }
            set clock [dict get $domain_of $name]
            set pins [list $name/CLK {*}[lmap neighbour [dict get $neighbours $name] { format %s/CLK [$neighbour getName] }]]
            if {[catch { lmap pin $pins { clock_arrival $pin $clock $corner } } arrivals]} {
                lappend skew_bad "$name: $arrivals"
                incr untimed
                continue
            }
            foreach other [lrange $arrivals 1 end] neighbour [dict get $neighbours $name] {
                set gap [expr {abs([lindex $arrivals 0] - $other) * $time_scale}]
                if {$gap > $worst} { set worst $gap; set worst_flop $name }
                if {$gap > $spare_skew_limit} { lappend skew_bad [format "%s %.1f ps from %s" $name $gap [$neighbour getName]] }
            }
        }
        verdict [expr {[llength $skew_bad] == 0}] \
            [format "flop clock arrival within %.0f ps of its neighbours at %s: worst %.1f ps (%s), %d neighbours over, %d flops untimed" \
                 $spare_skew_limit [string toupper $corner] $worst $worst_flop \
                 [expr {[llength $skew_bad] - $untimed}] $untimed] $skew_bad
    }
}

# =============================================================================
# Coverage
# =============================================================================
# Spares of complete islands go in bins of the reach, so a cell within reach
# of a spare finds it in its own bin or the eight round it.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

rule "logic within reach" {
    set bin [expr {$reach * $units}]
    array set bins {}
    set points {}
    foreach island $complete {
        foreach entry [dict get $islands $island] {
            lassign [centre [lindex $entry 2]] x y
            lappend bins([expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]) [list $x $y]
            lappend points [list $x $y]
        }
    }
    if {[llength $points] == 0} { error "no complete island" }
    set logic 0
    set far {}
    set worst 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || [string match spare_* [$inst getName]]} continue
        incr logic
        lassign [centre $inst] x y
        set column [expr {int(floor($x / $bin))}]
        set row [expr {int(floor($y / $bin))}]
        set nearest 1e30
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                if {![info exists bins([expr {$column + $dx}],[expr {$row + $dy}])]} continue
                foreach point $bins([expr {$column + $dx}],[expr {$row + $dy}]) {
                    set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
                }
            }
        }
        if {$nearest > $bin} {
            foreach point $points { set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}] }
            lappend far [list [$inst getName] [expr {$nearest / $units}]]
        }
        set worst [expr {max($worst, $nearest / $units)}]
    }
    set far [lsort -real -decreasing -index 1 $far]
    verdict [expr {[llength $far] == 0}] \
        [format "logic cells within %.1f um of a complete island: %d cells, worst %.2f um, %d beyond" $reach $logic $worst [llength $far]] \
        [lmap entry $far { format "%s %.2f um" {*}$entry }]
}

finish
