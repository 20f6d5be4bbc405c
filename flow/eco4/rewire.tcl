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

# Unused spares of a kind, with their centres
proc eco4_free_spares {block kind} {
    set free {}
    foreach inst [$block getInsts] {
        if {![regexp "^spare_i\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]]} continue
        if {[[$inst findITerm Y] getNet] ne "NULL"} continue
        lappend free [list $inst {*}[eco4_centre [list $inst]]]
    }
    return $free
}

# Half perimeter of a set of points
proc eco4_span {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Spares for a netlist of gates. Each gate is {role kind inputs loads},
# where an input is a release net or the role of an earlier gate, and loads
# are the release cells that the gate drives. Every gate starts on the unused spare of its kind nearest
# to its fixed pins, and then each in turn takes the unused spare that gives
# the shortest wire over all the fix's nets, until no move shortens it.
proc eco4_choose {block gates} {
    set fixed [dict create]
    foreach gate $gates {
        lassign $gate role kind inputs
        foreach {pin input} $inputs {
            if {[string match net:* $input]} {
                set net [string range $input 4 end]
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} { dict lappend fixed $role [eco4_centre [list [$iterm getInst]]] }
                }
            }
        }
    }
    set load_points [dict create]
    foreach gate $gates {
        dict set load_points [lindex $gate 0] [lmap inst [lindex $gate 3] {eco4_centre [list $inst]}]
    }

    set free [dict create]
    set place [dict create]
    set chosen [dict create]
    foreach gate $gates {
        lassign $gate role kind
        if {![dict exists $free $kind]} { dict set free $kind [eco4_free_spares $block $kind] }
        set anchor [expr {[dict exists $fixed $role] ? [lindex [dict get $fixed $role] 0] : [lindex [concat {*}[dict values $load_points]] 0]}]
        set best ""
        foreach candidate [dict get $free $kind] {
            lassign $candidate inst x y
            if {$inst in [dict values $chosen]} continue
            set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
            if {$best eq "" || $distance < $best_distance} { set best $candidate; set best_distance $distance }
        }
        if {$best eq ""} { error "eco4: no unused $kind spare left" }
        dict set chosen $role [lindex $best 0]
        dict set place $role [lrange $best 1 2]
    }
    for {set pass 0} {$pass < 10} {incr pass} {
        set moved 0
        foreach gate $gates {
            lassign $gate role kind
            set length [eco4_wire $gates $place $fixed $load_points]
            foreach candidate [dict get $free $kind] {
                lassign $candidate inst x y
                if {$inst in [dict values $chosen]} continue
                set trial [dict replace $place $role [list $x $y]]
                set trial_length [eco4_wire $gates $trial $fixed $load_points]
                if {$trial_length < $length} {
                    set length $trial_length
                    set place $trial
                    dict set chosen $role $inst
                    set moved 1
                }
            }
        }
        if {!$moved} break
    }
    return $chosen
}

# Wire of the fix's nets: each gate's output with the gates or loads that
# it feeds, and each release net with the gate that it feeds
proc eco4_wire {gates place fixed load_points} {
    set length 0
    foreach gate $gates {
        set role [lindex $gate 0]
        set points [list [dict get $place $role]]
        foreach other $gates {
            if {$role in [dict values [lindex $other 2]]} { lappend points [dict get $place [lindex $other 0]] }
        }
        lappend points {*}[dict get $load_points $role]
        if {[llength $points] > 1} { incr length [eco4_span $points] }
        if {[dict exists $fixed $role]} {
            foreach point [dict get $fixed $role] { incr length [eco4_span [list $point [dict get $place $role]]] }
        }
    }
    return $length
}

# One spare gate: inputs leave the island's TIELO net, and the output drives
# a new net.
proc eco4_join {block port role spare inputs} {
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
proc eco4_fix_port {block port entry start_slacks} {
    set ::eco4_used {}
    set flop [$block findInst [dict get $entry flop]]
    if {$flop eq "NULL"} { error "eco4: no flop [dict get $entry flop]" }
    set pending_n [eco4_output $flop]
    set in_frame_n [eco4_output [eco4_register $block $port.u_adapter.in_frame]]
    set held_end_n [eco4_output [eco4_register $block $port.u_adapter.u_realigner.held_end]]
    set shifted_n  [eco4_output [eco4_register $block $port.u_adapter.u_realigner.shifted]]
    set proto0_n   [eco4_output [eco4_register $block "$port.u_classifier.adapt_proto\[0\]"]]
    set proto1_n   [eco4_output [eco4_register $block "$port.u_classifier.adapt_proto\[1\]"]]

    # Loads to move, checked against the flop's buffer tree, with their
    # setup slack at SS before the fix
    set moves {}
    foreach move [dict get $entry moves] {
        lassign $move name pin sign
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco4: no cell $name" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco4: $name/$pin is not connected" }
        set slack [dict get $start_slacks $name/$pin ss setup]
        lappend moves [list $iterm $sign $inst [expr {$slack eq "inf" ? 1e9 : $slack}]]
    }

    # error_owed = error_pending | owed, owed = shifted & ~realign &
    # (in_frame | held_end), with realign the protocol code 1 (adapt_proto
    # 01). On the flops' QN outputs that is
    #   error_owed = ~(pending_n & clear | pending_n & proto1_n & proto0)
    #   clear      = shifted_n | in_frame_n & held_end_n
    # so the adapt_proto flops, which launch latest, are two gates from the
    # loads. Loads that read the inverse take error_owed through an inverter.
    set gates [list \
        [list frame_clear ao21 [list A1 net:$in_frame_n A2 net:$held_end_n B net:$shifted_n] {}] \
        [list proto0 inv [list A net:$proto0_n] {}] \
        [list pending_proto1 and2 [list A net:$pending_n B net:$proto1_n] {}]]
    # A load whose setup slack before the fix is under eco4_alone_slack
    # keeps error_owed to itself, and the port's other loads of that
    # polarity take it through a spare BUFx2, so that the AOI22 drives one
    # load on the critical path.
    set targets {}
    set loads [dict create 0 {} 1 {} buffered {}]
    set critical [lindex [lsort -real -index 3 [lsearch -all -inline -index 1 $moves 1]] 0]
    set alone [expr {[llength $critical] && [lindex $critical 3] < $::eco4_alone_slack
                     && [llength [lsearch -all -index 1 $moves 1]] > 1}]
    foreach move $moves {
        lassign $move iterm sign inst slack
        if {$sign && $alone && $iterm ne [lindex $critical 0]} {
            set role error_owed_buffered
            dict lappend loads buffered $inst
        } else {
            set role [expr {$sign ? "error_owed" : "error_owed_n"}]
            dict lappend loads $sign $inst
        }
        lappend targets [list $iterm $role]
    }
    lappend gates [list error_owed aoi22 [list A1 net:$pending_n A2 frame_clear B1 pending_proto1 B2 proto0] [dict get $loads 1]]
    if {[llength [dict get $loads buffered]]} { lappend gates [list error_owed_buffered buf [list A error_owed] [dict get $loads buffered]] }
    if {[llength [dict get $loads 0]]} { lappend gates [list error_owed_n inv [list A error_owed] [dict get $loads 0]] }
    set chosen [eco4_choose $block $gates]

    set nets [dict create]
    foreach gate $gates {
        lassign $gate role kind inputs
        set pins [dict create]
        foreach {pin input} $inputs {
            dict set pins $pin [expr {[string match net:* $input] ? [string range $input 4 end] : [dict get $nets $input]}]
        }
        dict set nets $role [eco4_join $block $port $role [dict get $chosen $role] $pins]
    }
    foreach target $targets {
        lassign $target iterm role
        if {[[$iterm getInst] isDoNotTouch]} { error "eco4: [[$iterm getInst] getName] is dont_touch" }
        $iterm disconnect
        $iterm connect [dict get $nets $role]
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
