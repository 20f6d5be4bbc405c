# =============================================================================
# flow.tcl : loading, hooks and saving for layout stages
# =============================================================================

set_thread_count $::env(FLOW_THREADS)

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
}

# One corner, or several with each library read for its own corner.
proc read_libraries {corners} {
    if {[llength $corners] == 1} {
        foreach lib $::env(LIBS_[string toupper $corners]) { read_liberty $lib }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env(LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
    }
}

# Liberty first, then the stage's database, constraints and wire values.
proc load_stage {odb sdc {corners ss}} {
    read_libraries $corners
    read_db $odb
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# Hooks run in the caller's frame, where the stage's variables live.
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOK_DIR)]} return
    set hook [file join $::env(FLOW_HOOK_DIR) $name.tcl]
    if {[file exists $hook]} { uplevel 1 [list source $hook] }
}

proc save_stage {path args} {
    write_db $path.odb
    if {"def" in $args} { write_def $path.def }
    if {"verilog" in $args} { write_verilog $path.v }
}

# Cells by kind and threshold voltage, as the placement report gives them.
proc report_cell_mix {file} {
    array set count {all 0 macro 0 buffer 0 tie 0 tap 0 fill 0 flop 0 gate 0 LVT 0 SLVT 0 RVT 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} { incr count(macro); continue }
        if {[string match TAPCELL* $name]} { incr count(tap); continue }
        if {[regexp {^(FILLER|DECAP)} $name]} { incr count(fill); continue }
        incr count(all)
        switch -glob $name {
            BUF* - HB* { incr count(buffer) }
            TIE*       { incr count(tie) }
            SDF* - DFF* { incr count(flop) }
            ICG*       { incr count(gate) }
        }
        switch -glob $name {
            *_SL { incr count(SLVT) }
            *_L  { incr count(LVT) }
            *_R  { incr count(RVT) }
        }
    }
    set logic [expr {$count(all) - $count(buffer) - $count(tie)}]
    set channel [open $file w]
    puts $channel [format "%-22s %8d" "cells" $count(all)]
    puts $channel [format "%-22s %8d" "logic cells" $logic]
    puts $channel [format "%-22s %8d" "buffers" $count(buffer)]
    puts $channel [format "%-22s %8d" "ties" $count(tie)]
    puts $channel [format "%-22s %8d" "flops" $count(flop)]
    puts $channel [format "%-22s %8d" "clock gates" $count(gate)]
    puts $channel [format "%-22s %8d" "taps and endcaps" $count(tap)]
    puts $channel [format "%-22s %8d" "fill and decap" $count(fill)]
    puts $channel [format "%-22s %8d" "macros" $count(macro)]
    foreach vt {LVT SLVT RVT} {
        puts $channel [format "%-22s %8d %6.1f %%" $vt $count($vt) [expr {100.0 * $count($vt) / max(1, $count(all))}]]
    }
    close $channel
}
