# Settings, libraries and checkpoints shared by the stages
source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)
set_thread_count $::env(NUM_THREADS)
source $::env(LAYOUT_HOOKS)

# Slow-corner Liberty of cells, pads and the SRAM kinds in the design
proc read_libraries {macros} {
    read_liberty $::platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $::platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    foreach name $macros { read_liberty $::sram_views/lib/${name}_slow_1p08V_125C.lib }
}

proc design_macros {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} { lappend names [$master getName] }
        }
    }
    return [lsort -unique $names]
}

# Constraints that name nothing stop the flow
proc read_constraints {{file ""} args} {
    if {$file eq ""} { set file $::env(SDC) }
    with_output_to_variable text { read_sdc {*}$args $file }
    puts -nonewline $text
    if {[regexp {not found|does nothing} $text]} { error "constraints: $file names objects that the design lacks" }
}

# A stage starts from the previous stage's database
proc open_stage {stage} {
    read_db $::build/$stage/$stage.odb
    read_libraries [design_macros]
    read_constraints
    source $::platform/setRC.tcl
    # Estimates follow the kit's extraction rules, not the platform's wire values alone.
    use_extraction_rules $::platform/IHP_rcx_patterns.rules
}

proc save_stage {stage} {
    file mkdir $::build/$stage
    write_db $::build/$stage/$stage.odb
    write_def $::build/$stage/$stage.def
}

proc microns {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {microns} { expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])} }
