Pahrump-DEMOD release notes
===========================

Release 1.1
-----------

RELEASE_1_1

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
                    is undecided: property directed reachability reached frame 35
                    in 22 minutes. Mutant 108 is proved equivalent, assuming no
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
is a simulation figure and not in the Liberty, and that the LEF gives no
partial metal antenna areas.

Not run
~~~~~~~

* The kit's density rules, which the sign-off command does not run by
  default. A separate run with them on run 05's GDS failed on every
  density rule, as a block without fill must.
* A typical-corner or scan-shift timing model.
* Input antenna diodes at the block's pins. The LEF's gate and diffusion
  areas stand in for them at the chip's antenna check.
* The decap cells' capacitance from a characterized model. The figure of
  about 2.6 nF comes from a simulation of the kit's cells.

To rebuild everything from a clean checkout, run ``make signoff`` (about
two hours on 8 threads). ``make views`` alone builds the flow, the ECO and
the views, and ``make check-views`` checks them.
