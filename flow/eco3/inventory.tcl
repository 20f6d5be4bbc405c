# =============================================================================
# inventory.tcl : table of the spare cells of an ECO 3 database
# =============================================================================

source flow/common/flow.tcl
source flow/eco3/spares.tcl
source flow/eco3/settings.tcl
read_libraries ss
read_db $::env(INVENTORY_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Scan chains that carry spare flops, by level
array set chains {
    part {0 1}
    top  {16 17 18 19}
}
set level $::env(INVENTORY_LEVEL)
if {![info exists chains($level)]} { error "inventory: level $level is neither part nor top" }

# =============================================================================
# Chain places of the flops
# =============================================================================
set place [dict create]
foreach chain $chains($level) {
    set order [eco3_chain_order $block $chain]
    for {set i 0} {$i < [llength $order]} {incr i} {
        set upstream [expr {$i > 0 ? [[lindex $order [expr {$i - 1}]] getName] : "scan_in\[$chain\]"}]
        set downstream [expr {$i + 1 < [llength $order] ? [[lindex $order [expr {$i + 1}]] getName] : "-"}]
        dict set place [[lindex $order $i] getName] [list $chain $upstream $downstream]
    }
}

# =============================================================================
# Table
# =============================================================================
# Spares that a later metal fix uses, by instance: port and role
set used [dict create]
if {[info exists ::env(INVENTORY_USED)] && $::env(INVENTORY_USED) ne ""} {
    set channel [open $::env(INVENTORY_USED)]
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
        dict set used [lindex $line 0] "used, [lindex $line 4] [lindex $line 5]"
    }
    close $channel
}

set rows {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(i[0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> island kind n]} continue
    set box [$inst getBBox]
    set x [expr {double([$box xMin]) / $units}]
    set y [expr {double([$box yMin]) / $units}]
    set flop {}
    if {$kind eq "sdfh"} {
        set leaf [[$inst findITerm CLK] getNet]
        set leaf [expr {$leaf eq "NULL" ? "-" : [$leaf getName]}]
        if {[dict exists $place [$inst getName]]} {
            lassign [dict get $place [$inst getName]] chain upstream downstream
        } else {
            lassign {- - -} chain upstream downstream
        }
        set flop [list $leaf $chain $upstream $downstream]
    }
    if {[dict exists $used [$inst getName]]} { set flop [list [dict get $used [$inst getName]]] }
    set key [format "%s %02d %02d" $island [lsearch -exact $spare_mix $kind] $n]
    lappend rows [list $key $island $kind [$inst getName] [[$inst getMaster] getName] $x $y $flop]
}
if {[llength $rows] == 0} { error "inventory: no spare in $::env(INVENTORY_DB)" }
set rows [lsort -index 0 $rows]

set islands [llength [lsort -unique [lmap row $rows { lindex $row 1 }]]]
set channel [open $::env(INVENTORY_OUT) w]
puts $channel "Spare cells of $::env(INVENTORY_DB): [llength $rows] cells in $islands islands."
puts $channel "The place is the lower left corner of the cell."
puts $channel ""
set format "%-6s %-24s %-6s %-20s %9s %9s  %-s"
puts $channel [format $format island instance kind master x_um y_um "leaf, chain, upstream, downstream[expr {[dict size $used] ? ", or use" : ""}]"]
foreach row $rows {
    lassign $row key island kind name master x y flop
    set scan [expr {[llength $flop] == 4 ? "[lindex $flop 0], chain [lindex $flop 1], [lindex $flop 2], [lindex $flop 3]" : [lindex $flop 0]}]
    puts $channel [string trimright [format $format $island $name $kind $master [format %.3f $x] [format %.3f $y] $scan]]
}
close $channel
puts "inventory: [llength $rows] spares in $islands islands written to $::env(INVENTORY_OUT)"
