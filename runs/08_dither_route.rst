Run 08: release 1.1 with only the changed nets rerouted
========================================================

Run 07 left release 1.1 open on one goal of its own plan: the ECO redrew
108 nets against a ceiling of 104. The cause was in 1.0's database. 1.0
places its decaps after routing, and some of them sit nearer a clock via
than the clock tree's non-default spacing allows, although the kit's rules
pass them. Any detailed route of the whole block therefore redraws about
50 clock nets, whatever the ECO changes (``runs/07_dither_eco.rst``). The
plan, its goals and the cells of the ECO are unchanged here. Only the way
the stage routes changed.

Routing with every other net held
---------------------------------

The stage now routes the changed nets in a session of its own
(``eco/dither_reset/route.tcl``). It writes the edited database as DEF,
and the routing session reads the LEFs and that DEF, turns the wiring of
every other net into special wiring of the same net, and routes only the
nets that are left. Only their wires come back into 1.0's database, by
``dbWire append``, and each copy is compared with its source entry by entry
and decoded by layer and via name. A held net named in a violation that
the router cannot clear is released for a further round, clock nets never.

The first trial, on run 07's database of 1.0, routed 62 nets in two
rounds, 52 changed nets and 10 neighbours whose wires blocked a pin, and
the frozen and goals checks gave ``nets_rerouted`` 62. Its LVS found a
short:

::

    fail shorts: 1 shorts: u_diffrot/_00165_ [u_diffrot/_34712_/A_N (870.96, 807.03)]
         with u_diffrot/dither_reset_q_14 [u_diffrot/dither8[14]$_DFFE_PN0P_/Q (968.40, 810.81)]

The held net had lost its patches. ``dbWirePathItr`` gives a wire's
segments and vias but not the router's rectangles for minimum area, so
75,000 patches on 31,000 nets were missing in the routing session, and
the new wire of ``dither_reset_q_14`` ran through the Metal3 patch of
``_00165_`` at (960.39, 806.30) to (960.96, 806.50). The patch did not
exist in the routing session, so the router reported nothing. The
decoder's ``getRect`` cannot be called from Tcl, so ``wire_patches.tcl``
reads each patch from the wire's own entries, and stops if a patch does
not follow a path and a point, as the router writes them. The routing
session and the decap check (``decap_check.tcl``) now include patches. We
also added a check for held nets with Metal1 within spacing of a new
inverter, which are then routed from the start, because the router checks
no held wire against a placed pin. It found none. The LVS of this second
trial found no short.

A review of the two scripts, by a reader with no part in them, found two
more faults. A released neighbour could have been a clock leaf net, which
would then be routed as a plain signal, and the routing session kept only
the LEF spacing to the held clock nets with the tree's non-default rule.
Three released neighbours came within 0.22 um of
``clknet_0_g_lane[0].u_lane/word_hold_clk`` on Metal3, where the rule asks
0.42 um. Counted from the DEF, 12 signal shapes on 3 nets sit within that
spacing of a clock net in 1.0, and 30 on 6 nets in the trial. Clock nets
are now never released, and in the routing session each held net with the
rule gets a copy of its segments and patches widened by the rule's extra
spacing (0.21 um on Metal2 to Metal5). The next trial routed the same 62
nets, the count fell back to 1.0's 12 shapes on 3 nets, and the sign-off
command's frozen, slack, antenna, routing, LVS and DRC checks passed on
it (the committed configuration in a scratch clone, with ``--only``). The review
also found that reports of an earlier run could stay behind, and the stage
now deletes them first.

Each new check was seen to fail once on a scratch copy: the copy check on
a wire appended twice, and the patch reader on a wire with a patch after a
via. The count of special shapes per held net was not seen to fail.

Run 08
------

Run 08 is one ``make signoff SIGNOFF_FLAGS=--record`` from an empty
``build/`` in a fresh clone at commit ``9308ea7``, on 8 threads. It took
172 minutes. Release 1.0's stages, ECO rounds and sign-off figures
repeated runs 06 and 07 exactly, and the ECO stage gave the same lines as
its last trial:

::

    [INFO FLW-0931] ECO: 0 nets with Metal1 over the new cells routed again:
    [INFO FLW-0925] ECO, round 1: ... 45104 nets held as special wiring (632836 shapes, 3504 widened for non-default spacing), 52 to route
    [INFO FLW-0925] ECO, round 1: ... 18 routing violations left
    [INFO FLW-0930] ECO, round 1: 10 neighbouring nets routed again: u_diffrot/net11200 u_ctrl/net10758 ...
    [INFO FLW-0925] ECO, round 2: ... 0 routing violations left
    [INFO FLW-0928] ECO: wiring of 62 nets copied from the routing session
    [INFO FLW-0916] ECO: no decap beside routed Metal1
    [INFO FLW-0911] ECO, after: setup 0.038 (slow), hold 0.012 (fast) 0.160 (slow)

The two sign-off lines of the run:

::

    SIGNOFF PASS pahrump_demod: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF FAIL pahrump_demod_dither (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, record

Every goal of 1.1 was met. The goals check failed only on the pending row
of run 07's miss, which we had left in place:

::

    fail pending/nets_rerouted: nothing fails under the pending row
         pahrump_demod_dither:goals:nets_rerouted: remove the row

Commit ``bb184d6`` removes the row and changes nothing else. The 1.1
configuration was then run again by the sign-off command alone, with
``--record``, on run 08's build in the same clone at that commit:

::

    SIGNOFF PASS pahrump_demod_dither: 31 passed; not applicable: rebuilt, levels, record

Every check of the configuration passed, among them equivalence of the
ECO's netlist with the resynthesized patched RTL, and the faults check
caught 13 of 13. The project's own checks of 1.1 (power ratios,
four-state reset, TopMetal2, gated flops, scan shift, views and
floorplan) ran in run 08 itself and passed, on the same database.

The frozen check passed all six items: ports, pins, pin order, outline,
clock tree (cells, places and sinks) and placement. Its figures against
the plan, which did not change:

===============  ====  ======  ======  =====================================
figure           plan  run 07  run 08  state
===============  ====  ======  ======  =====================================
cells_added      26    26      26      met
cells_removed    0     0       0       met (the 26 decaps are fill)
cells_moved      0     0       0       met
cells_resized    0     0       0       met
nets_rerouted    104   108     62      met: 52 changed nets, 10 neighbours
===============  ====  ======  ======  =====================================

Before and after
----------------

Release 1.0 from run 08 (equal to runs 06 and 07) against release 1.1 from
run 08, and 1.1 from run 07 where it differs. Timing is the sign-off
command's, with 5% OCV and extracted parasitics. Power ratios and
standard-cell power are the project's own check (``make check-power``,
typical corner, bench windows), the workload power the command's.

==============================================  ==================  ==================  ==================
figure                                          1.0                 1.1, run 08         1.1, run 07
==============================================  ==================  ==================  ==================
setup, func, slow corner                        +0.0454 ns          +0.0452 ns          +0.0452 ns
hold, func and shift, fast corner               +0.0155 ns          +0.0155 ns          +0.0117 ns
hold, func, slow corner                         +0.158 ns           +0.158 ns           +0.156 ns
scan shift setup, slow corner                   +13.534 ns          +13.534 ns          +13.534 ns
slew, capacitance and fanout                    no pin over         no pin over
clock-pin slew, typical                         83 ps               83 ps
port register skew                              0.481 ns            0.481 ns
power, sign-off workload                        52.22 mW            52.23 mW            52.23 mW
standard cells, full load / K = 4 / idle        59.5 / 27.0 /       59.6 / 27.0 /
                                                7.0 mW              7.0 mW
SRAMs, full load / K = 4 / idle                 10.2 / 0.8 / 0.0    10.2 / 0.8 / 0.0
idle and K = 4 ratios                           11.8%, 45.3%        11.8%, 45.3%
IR drop, VDD                                    2.80 mV (0.23%)     2.80 mV (0.23%)
DRC (KLayout, main and extra rules)             0 markers           0 markers
LVS                                             clean               clean
placed cells                                    45,065              45,091
decap cells                                     80,257              80,231
wire length                                     2,100,667 um        2,101,266 um        2,101,299 um
walk, g = 10, 40 dB, 32 bins, 1,000 / 10,000    0.342 / 1.658 rad   0.166 / 1.273 rad
walk, same, with an independent dither          0.176 / 1.216 rad   0.176 / 1.216 rad
==============================================  ==================  ==================  ==================

Fast hold is back at 1.0's figure and path (``u_unwrap/m_axis_tdata[27]``
to ``u_atan/g_stage[5].g_carry.x_reg[9]``), because the CORDIC's stage 5
clock trunk keeps its wiring. The ECO stage's own timing through the
changed pins is the first trial's. The walk figures are the model's and do
not depend on the layout.

Not run, or open
----------------

* The plan was not reviewed again for the routing change. The scripts
  were (``doc/design_review.rst``, DR-28 to DR-31).
* The NDR spacing count from the DEF was made once, on the trial result,
  with a scratch script that is not committed.
* 1.0's decap step (``flow/decap.tcl``) walks the wires with the same
  iterator and so does not see patches either. Its DRC is clean in every
  run, so no decap came too near a patch, but that step's own check would
  not have seen one. 1.0's flow is locked and stays as it is.
* The count of special shapes per held net (FLW-0934) was not seen to
  fail.
* Mutant 102 stays undecided in both releases. Besides property directed
  reachability, three more ABC engines were run on its reduced harness
  (413 latches), each without a proof or a counterexample: k-induction to
  depth 200 (undecided in a minute), k-induction with unique states to
  depth 127 in 140 minutes, and interpolation, stopped after 150 minutes.
* No test patterns are generated for either release.
