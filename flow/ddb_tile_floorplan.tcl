# Tile floorplan: size, edge pins, power grid and taps
source flow/common.tcl

read_platform
read_verilog $::env(BUILD_DIR)/synth/$::env(DESIGN).v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Size from the scan-inserted netlist
set cell_area 0.0
foreach inst [$block getInsts] {
    set cell_area [expr {$cell_area + [cell_area [scan_twin [$inst getMaster]]]}]
}
set core_area [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]
set site_width 0.054
set row_height 0.270
set core_width [expr {$site_width * ceil(sqrt($core_area / $::env(ASPECT_RATIO)) / $site_width)}]
set core_height [expr {$row_height * ceil($core_area / $core_width / $row_height)}]
# A variant that takes an earlier tile's place in the row keeps its core
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) core_width core_height
}
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Floorplan: cells %.1f um2 with scan flops, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Taps and end caps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# Power grid
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.300
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_PITCH) -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Side edges
# Every east pin lies at the y and on the layer of its west partner, so a
# tile-to-tile net runs straight across the channel.
set west [bus_bits $::env(WEST_PINS)]
set east [bus_bits $::env(EAST_PINS)]
if {[llength $west] != [llength $east]} {
    error "[llength $west] west pins against [llength $east] east pins"
}
set slots {}
foreach layer $::env(SIDE_PIN_LAYERS) {
    set slots [concat $slots [pin_slots $layer]]
}
set slots [lsort -real -index 0 $slots]
set count [llength $west]
if {$count > [llength $slots]} {
    error "$count pins on each side edge, but only [llength $slots] slots"
}
set middle 0
foreach slot $slots {
    if {[lindex $slot 0] > $die_height / 2} break
    incr middle
}
set first [expr {max(0, min($middle - $count / 2, [llength $slots] - $count))}]
set band [lrange $slots $first [expr {$first + $count - 1}]]
set pin_length $::env(PIN_LENGTH)
foreach west_pin $west east_pin $east slot $band {
    lassign $slot y layer_name
    set width [um [[$tech findLayer $layer_name] getWidth]]
    place_pin -pin_name $west_pin -layer $layer_name -pin_size [list $pin_length $width] \
        -location [list [expr {$pin_length / 2}] $y]
    place_pin -pin_name $east_pin -layer $layer_name -pin_size [list $pin_length $width] \
        -location [list [expr {$die_width - $pin_length / 2}] $y]
}
set band_low [lindex $band 0 0]
set band_high [lindex $band end 0]
puts [format "Side pins: %d a side in %.2f to %.2f um (%.1f um of %.1f um edge), %d slots on the edge" \
    $count $band_low $band_high [expr {$band_high - $band_low}] $die_height [llength $slots]]
foreach layer $::env(SIDE_PIN_LAYERS) {
    puts "Side pins on $layer: [llength [lsearch -all -index 1 $band $layer]]"
}

# Clock, reset and scan enable at the middle of the north edge
set north [bus_bits $::env(NORTH_PINS)]
set layer_name $::env(NORTH_PIN_LAYER)
set north_slots [lsort -real -index 0 [pin_slots $layer_name]]
set middle 0
foreach slot $north_slots {
    if {[lindex $slot 0] > $die_width / 2} break
    incr middle
}
set width [um [[$tech findLayer $layer_name] getWidth]]
foreach pin $north slot [lrange $north_slots [expr {$middle - [llength $north] / 2}] end] {
    if {$pin eq ""} break
    place_pin -pin_name $pin -layer $layer_name -pin_size [list $width $pin_length] \
        -location [list [lindex $slot 0] [expr {$die_height - $pin_length / 2}]]
}

write_stage floorplan
report_design_area
