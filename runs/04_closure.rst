Run 04: clean build and whole sign-off
======================================

Run 04 is ``make eco`` and then ``make signoff SIGNOFF_FLAGS=--record`` in
a fresh clone with an empty ``build/``: synthesis to GDS, three ECO rounds,
the views, the whole sign-off run in both modes and the project's own
checks (8 threads, seed 42). The clone was made at ``0956907`` and pulled
as the fixes below landed, and make rebuilt each stage whose inputs had
changed: synthesis to global routing ran at ``0956907``, detailed routing
and the ECO at ``ea323da``, and the sign-off at ``0060db5``, whose files
give every stage's digest. The RTL is the frozen ``6a4b6f8`` and the outline is run 02's.
Before it, the whole sign-off command also ran once on run 03's database,
to have every check's figure on one layout.

Whole sign-off run on run 03
----------------------------

``signoff run signoff/pahrump_demod.toml`` on run 03's ECO database took
66 minutes, 63 of them in the KLayout DRC decks. Every check but four
passed:

::

    OPEN  electrical   1 of 19 items passed
    OPEN  slack        38 of 39 items passed
    OPEN  clocks       14 of 16 items passed
    FAIL  record       13 of 14 items passed
            fail listed: 6 figures are not in runs/signoff.csv (--record writes them)
    SIGNOFF FAIL pahrump_demod (not signed off): 27 passed; failed: record; open: slack, clocks, electrical

The record check failed only because ``runs/signoff.csv`` had been written
by a partial run, without the bench's figures. The three open checks had
these causes:

* Fanout. The tree builder gives a gated tree of 40 to 70 registers an
  H-tree of 16 leaves, and buffers no branch shorter than its buffer
  distance, so 21 root buffers drove all 16 leaf buffers. One wire-length
  buffer inserted by the builder drove 12.
* Clock slew. The ring's gated tree reached five shift-register flops
  440 um from their leaf buffer (215 ps at the typical corner).
* Signal slew and capacitance. Most misses were single-load control nets
  of 500 um and more, which the placement estimate put just under the
  limits. The SRAM mask and BIST pins shared tie cells whose eight pins
  were spread along a 780 um macro edge, because the tie script placed
  every pin of a macro at the macro's center.

Changes
-------

* ``flow/ties.tcl`` groups macro pins by their own position. The farthest
  macro pin of a tie net went from 598 um to 100 um (placed database).
* ``flow/clock_leaves.tcl``, after the tree, splits every clock net with
  more than eight loads or a register over 150 um from its driver into
  groups of at most eight within 120 um, each with its own buffer. In run
  04 it split 102 nets with 151 buffers.
* Repair margins: setup to 0.1 ns, slew to 30% and capacitance to 25%
  under their limits. Extraction on run 03 read long nets (over 150 um)
  at 1.09 times the placement estimate's wire capacitance at the median and
  1.5 to 2.5 times in the worst tenth. Short nets matched at the median.
* The ECO runs in two sessions. On run 03, a second buffering round took
  setup from -0.075 ns to -0.102 ns by extraction, because the global-route
  estimate of each touched net reads up to 0.15 ns slow and the repair
  chases it. A later round therefore buffers only while setup misses by
  more than 0.15 ns, and otherwise sizes and swaps pins.
* The repair after the first detailed route moved into the ECO. In the
  clean build it left the incremental global route congested (GRT-0116),
  and with ``-allow_congestion`` the detailed router refused the guides
  (DRT-0352).

Results
-------

``make signoff`` took 68 minutes, the views and the project's own checks
included, and the DRC decks 51 of them:

::

    OPEN  electrical   15 of 19 items passed
    OPEN  slack        38 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed, 3080 s
    PASS  faults       7 of 7 items passed, 539 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pahrump_demod (not signed off): 28 passed; open: slack, electrical

==============================  ===========  ===========
figure (sign-off)               run 03       run 04
==============================  ===========  ===========
setup WNS, slow                 -0.082 ns    -0.047 ns
setup endpoints missing         4            2
hold WNS, fast                  +0.036 ns    +0.015 ns
clock-pin slew, typical         215 ps       83 ps
fanout misses                   21           0
slew misses, slow               126          0
capacitance misses, slow        21           4
cells                           44,809       45,036
power, whole workload           51.89 mW     52.17 mW
IR drop, worse rail             0.08%        0.08%
==============================  ===========  ===========

The flow's own figures on the way, at the slow corner:

============================  ===========  ============  ==========
stage                         setup WNS    hold WNS      cells
============================  ===========  ============  ==========
clock tree (placement RC)     -0.012 ns    +0.047 ns     44,529
global route (estimated RC)   -0.708 ns    +0.007 ns     44,668
detailed route, extracted     -0.151 ns    -0.052 ns     44,709
ECO round 1                   -0.121 ns    +0.008 ns     45,028
ECO round 2 (sizing)          -0.055 ns    +0.007 ns
ECO round 3 (sizing)          -0.054 ns    +0.011 ns     45,036
============================  ===========  ============  ==========

Run 02 had -1.628 ns after its first detailed route. The repair margins
and the split clock leaves took most of that difference, so the ECO now
starts close to closure.

Open items
----------

Setup misses on two endpoints of the second CORDIC stage, both from
``u_atan/g_stage[0]``:

::

    Startpoint: u_atan/g_stage[0].g_carry.y_reg[4]$_DFF_P_
    Endpoint: u_atan/g_stage[1].g_carry.x_reg[22]$_DFF_P_
      2.6330 ^ u_atan/g_stage[0].g_carry.y_reg[4]$_DFF_P_/CLK
     10.7691 ^ u_atan/g_stage[1].g_carry.x_reg[22]$_DFF_P_/CLK
               -0.0467   slack (VIOLATED)

The data path is 7.28 ns of carry logic, and the capture clock arrives
0.20 ns before the launch clock. The tree builder's balancing buffers put
stage 0's clock gate 0.38 ns after stage 1's, and the leaf buffer that
``flow/clock_leaves.tcl`` added under stage 1's root takes back only
0.19 ns of it. Every CORDIC stage carries two
iterations, and their paths lie within about 0.2 ns of each other, so
useful skew on one stage moves the miss to the next. The kit has no larger
NAND3, which is most of the chain, so sizing has little left to take. One
iteration per stage, or carry-save x and y between the two iterations,
would close it in the RTL, which is frozen.

Capacitance is over on four pins at the slow corner: a repair buffer in
``u_ring`` (344 fF against 300) and the output of
``u_unwrap/next_phase[17]`` (343 fF), both driving long nets that the
placement estimate put under the 25% margin. The ECO repairs timing only.

Not checked
-----------

The DRC decks ran without the density rules, as the sign-off command runs
them. The KLayout antenna deck of the kit was not run on the GDS.
