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

Cases and bench
---------------

The 1.1 cases (``tests/cases_dither``) come from ``tests/gen_cases.py
--dither-reset balanced``, which builds every run with
``Demod(dither_reset=DITHER_RESET_BALANCED)``. The patch points the
patched testbench at them. Only the beats of workload, k4, drift, range,
gaps, random and reset differ from 1.0's. The others have no second
tracking pulse after a reset, and the first tracking pulse rotates with
the seeded estimate, so no checked beat of theirs depends on a dithered
step. No run of 1.0's bench followed a mid-pulse core reset with more
than one tracking pulse, so a dither register that ignored a later core
reset would have passed. The 1.1 reset run therefore reconfigures to 128
bins at g = 10 after a core reset in mid-pulse and tracks four more
pulses. That leaves 1.0's cases as they were.

Run once with the sign-off command's bench check on mixed design files,
each set of cases fails on the other release's RTL in the same six runs,
with each other's first message:

=========  ===================================================================  ======
run        first message, 1.1 cases on 1.0 RTL                                  errors
=========  ===================================================================  ======
workload   beat 6146 (pulse 3 bin 2): expected tdata ...000c, got ...000d       341
k4         beat 1536 (pulse 3 bin 0): expected ...ff51, got ...ff52             93
drift      beat 33 (pulse 4 bin 1): expected ...fff7, got ...fff8               1312
range      beat 24 (pulse 3 bin 0): expected ...f522, got ...f523               267
gaps       beat 23 (pulse 4 bin 3): expected ...ffcb, got ...ffca               38
random     beat 78 (pulse 3 bin 3): expected ...0008, got ...0009               213
=========  ===================================================================  ======

This was before the reset run's extension, which adds a seventh. With it,
scratch copies of the patched RTL whose dither register is reset only
once, has no reset, or ignores only the last core reset each fail the
reset run, and the fault ``dither_reset_bit`` (the 1.1 patch with bit 4 of
the new value clear) fails seven runs.

On the patched copy every run of the bench passes (the sign-off command's
bench, coverage and mutants checks of the 1.1 configuration). The latency
lines are 1.0's: every beat 22 cycles after its bin closes, and the first
beat 25, 28, 30 and 34 cycles after its trigger at K = 1, 2, 4 and 8. The
workload runs at 1.0 bin per cycle. Coverage is 99.06% of lines and 97.74%
of branches. The mutant draw did not move, so 29 of 30 mutants and 18 of
20 in control are caught, and the survivors are 1.0's (23, 102 and 108).
``tests/mutants/prove.sh`` proved 23 and 108 again on a copy with the
patched ``demod_diffrot.sv``.

The ECO stage
-------------

``make eco-dither`` runs ``eco/dither_reset/eco.tcl`` on 1.0's final
database. Its first runs stopped on script errors before anything was
written, and the frozen check of the first complete run found a cell and a
net of one name. The stage as committed routed the 52 nets in one detailed
route (four passes, 219 violations after the first, none after the last),
found no decap beside new Metal1 and met timing:

::

    [INFO FLW-0905] ECO, before: setup 0.038 (slow), hold 0.012 (fast) 0.160 (slow)
    [INFO FLW-0907] ECO: 26 inverters, 26 nets routed again and 26 new
    [INFO FLW-0916] ECO: no decap beside routed Metal1
    [INFO FLW-0911] ECO, after: setup 0.038 (slow), hold 0.009 (fast) 0.156 (slow)

The stage's own timing uses the flow's SDC, in which ``scan_en`` is free.
Through the changed pins the slack moved as planned. Setup lost at most
0.13 ns (bit 24's Q, 6.95 to 6.82 ns, and bit 13's D), and the lowest is
now 2.44 ns through bit 10's Q and 4.89 ns at bit 12's D. Hold through Q,
which includes the scan link, lost up to 0.08 ns (bit 12, 0.263 to
0.182 ns), and the lowest is now 0.112 ns (bit 22). Hold at D gained
0.02 to 0.04 ns from the inverter.

First sign-off of the ECO
-------------------------

The first complete run of the ECO (commit ``e90f933``, on run 06's
database) passed every check of the 1.1 configuration but three:

::

    FAIL  frozen       6 of 7 items passed
            fail listed: 26 frozen.except names that match no change: FILLER_214_1705, ...
    FAIL  goals        9 of 11 items passed
            fail cells_removed/min: 0 (at least 26)
            fail nets_rerouted: 108 (at most 104)
    ERROR faults       11 of 13 items passed
            error floorplan_routes_on_topmetal2: the command fails without the fault
            error decap_cell_unknown: ... must say in its first lines that it is a deliberate test bug

The frozen placement and the cell figures leave fill and decap cells out,
so the 26 decaps that gave way are no change to them. The exception list
was removed, and the removed-cell goal now reads what the plan removes in
the figure's terms, no cell at all (at most 0). The plan itself did not
change. The floorplan fault's command named the ECO database by a path
that the check joins to the base results folder, and the decap fault's
patch lacked its header. Both entries were corrected, and each of the two
faults was seen to fail on its own planted input.

``nets_rerouted`` stays a miss. Comparing the start and final DEF, 26
nets changed their pins and 26 are new, as planned, 8 more are neighbours
within 20 um of the new inverters, and 49 nets elsewhere have new wiring
without any change to their pins (109 by our count, 108 by the
command's). Of those 49, 44 are clock nets, in most of which the only
difference is the Via1 and Metal2 taper at one buffer pin, moved by 0.4 to
0.8 um to another access point. One of them, the first-level net of the
CORDIC's stage 5 clock, gained 0.7 fF, which made its registers' clock
3.8 ps later and moved the block's worst hold path (from
``u_unwrap/m_axis_tdata[27]`` to ``u_atan/g_stage[5].g_carry.x_reg[9]``,
fast corner) from +0.0155 to +0.0117 ns.

The cause lies in 1.0's database. A detailed route of run 06's final
database with no edit at all (a scratch session, 6 threads) reported 179
Metal1 spacing violations in its first pass, all between the VDD or VSS
Metal1 of decap cells and the via landings of 58 nets, the same nets that
the ECO redrew far from its cells. 57 of them are clock nets
(``clknet_0_u_binavg/value_clk``, ``clknet_0_u_diffrot/clk7``,
``net12299``, ...) that carry the clock tree's non-default rule, whose
wider spacing the decaps, placed after 1.0's routing, never kept. The one
signal net is ``u_atan/net11742``. The kit's DRC deck finds no marker there
in either release, and the sign-off command's routing check holds
non-default nets to the LEF's spacing, as its note says. Any detailed route
on 1.0's database therefore redraws them. The plan's ceiling did not allow
for that. The next ECO should either hold those nets as special wiring
while the changed nets are routed, or count them in its plan.

Every other figure of that run is in the before-and-after table below,
which run 07 repeats exactly.

Run 07
------

Run 07 is one ``make signoff SIGNOFF_FLAGS=--record`` from an empty
``build/`` in a fresh clone at commit ``2f3bda4``, on 8 threads. It took
180 minutes. Release 1.0's stages, ECO rounds and sign-off figures
repeated run 06's exactly, and the ECO repeated its first complete run
exactly. The two sign-off lines:

::

    SIGNOFF PASS pahrump_demod: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF OPEN pahrump_demod_dither (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, record

The frozen check of 1.1 passed all six items: ports, pins, pin order,
outline, clock tree (cells, places and sinks) and placement. Its figures
against the plan:

===============  ====  ======  ==============================================
figure           plan  run 07  state
===============  ====  ======  ==============================================
cells_added      26    26      met
cells_removed    0     0       met (the 26 decaps are fill, not counted)
cells_moved      0     0       met
cells_resized    0     0       met
nets_rerouted    104   108     missed, in ``signoff/pending``
===============  ====  ======  ==============================================

The equivalence check proved the ECO's netlist against the resynthesized
patched RTL, register by register, with the 13 inverted flops mapped
despite their names. The faults check caught 13 of 13, the ten of 1.0
repeated on the ECO's database and the three new ones.

Before and after
----------------

Release 1.0 as run 06 and run 07 both gave it, against release 1.1 from
run 07. Timing is the sign-off command's, with 5% OCV and extracted
parasitics. Power ratios and standard-cell power are the project's own
check (``make check-power``, typical corner, bench windows), the workload
power the command's.

==============================================  ==================  ==================
figure                                          1.0                 1.1
==============================================  ==================  ==================
setup, func, slow corner                        +0.0454 ns          +0.0452 ns
hold, func and shift, fast corner               +0.0155 ns          +0.0117 ns
hold, func, slow corner                         +0.158 ns           +0.156 ns
scan shift setup, slow corner                   +13.534 ns          +13.534 ns
slew, capacitance and fanout                    no pin over         no pin over
clock-pin slew, typical                         83 ps               83 ps
port register skew                              0.481 ns            0.481 ns
power, sign-off workload                        52.22 mW            52.23 mW
standard cells, full load / K = 4 / idle        59.5 / 27.0 /       59.6 / 27.0 /
                                                7.0 mW              7.0 mW
SRAMs, full load / K = 4 / idle                 10.2 / 0.8 / 0.0    10.2 / 0.8 / 0.0
idle and K = 4 ratios                           11.8%, 45.3%        11.8%, 45.3%
IR drop, VDD                                    2.80 mV (0.23%)     2.80 mV (0.23%)
DRC (KLayout, main and extra rules)             0 markers           0 markers
LVS                                             clean               clean
placed cells                                    45,065              45,091
decap cells                                     80,257              80,231
wire length                                     2,100,667 um        2,101,299 um
walk, g = 10, 40 dB, 32 bins, 1,000 / 10,000    0.342 / 1.658 rad   0.166 / 1.273 rad
walk, same, with an independent dither          0.176 / 1.216 rad   0.176 / 1.216 rad
==============================================  ==================  ==================

The walk figures come from ``python3 model/walk_study.py dither`` and
``table --dither reset`` (ten runs each), on the model that the bench of
each release matches bit for bit.

Not run, or open
----------------

* ``nets_rerouted`` missed the plan's ceiling, with its cause above. Holding
  the clock nets as special wiring was not tried.
* The first goals counted the 26 decaps as removed cells. After the first
  run showed that the figure leaves fill out, that goal was restated as at
  most 0 removed cells. The plan did not change, but the goal was
  rewritten after the first ECO run.
* ``tests/mutants/prove.sh`` reads 1.0's RTL. Mutants 23 and 108 were
  proved once on a scratch copy with the patched file, and mutant 102
  remains undecided in both releases.
* No test patterns are generated for either release, so the note that 1.1
  needs patterns from its own netlist is advice to the chip's test flow.
