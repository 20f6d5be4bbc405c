# =============================================================================
# synth.tcl : gatesyn synthesis of one level
# =============================================================================

# -----------------------------------------------------------------------------
# Arguments
# -----------------------------------------------------------------------------
array set arg {-blackbox "" -sdc "" -threads 8 -dont_use ""}
foreach {key value} $argv { set arg($key) $value }
foreach key {-top -rtl -out -work -libs} {
    if {![info exists arg($key)]} { error "synth.tcl: $key is missing" }
}
set top  $arg(-top)
set work $arg(-work)
file mkdir $work

set_thread_count $arg(-threads)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The standard cells come first because the first library sets the units.
foreach lib $arg(-libs) { read_liberty $lib }
set_dont_use $arg(-dont_use)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
foreach module $arg(-blackbox) { read_rtl -blackbox $module }
read_rtl -top $top {*}$arg(-rtl)

# Registers keep their names, polarity and copies so that the RTL check can
# pair them one by one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$arg(-sdc) ne ""} {
    read_sdc -read_dir /opt/signoff $arg(-sdc)
}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
file delete -force $work/stages
synthesize -effort high -stages $work/stages

write_netlist $arg(-out)

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_results                   > $work/results.rpt
report_cell_usage -flat          > $work/cell_usage.rpt
report_design_area               > $work/area.rpt
report_checks -path_count 20     > $work/timing.rpt
report_estimate                  > $work/estimate.rpt

# Buffers and ties aside for the logic count, as sign-off counts it.
set cells 0
set aside 0
set usage [open $work/cell_usage.rpt]
foreach line [split [read $usage] \n] {
    if {![regexp {^\s+(\d+)\s+[0-9.]+\s+(\S+_ASAP7_75t_\S+)$} $line -> number cell]} continue
    incr cells $number
    if {[regexp {^(BUF|HB|TIE)} $cell]} { incr aside $number }
}
close $usage
set summary [open $work/cell_counts.rpt w]
puts $summary [format "%-16s %8d" synth_cells $cells]
puts $summary [format "%-16s %8d" logic_cells [expr {$cells - $aside}]]
puts $summary [format "%-16s %8d" buffers_ties $aside]
close $summary
