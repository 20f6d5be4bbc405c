# =============================================================================
# flow.tcl : loading, hooks and saving for layout stages
# =============================================================================

set_thread_count $::env(FLOW_THREADS)

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
}

proc read_libraries {corner} {
    foreach lib $::env(LIBS_[string toupper $corner]) { read_liberty $lib }
}

# Liberty first, then the stage's database, constraints and wire values.
proc load_stage {odb sdc {corner ss}} {
    read_libraries $corner
    read_db $odb
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

proc run_hook {name} {
    set hook [file join $::env(FLOW_HOOK_DIR) $name.tcl]
    if {[file exists $hook]} { source $hook }
}

proc save_stage {path args} {
    write_db $path.odb
    if {"def" in $args} { write_def $path.def }
    if {"verilog" in $args} { write_verilog $path.v }
}
