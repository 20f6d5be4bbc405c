# =============================================================================
# targets.tcl : layout and timing measures of one level
# =============================================================================

set level   $::env(TARGET_LEVEL)
set results [open $::env(TARGET_OUT) w]

proc record {key value} {
    puts $::results "$key $value"
}

foreach lib $::env(LIBS_SS) { read_liberty $lib }
foreach lib $::env(TARGET_EXTRA_LIBS) { read_liberty $lib }
read_db $::env(TARGET_DB)
record stage [file rootname [file tail $::env(TARGET_DB)]]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Threshold voltage mix
# =============================================================================
# Taps, fill, decap and hardened blocks are not counted as cells.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
record cells $cells
record slvt_cells $slvt

# =============================================================================
# Floorplan
# =============================================================================
if {$level eq "part"} {
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    record utilization [format %.4f [expr {$used / (double([$core dx]) * [$core dy])}]]
} else {
    set die [$block getDieArea]
    record die_height [format %.3f [expr {double([$die dy]) / $dbu}]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        record box_[$inst getName] [format "%.3f %.3f %.3f %.3f" \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}

if {![info exists ::env(TARGET_SPEF)]} {
    close $results
    exit
}

# =============================================================================
# Timing at SS
# =============================================================================
read_spef $::env(TARGET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TARGET_SDC)
set_propagated_clock [all_clocks]

# Port registers of core_clk: those fed by a data input, and those that
# drive a data output.
set inputs  {}
set outputs {}
foreach port [get_ports $::env(TARGET_INPUTS)] { lappend inputs $port }
foreach port [get_ports $::env(TARGET_OUTPUTS)] { lappend outputs $port }
set registers [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [get_property $pin lib_pin_name] ne "D"} continue
    dict set registers [get_full_name $cell] $cell
}
foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    dict set registers [get_full_name $cell] $cell
}

set latencies {}
dict for {name cell} $registers {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {$clock_pin eq ""} continue
    lappend latencies [get_property $clock_pin arrival_max_rise]
}
if {![llength $latencies]} { error "no port registers found" }
set latencies [lsort -real $latencies]
record port_registers [llength $latencies]
record port_latency_min [format %.1f [lindex $latencies 0]]
record port_latency_max [format %.1f [lindex $latencies end]]
record port_latency_mean [format %.1f [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]

# =============================================================================
# Rate adapter decision
# =============================================================================
# The decision reads the pointers and fill as they stand, and the write, its
# address and data at the SRAM and the pointer update must close in the
# same cycle.
if {$level eq "part"} {
    set sources [get_cells {u_port*.u_adapter.write_pointer* u_port*.u_adapter.fill* u_port*.u_read.read_pointer*}]
    set ends {}
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq "fakeregfile_128x64"} {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[regexp {^(wen_in|waddr_in|wdata_in|wmask_in)} [get_property $pin lib_pin_name]]} {
                    lappend ends $pin
                }
            }
        }
    }
    set sram_ends [llength $ends]
    foreach cell [get_cells {u_port*.u_adapter.write_pointer* u_port*.u_adapter.fill*}] {
        lappend ends [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
    set paths [find_timing_paths -from $sources -to $ends -path_delay max -group_path_count 1]
    if {![llength $paths]} { error "no path from the pointers to the SRAM write pins" }
    set worst [lindex $paths 0]
    record adapter_sram_pins $sram_ends
    record adapter_slack [format %.1f [get_property $worst slack]]
    record adapter_endpoint [get_full_name [get_property $worst endpoint]]
}

close $results
