# =============================================================================
# top_eco.tcl : ECO 5 on a routed cfe_top: APB crossing on spares
# =============================================================================

source [file join [file dirname [info script]] .. cfe_top settings.tcl]
source flow/eco1/eco.tcl
source flow/eco3/time.tcl
source flow/eco4/rewire.tcl

set base    $::env(ECO_BASE_DB)
set reports $top_dir/reports
file mkdir $reports
set scan_controls {scan_en scan_mode}

read_top_physical
load_top_built $base $cts_corners
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc extract {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $::cts_corners { read_spef -corner $corner $spef }
}

# =============================================================================
# Start timing on extracted wires
# =============================================================================
extract $top_dir/9_eco_start.spef
set record [open $reports/9_eco_timing.rpt w]
puts $record [format "%-8s %-6s %-4s %-6s %8s" stage mode corner check slack]
eco3_write_slacks $record start [eco3_time $scan_controls $cts_corners]
set start_cells [eco4_all_cells $block]

# =============================================================================
# Nets of the fix
# =============================================================================
# Register outputs are QN, so the notice acknowledge flop drives its
# inverse. Its loads are the slave's state logic, the scan input of the next
# chain flop and an inverter to the core's synchronizer. Only the state
# logic reads the acknowledge as the slave's own condition, so only it moves.
set ack_flop [eco4_register $block u_apb_slave.notice_ack]
set ack_n    [eco4_output $ack_flop]
set sync     [eco4_register $block u_apb_core.u_sync_notice_ack.meta]
set ack      [[$sync findITerm D] getNet]

set moves {}
set kept {}
foreach iterm [$ack_n getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
        lappend kept "[$inst getName]/$pin (scan input)"
    } elseif {[string match INV* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] eq $ack} {
        lappend kept "[$inst getName]/$pin (to the core's synchronizer)"
    } else {
        lappend moves $iterm
    }
}
if {[llength $kept] != 2 || [llength $moves] == 0} {
    error "eco5: [$ack_n getName] has [llength $moves] state loads and keeps [join $kept {, }]"
}

# The APB inputs after their input buffers
proc eco5_port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "eco5: no port $port" }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} { error "eco5: port $port has [llength $loads] loads" }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} { error "eco5: port $port drives [[$buffer getMaster] getName]" }
    return [[$buffer findITerm Y] getNet]
}
set select [eco5_port_net $block apb_psel]
set enable [eco5_port_net $block apb_penable]

# =============================================================================
# Spares
# =============================================================================
# The held acknowledge takes the unused apb_pclk spare flop nearest to the
# acknowledge flop. The spare is already a chain flop on an ungated leaf,
# so only its D leaves the island's TIELO net.
lassign [eco4_centre [list $ack_flop]] ax ay
set held ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_i[0-9]+_sdfh_[0-9]+$} [$inst getName]]} continue
    if {![string match *apb_pclk* [[[$inst findITerm CLK] getNet] getName]]} continue
    if {![string match spare_*_tielo [[[$inst findITerm D] getNet] getName]]} continue
    lassign [eco4_centre [list $inst]] x y
    set distance [expr {abs($x - $ax) + abs($y - $ay)}]
    if {$held eq "" || $distance < $held_distance} { set held $inst; set held_distance $distance }
}
if {$held eq ""} { error "eco5: no unused apb_pclk spare flop" }
set global_before [eco1_net_pins $block]
global_route -start_incremental

$held setDoNotTouch 0
[$held findITerm D] disconnect
[$held findITerm D] connect $ack
$held setDoNotTouch 1
set held_n [eco4_output $held]
set used [list [list $held held_ack]]

# request_ok = ~ack & ~held & psel & penable, which stands in for ~ack at
# the state logic:
#   acked       = ~(~ack & ~held)
#   idle_phase  = ~(psel & penable)
#   request_ok  = ~(acked | idle_phase)
set gates [list \
    [list acked      nand2 [list A net:$ack_n  B net:$held_n] {}] \
    [list idle_phase nand2 [list A net:$select B net:$enable] {}] \
    [list request_ok nor2  [list A acked B idle_phase] [lmap iterm $moves {$iterm getInst}]]]
set chosen [eco4_choose $block $gates]

set nets [dict create]
foreach gate $gates {
    lassign $gate role kind inputs
    set spare [dict get $chosen $role]
    $spare setDoNotTouch 0
    foreach {pin input} $inputs {
        set net [expr {[string match net:* $input] ? [string range $input 4 end] : [dict get $nets $input]}]
        set iterm [$spare findITerm $pin]
        if {![string match spare_*_tielo [[$iterm getNet] getName]]} {
            error "eco5: [$spare getName]/$pin is not on its island's TIELO net"
        }
        $iterm disconnect
        $iterm connect $net
    }
    set output [odb::dbNet_create $block "eco5_$role"]
    if {$output eq "NULL"} { error "eco5: net eco5_$role exists already" }
    [$spare findITerm Y] connect $output
    $spare setDoNotTouch 1
    dict set nets $role $output
    lappend used [list $spare $role]
}
foreach iterm $moves {
    if {[[$iterm getInst] isDoNotTouch]} { error "eco5: [[$iterm getInst] getName] is dont_touch" }
    $iterm disconnect
    $iterm connect [dict get $nets request_ok]
}
puts "eco5: moved [llength $moves] state loads of [$ack_n getName] to eco5_request_ok, kept [join $kept {, }]"

set channel [open $top_dir/used_spares.txt w]
puts $channel "# Spares used by ECO 5: instance, master, x and y of the origin (um), unit and role"
foreach entry $used {
    lassign $entry inst role
    lassign [$inst getLocation] x y
    puts $channel [format "%-22s %-22s %8.3f %8.3f %-11s %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $units}] [expr {double($y) / $units}] u_apb_slave $role]
}
close $channel

set changed [eco1_reroute_changed $block $global_before]
puts "eco5: $changed nets changed and left for the router"
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt

# =============================================================================
# Timing on global routes
# =============================================================================
estimate_parasitics -global_routing
set global [eco3_time $scan_controls $cts_corners]
eco3_write_slacks $record global $global
set misses [eco3_misses $global]
if {[llength $misses]} { puts "eco5: misses on global routes: [join $misses {, }]" }

# =============================================================================
# Detailed route and outputs
# =============================================================================
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/9_eco_drc.rpt
check_placement -verbose -report_file_name $reports/9_eco_placement.json
write_db      $top_dir/9_eco.odb.new
write_def     $top_dir/9_eco.def.new
write_verilog -remove_cells $fill_cells $top_dir/9_eco.v.new

extract $top_dir/9_eco_start.spef
set routed [eco3_time $scan_controls $cts_corners]
eco3_write_slacks $record routed $routed
close $record
file delete $top_dir/9_eco_start.spef
set misses [eco3_misses $routed]
set decision [expr {[llength $misses] ? "misses left open: [join $misses {, }]" \
                                      : "both modes met at [join [string toupper $cts_corners] { and }] on routed wires"}]
puts "eco5: $decision"

# Paths through the fix's nets, functional mode
eco3_mode func $scan_controls
set channel [open $reports/9_eco_paths.rpt w]
foreach name [concat [list [$ack getName] [$held_n getName]] [lmap role {acked idle_phase request_ok} {set _ eco5_$role}]] {
    foreach corner $cts_corners {
        foreach {kind delay} {setup max hold min} {
            set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -corner [sta::find_corner $corner] -group_path_count 1]
            set slack [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "-"}]
            puts $channel [format "%-28s %-4s %-6s %9s" $name [string toupper $corner] $kind $slack]
        }
    }
}
close $channel
report_checks -path_delay max -through [get_nets eco5_request_ok] -digits 1 > $reports/9_eco_setup_fix.rpt
report_checks -path_delay min -through [get_nets [$ack getName]] -digits 1 > $reports/9_eco_hold_fix.rpt

# =============================================================================
# Record
# =============================================================================
set final_cells [eco4_all_cells $block]
set counts [dict create added 0 removed 0 resized 0 moved 0 spares_used [llength $used] nets_changed $changed]
dict for {name entry} $final_cells {
    if {![dict exists $start_cells $name]} { dict incr counts added; continue }
    lassign [dict get $start_cells $name] master place orient
    if {[lindex $entry 0] ne $master} { dict incr counts resized }
    if {[lrange $entry 1 2] ne [list $place $orient]} { dict incr counts moved }
}
dict for {name entry} $start_cells {
    if {![dict exists $final_cells $name]} { dict incr counts removed }
}
set channel [open $reports/9_eco_changes.rpt w]
dict for {kind count} $counts { puts $channel [format "%-13s %6d" $kind $count] }
close $channel
puts "eco5: $counts"

set channel [open $reports/9_eco_repair.rpt w]
puts $channel "base        $base"
puts $channel "views       $::env(PART_LEF) $::env(PART_LIB_SS) $::env(PART_LIB_FF)"
puts $channel "decision    $decision"
puts $channel "spares      [llength $used] used"
puts $channel "rerouted    $changed nets"
close $channel

# The outputs take their names last, so that make sees a finished stage.
foreach suffix {odb def v} {
    file rename -force $top_dir/9_eco.$suffix.new $top_dir/9_eco.$suffix
}
