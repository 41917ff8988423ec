# Area of the buffers that hold repair and the hold ECO inserted, over the logic cell area
source checks/stage.tcl

set stage [latest_stage "hold buffers"]
set block [read_stage_db $stage]

set pattern $::env(HOLD_BUFFER_PATTERN)
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} continue
    set area [area_um2 $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $pattern [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area <= 0} {
    puts "FAIL  hold buffers of $::env(DESIGN) at $stage: no logic cells"
    exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
set limit $::env(CHECK_MAX_HOLD_AREA)
set figure [format "%d buffers, %.2f of %.1f um2, %.2f%% of cell area, below %s%%" $hold_count $hold_area $cell_area $share $limit]

# A stage after hold repair with no buffer that matches the name means the
# repair names its buffers differently now, and the figure would read 0
if {$hold_count == 0 && $stage in $::env(CHECK_HOLD_STAGES)} {
    puts "FAIL  hold buffers of $::env(DESIGN) at $stage: none named like $pattern after hold repair"
    exit 1
}
if {$hold_count == 0} {
    puts "PASS  hold buffers of $::env(DESIGN) at $stage: $figure (hold repair has not run yet)"
    exit 0
}
set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
puts "$verdict  hold buffers of $::env(DESIGN) at $stage: $figure"
exit [expr {$verdict eq "FAIL"}]
