# One corner of the final check's timing, set up as sign-off's own session
set corner $::env(CHECK_CORNER)
set spef $::env(CHECK_SPEF)
set corner_name [string toupper $corner]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(${corner_name}_LIBS) $::env(${corner_name}_MACRO_LIBS)] {
    read_liberty $lib
}
read_def $::env(RELEASE_DIR)/$::env(DESIGN).def

# Extraction with the kit's via resistances
# The technology LEF gives the cut layers none, so they are taken from the
# platform's own set_layer_rc lines (kohm) and written into the database
# before the extractor reads them.
if {[info exists ::env(CHECK_EXTRACT)] && $::env(CHECK_EXTRACT)} {
    set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
    foreach line [split [read $rc] \n] {
        if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohms]} {
            [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohms * 1000.0}]
        }
    }
    close $rc
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
}

# Constraints on annotated wires
# The SDC picks its port reference register while it is read, so the
# parasitics must be in place first. They are read again afterwards because
# the timer keeps the reduced nets from before set_load.
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $spef

# Port reference registers
set written $::env(RELEASE_DIR)/check_$corner.sdc
write_sdc -no_timestamp $written
set sdc [open $written]
set references {}
foreach line [split [read $sdc] \n] {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin
    }
}
close $sdc
dict for {clock pin} $references {
    puts "reference $clock $pin"
}

puts [format "slack setup %.3f hold %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]

# Worst slack of each port bus
set buses {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set direction [get_property $port direction]
    regsub {\[\d+\]$} [get_full_name $port] {} bus
    dict lappend buses [list $bus $direction] $port
}
foreach key [lsort -index 0 [dict keys $buses]] {
    lassign $key bus direction
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set figures {}
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side $through [dict get $buses $key] -group_path_count 1]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        lappend figures [expr {[string is double -strict $slack] ? [format %.3f $slack] : "none"}]
    }
    puts "port $bus $direction setup [lindex $figures 0] hold [lindex $figures 1]"
}
