# Tile views for the top from the routed tile: LEF abstract, or a Liberty
# view at one corner
source flow/common.tcl

set corner $::env(VIEW_CORNER)
set out $::env(BUILD_DIR)/abstract
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_db $::env(BUILD_DIR)/final/$::env(DESIGN).odb

if {$corner eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef
    exit
}

foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}

# The view's arcs must not hold the driving cell of the constraints, which the
# top adds again, so the constraints are read without it. The project's own
# files that they source (a grade's period) are taken in line, so that their
# lines are left out too.
proc copy_without_driver {path view_sdc} {
    set source [open $path]
    foreach line [split [read $source] \n] {
        if {[regexp {^source (constraints/\S+)$} $line -> included]} {
            copy_without_driver $included $view_sdc
        } elseif {![string match set_driving_cell* $line]} {
            puts $view_sdc $line
        }
    }
    close $source
}
set view_sdc [open $out/view_$corner.sdc w]
copy_without_driver $::env(SDC_FUNC) $view_sdc
close $view_sdc
set ::clock_tree_built 1
read_sdc $out/view_$corner.sdc
read_spef $::env(BUILD_DIR)/final/$::env(DESIGN).spef
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $out/$::env(DESIGN)_$corner.lib
