# Database of the latest stage that the flow has written for a level

proc latest_stage {check} {
    foreach stage $::env(CHECK_STAGES) {
        if {[file exists $::env(CHECK_BUILD)/$stage/$::env(DESIGN).odb]} {
            return $stage
        }
    }
    puts "FAIL  $check of $::env(DESIGN): no database under $::env(CHECK_BUILD) (stages $::env(CHECK_STAGES))"
    exit 1
}

proc read_stage_db {stage} {
    read_db $::env(CHECK_BUILD)/$stage/$::env(DESIGN).odb
    return [ord::get_db_block]
}

proc area_um2 {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Taps, end caps and fill are physical only and count as no cell
proc is_logic_cell {master} {
    expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}}
}
