Run 06: clean run with decap fill
=================================

Run 05 passed sign-off on a database of which every stage up to the
finish had been built in an earlier clone for run 04. Run 06 is one
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty
``build/``, at commit ``f98c8bc``, on 8 threads. Since run 05 the flow has
changed in one place that touches the layout: decap cells now go into the
fill after the last ECO round (``flow/decap.tcl``). The views now carry
each mode's SDC written from the routed block, and ``make signoff`` also
writes the cell census and the layout picture.

Decap cells
-----------

The flow filled with plain filler only, after a note that the kit's decap
cells break M1.b beside some cells. We placed ``sg13g2_decap_4`` and
``sg13g2_decap_8`` against both sides of every cell of the kit's library
and found no Metal1 space under 0.18 um. The decaps keep their Metal1 at
least 0.13 um inside their edge, and no other cell comes closer than
0.105 um to its own edge, so the tightest seam is 0.235 um (``decap_4``
beside ``and2_1``). Filling run 05's routed database with decaps and
running the kit's Metal1 rules on the whole block gave no marker.

The hazard is routed Metal1. The decaps go in after detailed routing, so
the router never kept its Metal1 away from their fingers, while plain
filler has no Metal1 besides the rails. In this block every signal Metal1
shape is a via landing, since the lowest routing layer is Metal2, and none
lies inside a fill gap. A Metal1 wire drawn by hand into a gap, 0.16 um
from the VDD finger of a ``decap_8``, gives the marker:

::

    M1.b  5.16. M1.b: Min. Metal1 space or notch: 0.18um.
          edge pair at x = 2123.62 / 2123.78 um, y = 1329.0 to 1330.2 um
    M1.e  (same place)

``flow/decap.tcl`` therefore fills with decaps first and then swaps back
to plain fill every decap whose fingers come within the Metal1 space of
any routed Metal1. On the layout with the drawn wire it swapped exactly
that one decap, and the marker was gone.

On run 05's database the script placed 8,083 ``sg13g2_decap_4`` and 72,174
``sg13g2_decap_8`` (975,331 um2, 34% of the die). The Liberty gives no
capacitance for them. A small-signal ngspice simulation of the kit's cell netlists, made for this study and not kept in the repository
(slow corner, 1.08 V, 125 C, 1 MHz) gave 17.1 fF per ``decap_4`` and
33.8 fF per ``decap_8``, about 2.6 nF in all. Their Liberty leakage adds
about 15 uW at the slow corner. The extra rules of the kit's deck and its
front-end rules gave no new marker on that trial layout. The sign-off
run below checks the real one.

Clean run
---------

``make signoff`` took 113 minutes: 40 for the flow up to the finish, 31
for the ECO, the decaps and the GDS, 1 for the views, 32 for the sign-off
command (its DRC took 22 of them, alongside other checks) and 9 for the
project's own checks, the census and the picture. Every stage's figures before the decaps repeat run 05's exactly
(8 threads), down to the ECO's rounds:

::

    [INFO FLW-0971] ECO round 3, before: setup -0.055 (slow), hold 0.007 (fast) 0.151 (slow), 0 antenna nets
    [INFO FLW-0990] Decap: 0 decap cells replaced by plain fill beside routed Metal1
    [INFO FLW-0992] Decap: 80257 cells, 975330.7 um2 in total (Liberty and LEF give no capacitance)
    SIGNOFF PASS pahrump_demod: 30 passed; not applicable: frozen, rebuilt, levels, record

The decaps are the only difference in the layout, and the same 80,257
decaps as on the trial. Sign-off's timing, slew, capacitance, fanout and
clock items are identical item by item.

================================  ==================  ==================
figure                            run 05              run 06
================================  ==================  ==================
setup, slow, func                 +0.045 ns           +0.045 ns
hold, fast, func                  +0.0155 ns          +0.0155 ns
setup, slow, shift                +13.53 ns           +13.53 ns
slew, capacitance, fanout         0 pins over         0 pins over
worst capacitance (SRAM pin)      58.4 fF of 64       58.4 fF of 64
clock-pin slew, typical           83 ps               83 ps
port register skew, core_clk      0.34 ns             0.34 ns
power, whole workload (typical)   52.16 mW            52.22 mW
of it leakage                     0.013 mW            0.073 mW
IR drop, VDD                      0.96 mV (0.08%)     2.80 mV (0.23%)
IR drop, VSS                      0.90 mV (0.08%)     0.84 mV (0.07%)
DRC                               0 markers           0 markers
LVS                               clean, 337,164      clean, 148,140
                                  instances           instances
placed cells                      45,065              45,065
fill and decap cells              292,091 fill        22,810 fill,
                                                      80,257 decap
faults caught                     8 of 8              10 of 10
idle / full load (own check)      11.7%               11.8%
K = 4 / full load (own check)     45.3%               45.3%
flops behind clock gates          94.8%               94.8%
scan chains                       9, pass             9, pass
================================  ==================  ==================

Each difference comes from the decaps. Their leakage adds 0.060 mW to the
whole-workload power at the typical corner, and about as much to each of
the project's three bench windows, which moves the idle share from 11.7%
to 11.8%. LVS compares fewer instances because a ``decap_8`` takes the
place of four ``fill_2``. The two new faults belong to the views check.

The VDD drop tripled while the current hardly changed. The worst node moved
from the core clock root buffer in the middle of the block to a group of
front-end cells at x = 218 to 243 um, y = 1,043 um, between two TopMetal1
straps and 7 um from a row of feed points. The solver's model of the VDD
net holds 607,900 resistors against 294,476 in run 05, because each decap
brings its own Metal1 into the net, while VSS, where the decaps add less
metal, went slightly down. To confirm the cause we ran the sign-off
command's IR check alone (``--only ir``, in a scratch clone) on run 06's
database as the last ECO round left it, before the decaps. It gave run
05's figures exactly, 0.964 mV on VDD and 0.902 mV on VSS, with 294,476
resistors, so the decaps alone move the figure. We did not trace how the
solver's model of the Metal1 rails changed at that spot. The drop stays
below a tenth of the 3% limit.

Not run
-------

The kit's density rules are not part of this sign-off. A separate run of
the sign-off command's DRC check with its density rules switched on, on
run 05's GDS (a scratch configuration, not committed), failed on every
global and windowed density rule (for example ``M1.j``, global Metal1
density at least 35%, and ``M2Fil.h`` to ``M5Fil.h``, Metal2 to Metal5
coverage at least 25% in every 800 x 800 um window), because the block
carries no metal or active fill. The chip's fill step must fill the block
area. The decap capacitance is a simulation figure outside the
repository, not a Liberty value.
