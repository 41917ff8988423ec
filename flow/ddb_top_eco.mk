# Supply ECO on the top's final layout (release 1.1), in a file of its own so
# that its settings restart the flow at the ECO alone. The causes and the
# trials behind each setting are in the run record of the supply ECO.

# Signal wires within 0.06 um past the layer's spacing of new metal are
# displaced and routed again: the spacing of metal wider than 0.025 um is
# 0.072 um on M4 to M7, and the end-of-line keep-out reaches 0.048 um.
export GRID_ECO_CLEARANCE = 0.06
# Clock wires keep no more than that from new metal; their crossings with a
# new M5 strap on M6 cut the strap
export GRID_ECO_CLOCK_CLEARANCE = 0.06
export GRID_ECO_CLOCK_CROSSINGS = M6
# Pieces of new strap shorter than this are left out
export GRID_ECO_MIN_STRAP = 1.0
# The displaced nets are routed on the flow's own layers
export GRID_ECO_TOP_LAYER = M7

# M5 straps half way between the grid's own, in the boxes given (x1 y1 x2 y2
# in um). The trials put them over the whole leg and over the rows east of
# the SRAM columns; the drop at the hot spots moved by 0.1 mV or less, since
# the held clock and SRAM nets cut them where the drop is. No box is given.
export GRID_ECO_BOXES =
export GRID_ECO_SHIFTS = 2.7 2.652 2.748 2.604 2.796 2.556 2.844 2.508 2.892 2.46 2.94
export GRID_ECO_COLUMN_PITCH = 5.4

# Rail ends: the bank column's rows begin past the last SRAM column's halo;
# their M2 rails are carried on to the M5 strap over the halo, at most 2.5 um
# away, with its via stack. The box is the bank column's rows from 38 to
# 66 um, where the drop stood over 14 mV. Over the column's whole height
# this metal moved the reference port's clock branches by 5 ps at the fast
# corner, and 0.12 um or more from clock wires left the hot rail out.
export GRID_ECO_RAIL_REACH = 2.5
export GRID_ECO_RAIL_BOXES = 184.0 38 194.4 66
export GRID_ECO_RAIL_CLOCK_CLEARANCE = 0.06

# M7 straps between the grid's own over the tile row and the strip, at a
# quarter, a half and three quarters of the grid's pitch of 10.8 um: the
# tiles' current reaches the M8 straps through M7. Over the leg they
# displaced its M7 routes and cost 46 ps of setup at the SRAM inputs. With
# the half-pitch straps alone, cut at the tiles' clock wires, tile 14's VSS
# drop stood at 2.11% (trial t1); with all three, at 1.96% (trial t4).
export GRID_ECO_M7_BOXES = 194.4 0 945.648 270
export GRID_ECO_M7_SHIFTS = 2.7 5.4 8.1
# The tiles' clock wires run on M6 in the strip over the tile row, and each
# crossing of a new strap added to their load: uncut, the tiles' clk
# arrivals spread over 11.5 ps at SS (run e2), cut, over 1.4 ps (trial t4)
export GRID_ECO_M7_CLOCK_CROSSINGS = M6

# Rerouting. At twice the spacing, with every other net fixed, the displaced
# window-bus nets ran up to 180 um longer and broke the slew limit (run e2);
# at the layer's own spacing the longest grew by 4 um (trial t4). The stage
# fails if a routed net grows by more than GRID_ECO_MAX_DETOUR um.
# GRID_ECO_FREE_BOXES would free the other unheld nets in its boxes too;
# no box is given.
export GRID_ECO_REROUTE_SPACING = 1
export GRID_ECO_FREE_BOXES =
export GRID_ECO_MAX_DETOUR = 40
export GRID_ECO_DETOUR_FAILS = 1

# Held from the ECO: the clock network, every net at a delay cell, and the
# nets of paths within these margins in ps on sign-off's extraction of the
# start (setup and hold at the slow corner, hold at the fast)
export GRID_PROTECT_SETUP = 60
export GRID_PROTECT_HOLD = 20
export GRID_PROTECT_CELLS = HB*
