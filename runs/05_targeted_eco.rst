Run 05: targeted ECO round and whole sign-off
=============================================

Run 04 left two misses that a general repair could not close. Setup missed
by 0.047 ns on two endpoints of the second CORDIC stage, and four drivers
were over their capacitance limit at the slow corner. Both are now fixed by
a fourth ECO round that edits only what the extracted timing names
(``flow/eco.tcl``, round 4, commit ``03b9401``). Run 05 is ``make signoff
SIGNOFF_FLAGS=--record`` in the clone that had built run 04, at commit
``8aa84e3`` and again at ``4b02465``. Every stage before the ECO was kept,
because the content of its inputs had not changed. The ECO's first three
rounds ran again and gave run 04's figures exactly (8 threads), and round 4
followed on their database.

Cause
-----

The two setup misses start in stage 0 and end in stage 1. The registers at
the end of the failing paths had a lot of slack on the paths that they
launch, and enough hold margin, so a later clock on them costs nothing:

::

    u_atan/g_stage[1].g_carry.x_reg[22]  setup -0.054  launch slack 2.086  hold (fast) 0.215
    u_atan/g_stage[1].g_carry.x_reg[21]  setup -0.034  launch slack 1.773  hold (fast) 0.199
    u_diffrot/r_low_q8[23]               setup -0.008  launch slack 2.623  hold (fast) 0.219

The capacitance misses were single-strength drivers (``sg13g2_buf_1`` and
``sg13g2_sdfrbpq_1``, 300 fF limit) on long nets that the placement
estimate had put under the 25% margin. Their _2 variants have a 600 fF
limit.

Fix
---

Round 4 makes two kinds of edit on the extracted timing and nothing else:

* every driver whose load is above 90% of its Liberty limit at the slow
  corner becomes the next larger variant of the same cell (20 drivers; the
  one pin left above 90% is an SRAM output at 58 fF of 64, which cannot
  be sized);
* every register that misses setup by less than 0.05 ns of margin gets an
  ``sg13g2_buf_1`` in front of its clock pin, one at a time and up to three,
  while the paths that it launches keep 0.4 ns and its hold checks 0.12 ns
  (fast and slow corner, scan shift included).

The buffers are made with odb calls. ``insert_buffer -load_pins`` stopped
OpenROAD in the detailed placer (``dpl::Opendp::pointOffMacro``, signal 8),
and once the database had been edited, ``repair_timing -hold`` stopped
with ``EST-0104 inconsistent parasitics state``. The round therefore runs
no resizer repair.

::

    [INFO FLW-0977] ECO: 20 drivers sized for capacitance, 1 still above 90%
    [INFO FLW-0980] ECO: u_atan/g_stage[1].g_carry.x_reg[22]$_DFF_P_/D at -0.054 ns, clock delayed by skew_1 (launch 2.086, hold 0.215)
    [INFO FLW-0980] ECO: u_atan/g_stage[1].g_carry.x_reg[22]$_DFF_P_/D at 0.031 ns, clock delayed by skew_2 (launch 1.993, hold 0.176)
    [INFO FLW-0981] ECO: 6 clock buffers for useful skew
    [INFO FLW-0972] ECO round 4: 97 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

One ``sg13g2_buf_1`` delays a clock pin by about 0.085 ns at the slow
corner. The round took 12 minutes, its extraction included.

Results
-------

==============================  ===========  ===========
figure                          run 04       run 05
==============================  ===========  ===========
setup WNS, slow (sign-off)      -0.047 ns    +0.045 ns
setup endpoints missing         2            0
hold WNS, fast (sign-off)       +0.015 ns    +0.015 ns
shift setup, hold (sign-off)    +13.50 ns,   +13.53 ns,
                                +0.015 ns    +0.015 ns
capacitance misses, slow        4            0
setup WNS, slow (ECO's own)     -0.054 ns    +0.038 ns
cells                           45,036       45,065
cell area                       713,850 um2  714,055 um2
==============================  ===========  ===========

Sign-off
--------

The first whole run, at ``8aa84e3``, passed every check but one. The
mutants check could not start its testbench:

::

    ERROR mutants      0 of 1 items passed, 11 s
            error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=scan.sh: Text file busy
    SIGNOFF FAIL pahrump_demod (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, record

The command had written the script and run it while the file was still
open for writing, so nothing in the design was at fault. Run alone, the
check passed in 40 s (29 of 30 mutants caught overall, 18 of 20 in the
control). The whole run was then repeated at ``4b02465``:

::

    PASS  electrical   19 of 19 items passed, 70 s
    PASS  slack        39 of 39 items passed, 70 s
    PASS  mutants      2 of 2 items passed, 85 s
    PASS  drc          3 of 3 items passed, 2840 s
    PASS  faults       8 of 8 items passed, 493 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pahrump_demod: 30 passed; not applicable: frozen, rebuilt, levels, record

The layout was the same in both runs, and so were its figures: power
52.16 mW over the whole workload, IR drop 0.08% (0.96 mV), clock-pin slew
83 ps at the typical corner, port skew 0.34 ns for ``core_clk`` at the slow
corner. The worst capacitance is now an SRAM output (58 fF of 64), and the
worst setup path is still stage 0 to stage 1 of the CORDIC, at
``x_reg[19]``. The project's own checks passed after it, as in run 04
(idle 11.7% and K = 4 45.3% of full load, 94.8% of flops gated, every scan
chain shifted, no unknown control output after reset, nothing on
TopMetal2, views in agreement).

Hand-off views
--------------

``make views`` now writes the outline's area into both timing models
(``write_timing_model`` gave 2,688,435 um2 without a semicolon, against
2,879,540), and gives each LEF pin its antenna gate or diffusion area
(``write_abstract_lef`` writes none). ``make check-views`` holds the views
to one port list and one outline, and the fast model's delays to be shorter
than the slow model's. It passed on run 05's views:

::

    views: PASS, 153 ports agree in LEF, netlist, both Liberty models and both SPEF files; outline 2139.84 x 1345.68 um in LEF, GDS and Liberty; 160 delay tables faster at the fast corner

Not checked
-----------

The DRC decks ran without the density rules, as the sign-off command runs
them. The kit's antenna deck, made stricter so that a driver joined only by
a higher metal does not count as protection, ran on run 04's GDS (not on
run 05's) and gave no marker in 10 minutes.
