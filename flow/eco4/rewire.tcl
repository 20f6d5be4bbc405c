# =============================================================================
# rewire.tcl : ECO 4 procedures for joining spares by query
# =============================================================================

proc eco4_all_cells {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Register by its RTL name, with the synthesis suffix and escapes ignored
proc eco4_register {block name} {
    set found {}
    foreach inst [$block getInsts] {
        regsub {\$.*} [string map {\\ {}} [$inst getName]] {} base
        if {$base eq $name} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco4: [llength $found] registers named $name" }
    return [lindex $found 0]
}

proc eco4_output {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { error "eco4: [$inst getName] drives no net" }
    return $net
}

proc eco4_centre {items} {
    set x 0
    set y 0
    foreach item $items {
        set box [$item getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $items]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Unused spare of a kind nearest to a point (Manhattan). A spare is unused
# while its output drives nothing.
proc eco4_nearest_spare {block kind point} {
    lassign $point x y
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![regexp "^spare_i\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]]} continue
        if {[[$inst findITerm Y] getNet] ne "NULL"} continue
        lassign [eco4_centre [list $inst]] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco4: no unused $kind spare left" }
    return $best
}

# One spare gate: inputs leave the island's TIELO net, and the output drives
# a new net.
proc eco4_gate {block port role kind inputs {beside {}}} {
    set places {}
    foreach net [dict values $inputs] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend places [$iterm getInst] }
        }
    }
    lappend places {*}$beside
    set spare [eco4_nearest_spare $block $kind [eco4_centre $places]]

    # Spares are dont_touch against repair, so the flag is lifted for the
    # rewiring only.
    $spare setDoNotTouch 0
    dict for {pin net} $inputs {
        set iterm [$spare findITerm $pin]
        set tie [$iterm getNet]
        if {$tie eq "NULL" || ![string match spare_*_tielo [$tie getName]]} {
            error "eco4: [$spare getName]/$pin is not on its island's TIELO net"
        }
        $iterm disconnect
        $iterm connect $net
    }
    set output [odb::dbNet_create $block "eco4_${port}_$role"]
    if {$output eq "NULL"} { error "eco4: net eco4_${port}_$role exists already" }
    [$spare findITerm Y] connect $output
    $spare setDoNotTouch 1
    lappend ::eco4_used [list $spare $port $role]
    return $output
}

# The owed term and error_owed of one port, and the moved loads of the
# error_pending flop. Register outputs are QN, so the gates work on
# inverted inputs.
proc eco4_fix_port {block port entry} {
    set ::eco4_used {}
    set flop [$block findInst [dict get $entry flop]]
    if {$flop eq "NULL"} { error "eco4: no flop [dict get $entry flop]" }
    set pending_n [eco4_output $flop]
    set in_frame_n [eco4_output [eco4_register $block $port.u_adapter.in_frame]]
    set held_end_n [eco4_output [eco4_register $block $port.u_adapter.u_realigner.held_end]]
    set shifted_n  [eco4_output [eco4_register $block $port.u_adapter.u_realigner.shifted]]
    set proto0_n   [eco4_output [eco4_register $block "$port.u_classifier.adapt_proto\[0\]"]]
    set proto1_n   [eco4_output [eco4_register $block "$port.u_classifier.adapt_proto\[1\]"]]

    # Loads to move, checked against the flop's buffer tree
    set moves {}
    set loads {}
    foreach move [dict get $entry moves] {
        lassign $move name pin sign
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco4: no cell $name" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco4: $name/$pin is not connected" }
        lappend moves [list $iterm $sign]
        lappend loads $inst
    }

    # owed = shifted & ~realign & (in_frame | held_end), with realign the
    # protocol code 1. The adapt_proto flops launch the latest input, so
    # they enter the last AO21, two gates before the loads.
    set clear  [eco4_gate $block $port frame_clear ao21 [dict create A1 $in_frame_n A2 $held_end_n B $shifted_n]]
    set proto0 [eco4_gate $block $port proto0 inv [dict create A $proto0_n]]
    set owed_n [eco4_gate $block $port owed_n ao21 [dict create A1 $proto1_n A2 $proto0 B $clear] $loads]

    # error_owed = error_pending | owed, in the polarity each load reads
    set signs [lsort -unique [lmap move $moves {lindex $move 1}]]
    set targets [dict create]
    if {1 in $signs} {
        dict set targets 1 [eco4_gate $block $port error_owed nand2 [dict create A $pending_n B $owed_n] $loads]
    }
    if {0 in $signs} {
        dict set targets 0 [eco4_gate $block $port error_owed_n and2 [dict create A $pending_n B $owed_n] $loads]
    }
    foreach move $moves {
        lassign $move iterm sign
        if {[[$iterm getInst] isDoNotTouch]} { error "eco4: [[$iterm getInst] getName] is dont_touch" }
        $iterm disconnect
        $iterm connect [dict get $targets $sign]
    }
    puts "eco4: $port moved [llength $moves] loads of [$pending_n getName]"
    return $::eco4_used
}

# =============================================================================
# Slack at the touched pins
# =============================================================================
proc eco4_touched_pins {block plan} {
    set pins {}
    dict for {port entry} $plan {
        lappend pins "[dict get $entry flop]/QN"
        foreach name [list $port.u_adapter.in_frame $port.u_adapter.u_realigner.held_end \
                          $port.u_adapter.u_realigner.shifted "$port.u_classifier.adapt_proto\[0\]" \
                          "$port.u_classifier.adapt_proto\[1\]"] {
            lappend pins "[[eco4_register $block $name] getName]/QN"
        }
        foreach move [dict get $entry moves] {
            lappend pins "[lindex $move 0]/[lindex $move 1]"
        }
    }
    return $pins
}

proc eco4_sta_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "eco4: the timer has no pin $name" }
    return $pin
}

# Worst functional setup and hold slack through each pin, by corner (ps)
proc eco4_pin_slacks {pins ports corners} {
    eco3_mode func $ports
    set slacks [dict create]
    foreach name $pins {
        set pin [eco4_sta_pin $name]
        foreach corner $corners {
            foreach {kind delay} {setup max hold min} {
                set ends [find_timing_paths -through $pin -path_delay $delay -corner [sta::find_corner $corner] -group_path_count 1]
                set slack [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : "inf"}]
                dict set slacks $name $corner $kind $slack
            }
        }
    }
    return $slacks
}

proc eco4_write_pin_slacks {path table} {
    set channel [open $path w]
    puts $channel [format "%-52s %-4s %-6s %9s %9s %9s" pin corner check start global routed]
    dict for {name corners} [dict get $table start] {
        dict for {corner kinds} $corners {
            dict for {kind slack} $kinds {
                set row [list $name [string toupper $corner] $kind]
                foreach stage {start global routed} {
                    set value [dict get $table $stage $name $corner $kind]
                    lappend row [expr {$value eq "inf" ? "-" : [format %.1f $value]}]
                }
                puts $channel [format "%-52s %-4s %-6s %9s %9s %9s" {*}$row]
            }
        }
    }
    close $channel
}
