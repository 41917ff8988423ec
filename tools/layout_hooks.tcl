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
