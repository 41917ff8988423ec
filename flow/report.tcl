# Timing of the final layout at one corner, on its extracted parasitics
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
read_sdc $::env(SDC_FUNC)
read_spef $::env(RELEASE_DIR)/$::env(DESIGN).spef

puts "corner $corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
