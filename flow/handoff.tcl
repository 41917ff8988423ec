# Hand-off views of a level that the top's own flow does not need: the LEF
# abstract, or the constraints of one mode written out flat
source flow/common.tcl

set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
file mkdir $out
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

if {$view eq "lef"} {
    read_db $::env(RELEASE_DIR)/$::env(DESIGN).odb
    write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef
    exit
}

# One mode a session, at the slow corner, with the tree built, so that the
# port budgets stand at the arrivals that sign-off uses
foreach lib [concat $::env(SLOW_LIBS) $::env(SLOW_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(RELEASE_DIR)/$::env(DESIGN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_[string toupper $view])
read_spef $::env(RELEASE_DIR)/$::env(DESIGN).spef
write_sdc -no_timestamp $out/$::env(DESIGN)_$view.sdc
