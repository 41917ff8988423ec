# Release 1.3's tile: release 1.2's sources and settings, built in a folder of
# its own, with the scan chains regrouped by clock leaf once the clock tree
# stands (flow/restitch.tcl). Each chain keeps its flops, its count and its
# scan_in and scan_out pins.
export SCAN_REGROUP = leaf

