Run 02: first routed design at 12 taps
======================================

The RTL at 12 taps, with the restructured E7, E8 and CORDIC stages and the
aligned offset estimate, went through the whole flow to GDS (commit
``6a28c09``, 8 threads, seed 42). The core is 2116.80 x 1323.00 um (die
2139.84 x 1345.68 um), sized by the floorplan script at 54.0% starting
utilization and 1.6:1.

Clock tree
----------

``core_clk`` is buffered by six ``sg13g2_buf_16`` along the center band to
a root in its middle, and the tree builder works below the root with
leaves of at most eight sinks. The stock builder clocked the SRAMs after
their read-data registers. Hanging each SRAM clock pin on the net of its
read-data clock gate clocks it 0.6 to 1.0 ns ahead, which gives the read
path 1.50 ns of slack (the budget is 1.28 ns) and roughly halved the hold
cells on the SRAM inputs.

Setup repair after the tree strung up to 26 single-load buffers on CORDIC
carry inputs and took the slack from -0.16 to -1.06 ns once hold was
repaired. The post-tree script removes those chains and repairs again by
sizing, which gave -0.015 ns.

Routing
-------

The first detailed route stalled at 584 violations, all near the south
inner SRAM row:

::

    violation type: Short
        srcs: inst:g_lane\[3\].u_lane/u_word_ram/u_macro net:u_ctrl/net9805
        bbox = (1498.1700, 269.9150) - (1498.1850, 270.2050) on Layer Metal4

The global router took Metal4 over the SRAMs as free and TopMetal1 at its
full track count, so control signals crossed the macros where the Metal5
straps and the macro's own Metal4 leave no room. Blocking Metal4 over the
macros for signals and setting TopMetal1's capacity to 0.55 gave zero
violations in the fourth iteration.

Extraction found about four times the wire capacitance that placement
estimated on long nets, mostly coupling (``u_diffrot/net10505``, 430 um:
0.098 pF estimated, 0.425 pF extracted). Setup went from -0.015 ns after
the tree to -1.628 ns after routing. One round of repair by sizing and
delay cells after routing recovered part of it.

Figures
-------

============================  ===========  ============  ==========
stage                         setup WNS    hold WNS      cells
============================  ===========  ============  ==========
clock tree (placement RC)     -0.015 ns    +0.219 ns     44,361
global route (estimated RC)   -0.808 ns    +0.300 ns     44,476
detailed route, extracted     -1.628 ns    -0.079 ns
after post-route repair       -0.948 ns    +0.022 ns     44,730
============================  ===========  ============  ==========

Sign-off on this database (``signoff run --only timing,layout``, each
corner alone) gave setup -0.932 ns at the slow corner on 18 of 9,207
endpoints (worst ``u_diffrot/imag_e_i7[5]`` to ``u_diffrot/r_low_q8[23]``),
hold +0.037 ns at the fast corner, 51.9 mW on the full-load workload, and
an IR drop of 0.9 mV with ideal supplies over every TopMetal1 pin. It
failed antenna (three nets at ratios 229 to 276 against 200), clocks
(215 ps of clock-pin slew at the typical corner on five ring registers,
against 150 ps) and electrical (slew, capacitance and fanout, listed in
``signoff/pending``). Placement, grid, macros, routing, parasitics,
corners, power, ir, sdc, constrained and exceptions passed. The logic
checks (size, structure, crossings, equiv, rtl, gatesim) passed on this
netlist too.

What is left
------------

* Setup at the slow corner: the worst paths are multiplier outputs of
  ``demod_diffrot`` that drive 0.35 to 0.42 pF of extracted wire. The
  flow's RC estimate is about a quarter of extraction on these nets, so
  placement and the tree do not see the loads. The repair after routing
  used sizing only.
* Three antenna nets, clock slew on the ring registers, fanout of 16 on the
  root buffers of four gated lane clocks, and the slew of the shared
  drivers on the SRAMs' BIST inputs.
