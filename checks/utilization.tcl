# Utilization of a level: logic cell area over the area of its rows
source checks/stage.tcl

set stage [latest_stage "utilization"]
set block [read_stage_db $stage]

# Rows leave out macros, tiles and their halos, so this is the area the cells can use
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
if {$row_area <= 0} {
    puts "FAIL  utilization of $::env(DESIGN) at $stage: no rows"
    exit 1
}

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} continue
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    incr cells
}

set utilization [expr {100.0 * $cell_area / $row_area}]
set limit $::env(CHECK_MAX_UTILIZATION)
set verdict [expr {$utilization <= $limit ? "PASS" : "FAIL"}]
puts [format "%s  utilization of %s at %s: %.1f%% (%d cells, %.1f of %.1f um2 of rows), at most %s%%" \
    $verdict $::env(DESIGN) $stage $utilization $cells $cell_area $row_area $limit]
exit [expr {$verdict eq "FAIL"}]
