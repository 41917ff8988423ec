# Supply ECO on the top's final layout (release 1.1), in a file of its own so
# that its settings restart the flow at the ECO alone

# The bump model put the drop at the rows just east of the SRAM columns:
# their M2 rails begin past the SRAMs' halo, so the strap over the halo
# feeds none of them, and they draw from the next strap 3 to 4 um away.
# M5 straps half way between the grid's own, over the leg's rows (the leg
# runs west of the first tile, and no new strap crosses a macro), halve the
# longest rail run. Signal wires within 0.06 um past the layer's spacing of
# the new metal are routed again: the spacing of metal wider than 0.025 um
# is 0.072 um on M4 to M6, and the end-of-line keep-out reaches 0.048 um.
export GRID_ECO_SHIFT = 2.7
export GRID_ECO_CLEARANCE = 0.06
export GRID_ECO_BOXES = 0 0 194.4 270
# Straps shorter than this after the cuts around held nets are left out
export GRID_ECO_MIN_STRAP = 1.0
# Held from the ECO: the clock network, and the nets of paths within these
# margins in ps on sign-off's extraction of the start (setup at the slow
# corner, hold at the fast)
export GRID_PROTECT_SETUP = 20
export GRID_PROTECT_HOLD = 10
