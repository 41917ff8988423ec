# Release 1.3's tile: release 1.2's sources and settings, built in a folder of
# its own, with the scan chains regrouped by clock leaf once the clock tree
# stands (flow/restitch.tcl). Each chain keeps its flops, its count and its
# scan_in and scan_out pins.
export SCAN_REGROUP = leaf


# The release's own bound on the tile's hold cells, as a share of its cell
# area (the requirement allows 7%)
HOLD_AREA_GOAL = 3.6
