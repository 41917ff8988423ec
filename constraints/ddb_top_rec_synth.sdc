# ddb_top, resynthesis of release 1.2's patched RTL (ps), after the
# functional constraints

# Every rec_ready path must keep 100 ps of setup at the slow corner, behind
# two port buffers (about 55 ps) and on a leaf of the merge's tree about
# 80 ps ahead of the register that the port budgets count from. Synthesis
# sees none of that with ideal clocks, so it takes rec_ready 260 ps later
# than the interface gives and maps it into the last gate.
set_input_delay {*}$core_arrival -max 620 [get_ports rec_ready]
