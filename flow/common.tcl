# Procedures shared by the layout scripts

proc read_platform {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

proc read_stage {stage} {
    read_platform
    read_db $::env(BUILD_DIR)/$stage/$::env(DESIGN).odb
    read_sdc $::env(SDC_FUNC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc write_stage {stage} {
    set base $::env(BUILD_DIR)/$stage/$::env(DESIGN)
    write_db $base.odb
    write_def $base.def
}

# The scan twin of a plain flop, or the master itself
proc scan_twin {master} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} [$master getName] -> drive vt]} {
        return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    return $master
}

proc cell_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc um {value} {
    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}
