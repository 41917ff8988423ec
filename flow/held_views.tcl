# A held layout read again with another release's macro views: the DEF as it
# stands, with the LEFs that MACRO_LEFS names, saved as the stage's database.
# No cell, wire or pin changes.
source flow/common.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set out $::env(BUILD_DIR)/$::env(HELD_TO)/$::env(DESIGN)
read_def $out.def
write_db $out.odb
