# The 1.50 GHz grade's supply ECO on release 1.3's top: its settings, read by
# the ECO (flow/ddb_top_grade.mk) and by the project's check of the M8/M9
# mesh (checks/checks.mk)

# Supply cells, each with the net whose rail run it is moved off: the leg's
# large clock buffers (BUFx16f and BUFx24) on gated branches that stood
# highest on VDD, 2.8 to 3.5 um from the nearest VDD via stack, three of them
# at the rows' west ends in the third SRAM column's pair channel. The trunk's
# leaf clkbuf_leaf_5_clk_leg_root9057 beside them stays: moved, it sped its
# parent, which clocks the register that the flow takes as the mean arrival,
# by 5.5 ps at SS (runs/speed_grade_1500.rst)
export G15_SUPPLY_CELLS = clkbuf_0__032091_ VDD clkbuf_1_0_0__032107_ VDD clkbuf_0__032089_ VDD \
    clkbuf_1_0_0__032108_ VDD

# M8 straps half way between the mesh's own (net, y, x from, x to, in um):
# over the leg's south-west corner, and over tile 14 between the VSS bump
# columns at x 845.48 and 910.28 (runs/speed_grade_1500.rst)
export G15_M8_STRAPS = VSS 12.8 1.808 70.0 VSS 34.4 1.808 70.0 VSS 56.0 1.808 70.0 VSS 77.6 1.808 70.0 \
    VSS 12.8 843.0 913.0 VSS 34.4 843.0 913.0 VSS 56.0 843.0 913.0 VSS 77.6 843.0 913.0 VSS 99.2 843.0 913.0
