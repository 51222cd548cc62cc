Run 07: release 1.1, the balanced dither reset as a functional ECO
==================================================================

Release 1.1 changes the reset value of the dither register from 1 to
0x2545F491, which removes the excess phase walk described in the
specification (Phase walk, and the open item ``dither_correlation`` of
1.0). It is made on 1.0's final database (run 06) as a functional ECO, the
way a block is changed after hand-off: 1.0's RTL, flow scripts and
configuration stay as they are, and ``make signoff`` rebuilds 1.0 first
and then the ECO.

Plan
----

The plan was written before any layout work, and the goals of
``signoff/pahrump_demod_dither.toml`` were set from it before the first
ECO run.

Registers. Thirteen bits of ``u_diffrot.dither8`` (4, 7, 10, 12, 13, 14,
15, 16, 18, 22, 24, 26 and 29) go from reset-to-0 to reset-to-1. Bit 0
already resets to 1 and the other 17 bits stay at 0.

Cells. Each of the 13 flops stays an ``sg13g2_sdfrbpq_1`` in its place,
with its clock, reset and scan pins untouched, and from now on stores the
inverse of its register bit. An ``sg13g2_inv_2`` goes in front of D and
another behind Q. The specification (Release 1.1 ECO) compares this with a
swap to ``sg13g2_sdfbbp_1``, which would reroute every net of the flop,
its clock leaf and reset included.

Places. Each inverter takes the sites of the ``sg13g2_decap_4`` nearest to
the flop pin that it serves, between 1.8 and 24 um away. Each decap serves
one inverter, taken bit by bit, D before Q, and the stage stops if a pin
has no free decap within 30 um. An inverter is as wide as the decap, so no
cell moves and nothing is refilled. The decap check of 1.0
(``flow/decap.tcl``) is repeated on the rerouted layout, and a decap that
new Metal1 comes too near stops the stage. We expect none, because the
router now sees the decaps.

Nets. The 13 D nets and 13 Q nets are routed again, with an incremental
global route and a detailed route, and 26 new short nets join flops and
inverters. The scan chain's link from each changed flop moves to the new
net on the flop's Q pin, so the chain shifts what it shifted in 1.0.

Clock, reset and scan. The clock tree's cells, places and sinks, the
clock gate, the reset nets in both modes and the scan chain order do not
change. In ``scan_mode`` the flops' ``RESET_B`` still comes straight from
``core_rst_n``.

Timing. Before the change the touched paths have at least 2.43 ns of
setup slack through Q and 4.97 ns at D (slow corner), and at least
0.14 ns of hold slack (fast corner), from sign-off's own parasitics of run
06. One inverter delay fits in that, so the stage repairs nothing and
stops with an error if timing misses. The lighter load on each flop's Q
makes the scan link from it about 33 ps faster at the fast corner, so the
stage prints setup and hold through every changed pin, scan links
included, before and after the change.

Goals set from the plan:

===============  =====  =====================================================
figure           goal   from the plan
===============  =====  =====================================================
cells_added      26     26 inverters
cells_removed    26     26 decaps give their sites
cells_moved      0      no other cell moves
cells_resized    0      no cell changes size
nets_rerouted    104    26 nets with new pins, 26 new nets, and as many
                        again for neighbouring wires that the router moves
===============  =====  =====================================================

``[frozen]`` keeps ports, pins, pin order, outline, clock tree and
placement, with the 26 decaps as its only exceptions.

The plan was then reviewed from the specification, the interface and the
plan alone (``doc/design_review.rst``, DR-22 to DR-27). The review found
no serious fault. The tie-break between decaps, the stop on a decap beside
new Metal1, the per-pin slack lines and the list of the 52 nets came from
it, and so did the documents' reset values and the chain positions in the
integration notes. The goals did not change.
