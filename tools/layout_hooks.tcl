# laypnr's own options and steps for the layout scripts, which source this
# file through PNR_HOOKS

# The tree builder spends skew on timing unless its skew is bounded
if {[info exists ::env(CTS_MAX_SKEW)]} {
    set ::cts_limits [list -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW)]
}

# Hold repair pads only the endpoints that miss the margin
set ::hold_options {-hold_missed_only}

proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Timing repair on a routed database: sizing, buffers and routing again in
# rounds on the router's own extraction, undoing a round that loses. Slew and
# load repair is left out (the routed layouts meet sign-off's limits), and
# hold is repaired only where asked.
proc repair_routed {rules setup_margin hold_margin repair_hold rounds} {
    set options [list -setup_margin $setup_margin -hold_margin $hold_margin -rounds $rounds \
                     -extract_args [list -ext_model_file $rules] -skip_design \
                     -repair_args {-skip_cell_moves -skip_last_gasp} -hold_args $::hold_options]
    if {!$repair_hold} {
        lappend options -skip_hold
    }
    repair_routed_timing {*}$options
}
