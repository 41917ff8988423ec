# Full reports of the worst paths that sign-off found, for the record in runs/:
# one mode and one corner a session, on the final layout with sign-off's own
# extraction. WORST_ENDS lists the endpoints (one pin a line), WORST_SIDE is
# max or min, WORST_OUT the report.
source flow/common.tcl

set corner $::env(REPORT_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env([string toupper $corner]_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(RELEASE_DIR)/$::env(DESIGN).odb
set ::clock_tree_built 1
read_sdc $::env(WORST_SDC)
read_spef $::env(WORST_SPEF)

close [open $::env(WORST_OUT) w]
set ends [open $::env(WORST_ENDS)]
foreach name [split [string trim [read $ends]] \n] {
    # Bus bits in the names are literal, not patterns
    set pattern [string map {[ \\[ ] \\]} $name]
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet $pattern]
    }
    if {[llength $pins] == 0} {
        puts "worst paths: endpoint $name not found"
        exit 1
    }
    set out [open $::env(WORST_OUT) a]
    puts $out "### $name"
    close $out
    report_checks -to $pins -path_delay $::env(WORST_SIDE) -format full -digits 1 -fields {fanout} -no_line_splits >> $::env(WORST_OUT)
}
close $ends
