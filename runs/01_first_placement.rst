Run 01: first placement at 16 taps
==================================

The first full-size run took the whole RTL (16-tap filter) through
synthesis, floorplan, scan replacement, global placement with scan
stitching, and detailed placement (``make place``, commit ``5d20a60``, 8
threads, seed 42). Synthesis to detailed placement took about 7 minutes.

Size
----

Synthesis gave 38,549 cells without the 1,994 ABC buffers, and placement
43,329 standard cells, against the 32,000 placed cells of the plan. By unit
(synthesis, slow Liberty, ``ABC_AREA = 1``):

================  ======  =====  ==========
unit              cells   flops  area (um2)
================  ======  =====  ==========
demod_diffrot     18,283  917    213,793
demod_frontend    7,506   491    93,627
demod_atan        6,891   501    83,808
demod_lane (x4)   2,096   1,604  83,136
demod_ctrl        1,887   375    31,432
demod_binavg      917     71     10,726
demod_unwrap      494     110    8,593
demod_ring        301     142    8,158
gates, syncs      102     12     3,177
total             38,549  4,223  537,000
================  ======  =====  ==========

The differential and offset unit is 60% over the plan's 11,600 cells. The
kit has no full-adder cell, so every adder bit of its eight multipliers and
two normalizers costs four to five cells, and every flop carries a reset
pin. The 81 clock gates survive synthesis and placement.

The core came out at 2120.64 x 1326.78 um (aspect 1.598, 53.94% at the
floorplan, 55% after placement) with scan flops counted at their own area.

Timing
------

Slow corner, placement parasitics, ideal clocks, flow constraints:

::

    worst slack max -0.406
    tns max -4.609
    u_diffrot/d_q7[5]     -> u_diffrot/r_high_q8[23]   -0.41
    u_diffrot/exponent6[0] -> u_diffrot/a_i7[3]         -0.28

The misses are logic depth in ``demod_diffrot``: the E8 stage sums both
products' high-half partial products of d * conj(e), and the E7 stage
shifts P right by s, adds the rounding constant and saturates. Next come
the CORDIC's two-iteration stages at -0.09 ns. Hold misses by up to
0.70 ns before the tree, on the SRAMs' ``A_DIN`` at the slow corner, as
the budgets expect.

Decisions
---------

* The tap count goes to 12, the count in 12 to 24 nearest 32,000 placed
  cells. At 12 taps the front end's share of the K = 4 power also falls,
  so the DR-4 rule holds without a routed power run.
* The E7 and E8 stages of ``demod_diffrot`` and the CORDIC stages are
  restructured in the RTL, keeping every pipeline edge.

Not checked in this run: clock tree, routing, power and every sign-off
check after placement.
