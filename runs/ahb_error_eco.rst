Release 1.7: an ERROR response that a fabric reset meets
========================================================

Release 1.7 mends the ERROR response of both parts' register files as a
functional ECO on each part's release 1.6 top (``make LEVEL=ddb_top error``
for the 1.40 GHz part on ``r16_final``, ``make LEVEL=ddb_top error-grade``
for the 1.50 GHz grade on ``g16_final``; settings in
``flow/ddb_top_error.mk``). The tiles do not change.

The fault
---------

With the bus master going on through a fabric reset alone, the reset can
reach the register file one edge after the address phase of a bad access,
when the ERROR's first cycle (``hresp`` 1, ``hreadyout`` 0) is under way.
Release 1.6 kept that first cycle at every edge of the reset and gave the
second only after ``fabric_rst_n`` rose, nine edges or more later. Its
assertion ``error_second_cycle`` was disabled in reset and did not see it,
and ``ahb_reset`` expected the long first cycle. On release 1.6's RTL the
new bench reports, at both periods and for both parts::

    ERROR to the word read of 01c: hreadyout 0 and hresp 1 at the fabric reset's first edge instead of its second cycle
    word read of 04c behind the ERROR to the word read of 01c: hreadyout 0 and hresp 1 2 cycles into the fabric reset, 7 such cycles
    ahb_error_reset ERROR to the byte read of 004, word write of 010 behind it: 2 of 2 resets landed in its first cycle, 6 errors
    BENCH FAIL: 136 errors

The mend
--------

``eco/ahb_error.patch`` gives a first ERROR cycle its second at the first
edge of the register file's reset, so ``hreadyout`` is high for that one
cycle of the reset. The master's next transfer completes its address phase
there and is held over the reset by release 1.6's logic, as any transfer
accepted during a fabric reset. Every other edge of the reset drives
``hreadyout`` and ``hresp`` low. The branch where both resets are held does
the same, so the ERROR keeps its two cycles there too, and the transfer
behind it is dropped, as release 1.6 drops every transfer then (R16-02).

Taken from ``hresp`` and ``hreadyout`` alone, the second cycle keeps both
outputs unknown from an unknown start (design review R17-02). A netlist
synthesized that way fails the four-state reset check::

    unknown: hreadyout = 0x at 16000
    unknown: hresp = 0x at 16000
    FAIL  reset of ddb_top (...): ... unknown control outputs

So the second cycle is given only where ``rst_n`` was still high at the edge
before (``rst_n_before``, one new flop), which is the only edge of a reset
that can meet a first ERROR cycle. Both outputs are then low from the
reset's second edge on, and the check passes on the RTL, the synthesized
netlist and both final netlists. ``error_second_cycle`` now holds for every
first cycle and is disabled only while ``rst_n`` is unknown.

The test
--------

``eco/ahb_error_tb.patch`` changes ``ahb_reset``'s four cases of a reset
aimed into an ERROR's first cycle to expect the second cycle at the next
edge, and the transfer behind it to be held over the reset and to end as
one made after it. The bench-wide check of ``hreadyout`` during a fabric
reset allows it high only there, with ``hresp`` high. The new test
``ahb_error_reset`` aims fabric resets one edge after the address phase of
five bad accesses (a byte read of 004, word reads of 01C and 030, a word
write of 020 and a byte write of a THRESH entry), each with a write, a read
and a bad access behind it, under a 16 ns and a 21 ns reset: 15 cases and
30 resets, each hit confirmed. ``+then`` takes a list, so the ``fabric_reset``
run goes on with ``+then=ahb_reset,ahb_error_reset`` and the bench keeps its
twelve runs.

.. csv-table::
   :header: RTL, "0.714 ns", "0.666 ns"
   :widths: 30, 25, 25

   "release 1.6, 1.40 GHz", BENCH FAIL (136 errors), BENCH FAIL (136 errors)
   "release 1.7, 1.40 GHz", BENCH PASS, BENCH PASS
   "release 1.6, grade", BENCH FAIL (136 errors), BENCH FAIL (136 errors)
   "release 1.7, grade", BENCH PASS, BENCH PASS

Of the 136 errors, 36 come from ``ahb_reset``'s four ERROR cases and 100
from ``ahb_error_reset``; the other cases of ``ahb_reset`` give none. The
other eleven runs pass on release 1.7's RTL. These runs were made with the
bench's simulator outside sign-off. Three new faults, each a single change
of the mended register file, are caught in the same run: the first cycle
kept through the reset (136 errors in the bench, and first the assertion
``error_second_cycle``), the second cycle given with ``hresp`` low (126
errors, and the assertion), and the transfer behind the ERROR not held (59
errors). The first two stop at the assertion in the bench as sign-off runs
it; with the assertion put back to its release 1.6 form the bench alone
counts the errors above.

The ECO
-------

The netlist difference (``flow/rec_diff.py``, checked under 2^18 vectors)
against release 1.6's final top finds three changed endpoints
(``hreadyout``, ``hresp`` and the new ``rst_n_before``), two cells removed
and seven added with one register, the same for both parts. Release 1.2's
script ``flow/rec_eco.tcl`` places them and joins the new flop to chain 11
(787 flops) after the nearest register file flop on its clock leaf
(``u_regs.committed_generation[2]``, in the grade ``u_regs.axis_min[8]``).
It finds no new or changed endpoint under the 6 ps hold margin at FF, and
routes 53 nets with every other net held (router: 0 violations). Both layouts are EQUIVALENT to
their patched RTL on the first try (``make eq-top-r17 eq-top-g17``).

Figures
-------

Sign-off's figures come from the ``--record`` runs of the layouts
(``runs/signoff.csv``, rows ``ddb_top_r17`` and ``ddb_top_g17``), the
project's checks from ``make -k checks`` and ``make GRADE=1500 -k checks``,
and ``rec_ready`` from ``rec-checks`` on those runs' extraction.

.. csv-table::
   :header: figure, "release 1.6 (r16_final)", "release 1.7 (r17_final)", "grade, release 1.6 (g16_final)", "grade, release 1.7 (g17_final)"
   :widths: 24, 19, 19, 19, 19

   "setup SS, hold FF", "+14.521 ps, +2.66 ps", "+14.521 ps, +2.66 ps", "+12.65 ps, +2.067 ps", "+12.648 ps, +2.067 ps"
   cell area of the top, 8155.7 um2, 8156.4 um2, 8151.9 um2, 8152.5 um2
   hold cells of the top, 4.82%, 4.82%, 4.85%, 4.85%
   chip power, 263.227 mW, 263.227 mW, 308.892 mW, 308.893 mW
   drop VDD, 1.7226%, 1.7226%, 1.9334%, 1.9334%
   scan flops of the top, "89,272", "89,273 (chain 11: 787)", "89,272", "89,273"
   "``rec_ready`` setup SS, hold FF", "101.5 ps, 20.9 ps", "101.9 ps, 21.0 ps", "54.3 ps, 18.8 ps", "54.3 ps, 18.8 ps"
   "flat setup SS; hold SS, FF", "+10.23; +15.97, +5.19 ps", "+10.23; +15.97, +5.19 ps", "+11.79; +10.14, +4.87 ps", "+11.79; +10.14, +4.87 ps"
   "``ahb_error_reset``", fails (136 errors), passes, fails (136 errors), passes
   equivalence with the patched RTL, EQUIVALENT, EQUIVALENT, EQUIVALENT, EQUIVALENT

Not run: the new test on the gate-level netlists outside sign-off (sign-off's
gatesim runs it on the synthesized and final netlists), and the faults
outside sign-off's own faults check for the grade's copy, whose register
file equals the 1.40 GHz part's.
