# =============================================================================
# time.tcl : ECO 3 timing of both modes at each corner, in one session
# =============================================================================
# The functional SDC holds scan_en and scan_mode at 0. Shift mode is timed
# with both held at 1 instead; its hold checks are those of the shift SDC,
# whose only other difference is the 10 ns period, which no hold check reads.

proc eco3_mode {mode ports} {
    set value [expr {$mode eq "shift" ? 1 : 0}]
    set_case_analysis $value [get_ports $ports]
}

# Worst setup and hold slack by mode and corner, in ps. Setup of shift mode
# is left out, since the session's period is the functional one.
proc eco3_time {ports corners} {
    set slacks [dict create]
    foreach mode {func shift} {
        eco3_mode $mode $ports
        foreach corner $corners {
            if {$mode eq "func"} { dict set slacks $mode $corner setup [worst_slack -max -corner $corner] }
            dict set slacks $mode $corner hold [worst_slack -min -corner $corner]
        }
    }
    eco3_mode func $ports
    return $slacks
}

proc eco3_misses {slacks} {
    set misses {}
    dict for {mode corners} $slacks {
        dict for {corner kinds} $corners {
            dict for {kind slack} $kinds {
                if {$slack < 0} { lappend misses [format "%s %s %.1f ps at %s" $mode $kind $slack [string toupper $corner]] }
            }
        }
    }
    return $misses
}

proc eco3_write_slacks {channel label slacks} {
    dict for {mode corners} $slacks {
        dict for {corner kinds} $corners {
            dict for {kind slack} $kinds {
                puts $channel [format "%-8s %-6s %-4s %-6s %8.1f" $label $mode [string toupper $corner] $kind $slack]
            }
        }
    }
}
