Pahrump-DEMOD release notes
===========================

Release 1.2 (in development)
----------------------------

Release 1.2 is meant as a drop-in replacement for 1.1 that draws less
power: the same RTL, testbench and function, placed, clocked and routed
again inside 1.1's outline, with 1.1's pins, pin order and supply straps.
It is not released and not signed off. Its plan is in the specification
(Release 1.2 power recovery), and its flow (``make power``), sign-off
configuration (``signoff/pahrump_demod_power.toml``), checks and views are
in place.

The plan takes the power from the clock tree, which draws 23.2 of 1.1's
59.6 mW at full load. The tree builder's buffers become ``sg13g2_buf_8``
instead of ``sg13g2_buf_16``, clock gates move to the middle of their
registers, and gates whose registers spread widely are copied. Run 09, the
release run of all three releases from an empty ``build/`` at commit
``d0c7c80``, gave::

    SIGNOFF OPEN pahrump_demod_power (not signed off): 29 passed; open: faults; not applicable: lock, rebuilt, levels, record

1.2 meets timing (setup +0.072 ns, fast hold +0.045 ns), both power goals
(39.15 mW without the SRAMs against at most 41.59, 11.78 mW of clock power
against at most 13.1) and the project's aim (50.78 mW at full load against
at most 53.6, 14.8% below 1.1), with DRC and LVS clean. Its timing models
are worse than 1.1's at the port paths in 424 arcs, by up to 1.37 ns, so it
cannot yet replace 1.1 at the chip, and the two faults of the model
comparison cannot show a failure of their own. A trial that copied 1.1's
clock paths to the port registers matched them at the clock-tree stage but
not after routing (``runs/09_power_recovery.rst``). These misses stand in
the pending list.

What changes for the chip, once 1.2 is released, is in the integration
notes (Release 1.2): new timing models (with typical and shift-mode ones
added), netlist, SPEF, scan chains and test patterns, pin antenna areas
and decap capacitance.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO. The offset estimate's
dither register now resets to 0x2545F491 instead of 1. From 1, the
register gives too few ones for a few million steps, and at some bin
counts (16, 31, 32 and 64, for example) the phase then walks up to twice
as far as with an independent dither (specification, Phase walk). The new
value needs no logic. Every other function, the ports, the pins, the
outline and the timing views' form are those of 1.0.

The change was made as a block owner makes one after hand-off. 1.0's RTL,
flow and configuration are unchanged and locked, so ``make signoff``
rebuilds 1.0 exactly. The RTL and testbench change is a patch
(``eco/dither_reset/dither_reset.patch``) that make applies to a copy, and
the layout change is a scripted stage (``eco/dither_reset/eco.tcl``) on
1.0's final database. Each of the 13 register bits that now reset to 1
keeps its flop, which from now on stores the inverse of the bit, and gains
an ``sg13g2_inv_2`` on D and another on Q, each on the sites of one decap
cell. No other cell moved. The stage routes only the nets that the
inverters change, and the neighbours whose wires block them, with every
other net held as it was. Run 08, one ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone at commit ``9308ea7``, gave::

    SIGNOFF PASS pahrump_demod: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF FAIL pahrump_demod_dither (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, record

Every goal of 1.1 was met, and the goals check failed only because the
pending row of run 07's miss was still in place. Commit ``bb184d6``
removes the row and nothing else, and the sign-off command alone, run
again with ``--record`` on run 08's build at that commit, gave::

    SIGNOFF PASS pahrump_demod_dither: 31 passed; not applicable: rebuilt, levels, record

Release 1.1 is signed off. Every limit of the specification and every goal
of the ECO's plan is met, 13 of 13 planted faults are caught, and the
project's own checks pass on its database. Release 1.0 repeated runs 06
and 07 exactly. Run 09, the release run of commit ``d0c7c80``, signed off
both releases again from one build, with every figure equal to run 08's::

    SIGNOFF PASS pahrump_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SIGNOFF PASS pahrump_demod_dither: 30 passed; not applicable: lock, rebuilt, levels, record

The figures of run 08:

==========================================  ==================  ==================
figure                                      1.0 (run 08)        1.1 (run 08)
==========================================  ==================  ==================
setup, slow corner                          +0.045 ns           +0.045 ns
hold, fast corner                           +0.0155 ns          +0.0155 ns
scan shift setup, slow corner               +13.53 ns           +13.53 ns
power, sign-off workload                    52.22 mW            52.23 mW
standard cells, full load / K = 4 / idle    59.5 / 27.0 /       59.6 / 27.0 /
                                            7.0 mW              7.0 mW
idle and K = 4 ratios                       11.8%, 45.3%        11.8%, 45.3%
IR drop, VDD                                2.80 mV (0.23%)     2.80 mV (0.23%)
placed cells                                45,065              45,091
DRC, LVS                                    0, clean            0, clean
nets rerouted by the ECO                                        62 (plan: at most 104)
walk at g = 10, 40 dB, 32 bins, after       0.34 / 1.66 rad     0.17 / 1.27 rad
1,000 / 10,000 pulses
==========================================  ==================  ==================

The first ECO run (run 07) routed the whole block again, which redrew 108
nets against the plan's ceiling of 104, most of them clock nets near decaps
that 1.0 placed after routing, and moved fast hold to +0.0117 ns. With
only the changed nets routed, 62 nets have new wiring and every timing
figure but the ECO's own paths is 1.0's. ``runs/08_dither_route.rst``
gives the routing change, every figure of both releases and the frozen
checks.

What changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

* The views of 1.1 are written by ``make views-dither`` to
  ``build/views_dither``, with the same files as 1.0's.
* The first tracking pulse after a core reset rotates with the seeded
  estimate as before. From the second on, phases differ from 1.0's in
  their low bits.
* Scan chain order and length are unchanged. Fourteen positions of chain 3
  hold an inverted register bit instead of one, and test patterns must come
  from 1.1's netlist (integration notes, Scan).
* The decap count falls by 26 ``sg13g2_decap_4``. ``make
  decap-capacitance`` now gives the decap capacitance from the kit's own
  models, 2.71 nF at the typical corner.

Open in 1.1
~~~~~~~~~~~

=============================  ===============================================================
item                           state and figure
=============================  ===============================================================
mutant_proofs_1_1              As in 1.0: mutant 102 undecided, 108 proved under the core-reset
                               assumption, now also on the 1.1 RTL.
offset_walk_1_1                The walk that the 16-bit estimate leaves, now at the figure of
                               an independent dither (1.27 rad at g = 10 and 40 dB after
                               10,000 pulses).
=============================  ===============================================================

``dither_correlation`` is closed in 1.1 and stays open in 1.0's list.
Everything under Release 1.0 that is not run (density fill, typical and
shift timing models, input antenna diodes) holds for 1.1 too.

Release 1.0
-----------

Release 1.0 hands ``pahrump_demod`` to chip integration as a signed-off
hard block in IHP SG13G2 at 120 MHz. Its figures come from run 06, one
``make signoff SIGNOFF_FLAGS=--record`` from an empty ``build/`` in a fresh
clone at commit ``f98c8bc``. That run ended in SIGNOFF PASS in both
modes at the slow, typical and fast corners, and the project's own checks
passed with it. Later commits change documents and tests only, and nothing
that the layout or the views are built from.

What is delivered
~~~~~~~~~~~~~~~~~

Every view is rebuilt from a clean checkout with ``make views`` (it runs
the flow and the ECO first), and ``make check-views`` holds them to one
port list, one outline and the pin tables of the integration notes.

=============================================  =================================================
file in ``build/views``                        contents
=============================================  =================================================
``pahrump_demod.gds``                          routed block, standard cells and SRAMs merged
``pahrump_demod.lef``                          abstract with pins, obstructions and antenna areas
``pahrump_demod.v``                            final netlist, scan chains stitched
``pahrump_demod.func.sdc``                     functional constraints, written from the routed block
``pahrump_demod.shift.sdc``                    scan shift constraints, written the same way
``pahrump_demod_slow.lib``                     timing model, func mode, slow corner
``pahrump_demod_fast.lib``                     timing model, func mode, fast corner
``pahrump_demod_slow.spef``,                   extracted parasitics, wires 12% above and below
``pahrump_demod_fast.spef``                    nominal
=============================================  =================================================

No typical-corner timing model and no scan-shift timing model are
delivered. The integration notes give the pin order, latency, scan chains,
power figures and supply plan.

Closed
~~~~~~

Every check of the sign-off command passed in run 06 (30 checks, 10
planted faults caught), with the specification's targets unrelaxed:

=====================================  ===========================  ==========================
target                                 limit                        run 06
=====================================  ===========================  ==========================
core_clk setup, slow corner, 5% OCV    slack >= 0                   +0.045 ns
hold, fast corner                      slack >= 0                   +0.0155 ns
scan shift at 25 MHz                   slack >= 0                   setup +13.53 ns
latency, every bin and every K         at most 23 cycles, fixed     22, spread 0
throughput at K = 1                    1 bin per cycle              1.0
idle power / full load                 at most 15%                  11.8%
K = 4 power / full load                at most 55%                  45.3%
flops behind clock gates               at least 90%                 94.8%
static IR drop per rail                at most 3%                   0.23%
clock-pin slew, typical                at most 150 ps               83 ps
slew, capacitance, fanout              Liberty and kit limits       no pin over
DRC (main and extra rules), LVS        clean                        0 markers, clean
signal layers                          Metal1 to TopMetal1          nothing on TopMetal2
outline                                1.6:1, 54% start             2139.84 x 1345.68 um
=====================================  ===========================  ==========================

The power figures are standard-cell power from the routed netlist with the
testbench's activity at the typical corner: 59.5 mW at full load
(``test=workload``), 27.0 mW at K = 4 (``test=k4``) and 7.0 mW idle
(``test=idle``), with the SRAMs apart at 10.2, 0.8 and 0.0 mW.

The placed design has 45,065 cells. That is above the estimate of about
32,000 that the specification started from, and at the planned size of
about 45,000 that the specification derives from the synthesized design at
12 taps (section Size and power).

Open
~~~~

These items stand in ``signoff/pending`` under keys without a colon, so the
sign-off command does not judge them.

==================  ===============================================================
item                state and figure
==================  ===============================================================
mutant_proofs       Mutant 102 of the control survives the testbench. No legal
                    state was found in which it shows at the ports, and its proof
                    is undecided: property directed reachability reached frame 83
                    in 179 minutes. Mutant 108 is proved equivalent, assuming no
                    core reset in the one cycle in which only the mutant defers a
                    write, and mutant 23 is proved with ``scan_mode`` low.
offset_walk         The 16-bit offset estimate makes the unwrapped phase walk: at
                    g = 10 and 40 dB, 0.34 rad rms after 1,000 pulses and 1.66 rad
                    after 10,000. The specification gives the walk against g and
                    SNR so that the system software can plan for it.
dither_correlation  The dither register's reset value of 1 adds to that walk at
                    some bin counts (1.66 rad against 1.22 with an independent
                    dither at 32 bins). A reset value of 0x2545F491 would reach the
                    independent figure with no added logic. The RTL is unchanged.
==================  ===============================================================

The chip must also know that the block carries no density fill (the kit's
density rules fail on the block alone), that the decap cells' capacitance
is a simulation figure (``make decap-capacitance``) and not in the Liberty,
and that the LEF gives no partial metal antenna areas.

Not run
~~~~~~~

* The kit's density rules, which the sign-off command does not run by
  default. A separate run with them on run 05's GDS failed on every
  density rule, as a block without fill must.
* A typical-corner or scan-shift timing model.
* Input antenna diodes at the block's pins. The LEF's gate and diffusion
  areas stand in for them at the chip's antenna check.
* The decap cells' capacitance from a characterized model. ``make
  decap-capacitance`` simulates the kit's cell netlists with its transistor
  models (2.58 nF at the slow corner, 2.71 nF typical, 2.81 nF fast).

To rebuild everything from a clean checkout, run ``make signoff`` (about
two hours on 8 threads). ``make views`` alone builds the flow, the ECO and
the views, and ``make check-views`` checks them.
