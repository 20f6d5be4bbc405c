# =============================================================================
# pin_places.tcl : cfe_part signal pins copied from a routed DEF
# =============================================================================

# Every signal pin takes its layer, shape and place from DEF_FILE. A pin
# missing on either side, a pin with more than one shape or a pin entry that
# cannot be read stops the floorplan.
proc copy_pin_places {def_file} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]

    # PINS section of the DEF
    set channel [open $def_file]
    set text [read $channel]
    close $channel
    set start [string first "\nPINS " $text]
    set end   [string first "\nEND PINS" $text]
    if {$start < 0 || $end < 0} { error "pin_places: no PINS section in $def_file" }

    # Signal pin shapes by name
    set places [dict create]
    foreach entry [split [string range $text $start $end] ";"] {
        set entry [string trim $entry]
        if {![regexp {^(?:PINS \d+\s+)?- (\S+) \+ NET \S+ (.*)$} $entry -> name rest]} continue
        if {[regexp {USE (POWER|GROUND)} $rest]} continue
        if {[regexp -all {\+ LAYER} $rest] != 1} { error "pin_places: $name has [regexp -all {\+ LAYER} $rest] shapes" }
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N$} \
                  $rest -> layer x1 y1 x2 y2 status x y]} {
            error "pin_places: cannot read the pin $name: $rest"
        }
        dict set places $name [list $status $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }

    # Design signal pins
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {![dict exists $places $name]} { error "pin_places: $name is not in $def_file" }
        lassign [dict get $places $name] status layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL" || $layer eq ""} { error "pin_places: no layer $layer_name" }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        # DEF FIXED is the database status FIRM.
        $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
        dict unset places $name
        incr moved
    }
    if {[dict size $places] > 0} { error "pin_places: not in the design: [dict keys $places]" }
    puts "pin_places: $moved signal pins placed as in $def_file"
}
