Pahrump-DEMOD integration notes
===============================

``pahrump_demod`` is a flat hard macro in IHP SG13G2, one instance per
sensing fiber. It sits between the ADC back end on its west side and the
packet framer on its east side, and its configuration ring and scan ports
leave on the south edge. These notes give what the chip needs to place,
feed, clock and time the block. The port behaviour is in the interface
description, and the arithmetic in the specification.

Views
-----

The Makefile builds every view from a clean checkout of the repository.

===========  ==================================================================
view         contents
===========  ==================================================================
GDS          the routed block, standard cells and SRAMs merged
LEF          abstract with outline, pins, pin order, obstructions and each
             pin's antenna gate or diffusion area
Liberty      timing models of the block at the slow corner (1.08 V, 125 C) and
             the fast corner (1.32 V, -40 C)
netlist      final Verilog netlist, with the scan chains stitched
SPEF         parasitics extracted from the routed block
SDC          constraints of the functional mode (``func``) and of scan shift
             (``shift``), written from the routed block
===========  ==================================================================

``make views`` writes release 1.0's views to ``build/views`` and ``make
views-dither`` release 1.1's, from the ECO's database, to
``build/views_dither``. Release 1.1 keeps 1.0's ports, pins, pin order and
outline. ``make views`` writes each Liberty view in an
OpenROAD session with only its own corner loaded, and ``make check-views``
holds them to one port list and one outline. Each mode's SDC is written by OpenSTA from the routed block with
its clock tree built, so every value is resolved, each port budget counts
from a register clock pin inside the block, and the file reads without
this repository. That SDC serves block-level timing with the netlist and
SPEF. Written SDC carries no comments, so the reason for each timing
exception is given in ``constraints/pahrump_demod.sdc``. ``make
check-views`` fails when a view reads or names a file outside the views
folder. The timing models are written
without the SDC's driving cells, so the chip's own drivers apply. Each
input pin's ANTENNAGATEAREA is the gate area of the cells that it drives
inside the block, and each output's ANTENNADIFFAREA that of its driver, so
the chip's antenna check and repair see the gates across the edge. The LEF
of releases 1.0 and 1.1 gives no partial metal areas, and 1.2's does. The README states whether
the run that made the views passed sign-off, and gives the power figures
for idle, K = 4 and full load from the routed netlist.

Timing models
~~~~~~~~~~~~~

=============================  ======  ========================================
Liberty view                   mode    corner
=============================  ======  ========================================
``pahrump_demod_slow.lib``     func    slow: 1.08 V, 125 C (cells and SRAMs),
                                       wires 12% above nominal
``pahrump_demod_fast.lib``     func    fast: 1.32 V, -40 C (cells), -55 C
                                       (SRAMs), wires 12% below nominal
=============================  ======  ========================================

Both models are written with the functional constraints. Releases 1.0 and
1.1 deliver no typical-corner model and no scan-shift model, and their
shift timing at the chip level uses the netlist, the SPEF and the ``shift``
SDC. Release 1.2 adds both (see Release 1.2 below).

Power
-----

The three figures come from the project's power check (``make
check-power``) of the release run, run 06 at commit ``f98c8bc``. It simulates the routed netlist with the
testbench's stimulus, annotates its switching activity over each run's
measurement window, and reads the power with the extracted parasitics at the
typical corner (1.20 V, 25 C). Standard-cell power is the total less the
SRAM macros' own.

=========================================  ===============  ========  ==================
workload (testbench run)                   standard cells   SRAMs     share of full load
=========================================  ===============  ========  ==================
full load (``test=workload``, K = 1,       59.5 mW          10.2 mW   100%
2,048 bins at the minimum interval)
K = 4 (``test=k4``, same pulse length)     27.0 mW          0.8 mW    45.3%
idle (``test=idle``, clocks running,       7.0 mW           0.0 mW    11.8%
words arriving, no trigger)
=========================================  ===============  ========  ==================

The shares are of standard-cell power, against the specification's limits
of 55% at K = 4 and 15% idle. Idle power is mostly the clock tree above the
clock gates (5.5 mW of the 7.0 mW). The sign-off command's own power
figure, over its whole ``test=workload`` run with the SRAMs, is 52.2 mW.

Placement and pins
------------------

The block is a rectangle about 1.6 times as wide as it is high. Its size is
set from the first synthesis as the specification derives it, and the LEF
gives the final outline.

=========================================  ======  ============================
ports                                      edge    place
=========================================  ======  ============================
``core_clk``, ``core_rst_n``, ``adc_*``    west    middle of the edge
``m_axis_*``                               east    middle of the edge
``ring_*``, ``scan_*``                     south   western part of the edge
=========================================  ======  ============================

Signals use Metal1 to Metal5 and TopMetal1, and the block draws nothing on
TopMetal2, so chip routing and the chip grid can cross it on TopMetal2.

The tables below give the pin order along each edge, as the LEF places the
pins. The framer routes to the east edge and the ADC back end to the west
edge. Each offset runs from the block's origin at its lower left corner to
the center of the pin along the edge, that is y on the west and east edges
and x on the south edge. A bus whose bits follow one another at one pitch
is a single row, named from the bit at its first offset to the bit at its
last (``m_axis_tdata[0:63]`` has bit 0 at the first offset and bit 63 at the
last). ``make check-views`` fails when the tables and the LEF differ.

.. include:: pin_order.rst

Clocks and resets
-----------------

==============  ==========  ===================================================
port            value       notes
==============  ==========  ===================================================
``core_clk``    120 MHz     comes in with the ADC data, west edge
``ring_clk``    25 MHz      asynchronous to ``core_clk``, south edge
``core_rst_n``  active low  asynchronous assert, released inside the block
``ring_rst_n``  active low  asynchronous assert, released inside the block
==============  ==========  ===================================================

Each reset must be held low for at least 160 ns with both clocks running.
The block releases each reset through its own synchronizer, so the chip
needs no reset synchronizer of its own for it. The two resets may be
asserted alone or together. Outside a reset, ``ring_clk`` may stop at any
time and ``core_clk`` between pulses, as the specification gives under
Clocks and resets.

The block's port constraints assume these boundary figures, which the chip
must meet:

=============  ====================================================================
ports          the chip provides
=============  ====================================================================
``adc_*``      data at the block pins within 3.75 ns of the ``core_clk`` edge
``m_axis_*``   wire to the framer and its setup within 3.3 ns
``ring_*``     20 ns of the 40 ns ``ring_clk`` period, inputs and outputs alike
``scan_*``     half of the 40 ns shift period
=============  ====================================================================

Output stream and time stamps
-----------------------------

Each bin gives one beat with ``m_axis_tvalid`` high for one cycle, in bin
order, with ``m_axis_tlast`` on the last bin. There is no ``tready``, so the
framer must take a beat in every cycle.

=============  ===========================================
tdata bits     content
=============  ===========================================
[31:0]         phase of the bin, 16 bits of turns and 16 of fraction
[42:32]        bin index
[63:43]        pulse count, 21 bits, wrapping
=============  ===========================================

The latency is 22 ``core_clk`` cycles for every bin and every K. It counts
from the edge at which the block samples the word that closes a bin from
``adc_data`` to the edge at which the framer samples that bin's beat. The
framer can therefore stamp a beat sampled at edge X with the time of edge
X - 22. This holds when the framer samples ``m_axis_*`` with its own
registers on ``core_clk``. A register stage or a clock crossing on the chip
adds to it.

The testbench measures the latency of every beat it checks and fails on
any other value. In the release run (run 06) every beat of every test came 22
cycles after its closing word (``bench_latency_cycles`` 22 and
``bench_latency_spread_cycles`` 0 in the sign-off command's bench check),
and the sustained workload covers K = 1, 2, 4 and 8.

With the trigger word as word 0, a gate delay of D words and full
``adc_valid``, bin 0 closes on word D + K - 1, so its beat is sampled
D + K + 21 edges after the trigger word. The workload's pulses give:

====  ====  ====================================  =============================
K     D     trigger to first beat (cycles)        closing word to beat (cycles)
====  ====  ====================================  =============================
1     3     25                                    22
2     5     28                                    22
4     5     30                                    22
8     5     34                                    22
====  ====  ====================================  =============================

The testbench prints these lines (``first beat: pulse P, K = ...``) in its
``test=workload`` run. Bin b closes K words after bin b - 1, so its beat
comes b * K cycles after the first at full valid.

Configuration ring
------------------

The blocks on a ring are chained from ``ring_out`` to the next block's
``ring_in``, and ``ring_shift``, ``ring_update`` and ``ring_capture`` go
to every block alike. Each block adds 64 bits to the chain. ``ring_out``
comes straight from a flop on ``ring_clk``, so the chip must keep the
``ring_clk`` skew between neighbouring blocks within the hold margin that
the Liberty gives for ``ring_in``. The 20 ns budgets above cover the wire
between two blocks.

Supply
------

The block's supply pins are its vertical TopMetal1 straps, VDD and VSS,
placed as the LEF gives them. The chip's TopMetal2 grid must run across
them and connect to every strap at each crossing. The block draws nothing
on TopMetal2, so those crossings are the only connection, and the chip
grid owns all the TopMetal2 spacing rules there, including the kit's rule
of 5 um between wide TopMetal2 lines running side by side.

The specification's limit of 3% static IR drop on each rail (36 mV at
1.2 V) is shared between the levels, because the chip's drop down to the
block pins and the block's own drop from its pins to the cells add. The
block's sign-off measures its own share, fed at the crossings of an
assumed chip TopMetal2 grid. The chip must keep its drop to the block pins
within what that figure leaves of the 3%, and must cross the straps at
least as densely as the assumed grid.

The assumed grid has horizontal TopMetal2 straps every 300 um, at
y = 150, 450, 750 and 1,050 um from the block's origin, each joined to
every TopMetal1 strap it crosses: 112 feed points on each rail. VDD straps
sit at x = 39.12 + 75.6 k um and VSS straps at x = 25.12 + 75.6 k um.
Fed this way, the block's own static drop on the full-load workload is
2.80 mV (0.23% of 1.2 V) on the worse rail (sign-off on run 06), which
leaves almost all of the 3% to the chip.

The block's fill holds 80,257 of the kit's decap cells in release 1.0
(8,083 ``sg13g2_decap_4`` and 72,174 ``sg13g2_decap_8``), placed after the
last ECO round wherever no routed Metal1 comes near them, and 26
``sg13g2_decap_4`` fewer in release 1.1, whose ECO inverters took their
sites. The Liberty gives them no capacitance. ``make decap-capacitance``
simulates one cell of each kind in ngspice with the kit's own transistor
models and cell netlists (``flow/decap_capacitance``). At the typical corner
(typical models, 1.20 V, 25 C) a ``decap_4`` gives 17.9 fF and a
``decap_8`` 35.5 fF between VDD and VSS, 2.71 nF for the block. The slow
corner (1.08 V, 125 C) gives 2.58 nF and the fast corner (1.32 V, -40 C)
2.81 nF. This is the small-signal capacitance of the transistor gates at
the DC supply, flat from 1 kHz to 1 GHz. It leaves out the cells' own
Metal1 and contacts, the rails, the grid and the N-well junction, which the
kit's netlists do not model. The chip can count it against the current step
when the clock gates open at a trigger. The decaps add about 0.06 mW of
leakage at the typical corner.

Fill
----

The block carries no metal or active density fill. The kit's density
rules fail on the block alone (global Activ and Metal1 to Metal5 density
under 35%, TopMetal1 under 25%, and Metal2 to Metal5 coverage under 25%
in some 800 x 800 um windows, from a DRC run with the density rules on
run 05's GDS), so the chip's fill step must fill the block area together
with the rest of the die.

Scan
----

=================  ===========================================================
port               use
=================  ===========================================================
``scan_mode``      static, low in functional use and high for scan test
``scan_en``        shift enable of every scan flop
``scan_in[7:0]``   chain inputs clocked by ``core_clk``
``scan_in[8]``     chain input clocked by ``ring_clk``
``scan_out[8:0]``  chain outputs, in the order of ``scan_in``
=================  ===========================================================

Scan is full, with mux-D flops, and no chain changes clock. In shift mode
both clocks run at 25 MHz. With ``scan_mode`` high every clock gate is
open, the internal resets follow ``core_rst_n`` and ``ring_rst_n``
directly, and every SRAM enable is held low so shifting never writes a
memory. The SRAMs themselves are not covered by scan, and their BIST
inputs are tied off inside the block.

The scan shift simulation of the release run, run 06 (``make check-scan`` on the
final netlist), traced and shifted every chain:

=====  ===============  ================  ============  =====
chain  input            output            clock         flops
=====  ===============  ================  ============  =====
0      ``scan_in[0]``   ``scan_out[0]``   ``core_clk``  521
1      ``scan_in[1]``   ``scan_out[1]``   ``core_clk``  522
2      ``scan_in[2]``   ``scan_out[2]``   ``core_clk``  522
3      ``scan_in[3]``   ``scan_out[3]``   ``core_clk``  522
4      ``scan_in[4]``   ``scan_out[4]``   ``core_clk``  521
5      ``scan_in[5]``   ``scan_out[5]``   ``core_clk``  522
6      ``scan_in[6]``   ``scan_out[6]``   ``core_clk``  522
7      ``scan_in[7]``   ``scan_out[7]``   ``core_clk``  522
8      ``scan_in[8]``   ``scan_out[8]``   ``ring_clk``  148
=====  ===============  ================  ============  =====

Both releases have these chains. Release 1.1 changes no link of them.

The 4,322 scan flops are every flop of the block. All chains shift
together, so a pattern takes 522 shift cycles, the longest chain, and one
capture cycle. Loading one pattern while the previous one unloads, a test
of P patterns takes about 523 P + 522 cycles at 25 MHz, or 21 us per
pattern.

Dither register in the chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dither register ``u_diffrot.dither8`` lies in chain 3. Where a bit
resets to 1, its flop is a reset-to-0 scan flop that stores the inverse of
the bit, with inverters on its D and Q sides. The chain links from the
flop's own Q, so a 1 shifted into such a position loads a 0 into the
register bit. That is bit 0 in release 1.0, and bits 0, 4, 7, 10, 12, 13,
14, 15, 16, 18, 22, 24, 26 and 29 in release 1.1, whose ECO added the
inverters of the last 13 and left their flops' names (ending in
``$_DFFE_PN0P_``) as they were. Test patterns for 1.1 must be generated
from 1.1's netlist. After a core reset all 31 flops hold 0 in both
releases, so a shift right after a reset reads zeros from them.

The positions count shift cycles from ``scan_in[3]`` and to
``scan_out[3]`` (``python3 tests/scan/scan_shift.py NETLIST --positions
dither8`` on run 06's final netlist, whose chains release 1.1 keeps):

=========  ===========  ===  ================  ================
from       to           bit  stored inverted,  stored inverted,
scan_in    scan_out          release 1.0       release 1.1
=========  ===========  ===  ================  ================
31         492          16   no                yes
32         491          3    no                no
33         490          29   no                yes
34         489          2    no                no
35         488          13   no                yes
65         458          0    yes               yes
131        392          6    no                no
132        391          25   no                no
133        390          28   no                no
134        389          17   no                no
135        388          20   no                no
141        382          12   no                yes
142        381          9    no                no
309        214          14   no                yes
310        213          8    no                no
311        212          11   no                no
312        211          23   no                no
313        210          22   no                yes
326        197          18   no                yes
327        196          15   no                yes
328        195          26   no                yes
329        194          5    no                no
330        193          19   no                no
348        175          30   no                no
349        174          10   no                yes
350        173          4    no                yes
351        172          21   no                no
365        158          24   no                yes
366        157          27   no                no
367        156          1    no                no
368        155          7    no                yes
=========  ===========  ===  ================  ================

Release 1.2
-----------

Release 1.2 is a power-recovery implementation of 1.1, with the same RTL
and function. It keeps 1.1's die, ports, pins, pin order and TopMetal1
supply straps, so the chip's floorplan, its routing to the block's pins and
its TopMetal2 feed points stay as they are. Everything inside the core is
placed, clocked and routed again, so the chip must take these views of 1.2
afresh:

- the timing models, netlist and SPEF, at both corners, and the power
  figures;
- the scan chains, whose order and lengths follow 1.2's placement, so test
  patterns must come from 1.2's netlist;
- the pins' antenna areas, since the nets that cross the block's edge are
  routed again, so the chip's antenna check across the edge must run again;
- the decap capacitance, since 1.2's decaps fill a different layout.

1.2 delivers three timing models more than 1.1, each written in an
OpenROAD session with only its own corner loaded and without the SDC's
driving cells:

================================  =====  ==========================================
Liberty view                      mode   corner
================================  =====  ==========================================
``pahrump_demod_typ.lib``         func   typical: 1.20 V, 25 C, nominal wires
``pahrump_demod_shift_slow.lib``  shift  slow, wires as ``pahrump_demod_slow.spef``
``pahrump_demod_shift_fast.lib``  shift  fast, wires as ``pahrump_demod_fast.spef``
================================  =====  ==========================================

The typical model comes with ``pahrump_demod_typ.spef``. The shift models
use the ``shift`` constraints, with both clocks at 25 MHz and
``scan_mode`` and ``scan_en`` held high.

The LEF of 1.2 also gives each signal pin's partial antenna areas by layer.
From the pin's own layer upwards, each metal figure is the block's metal on
that layer joined to the pin through that layer and the ones below, and
each cut figure is the area of the cuts above it that land on that metal.
The installed OpenROAD writes no antenna data into an abstract, so
``flow/partial_antenna.tcl`` computes them from the routed wires. The LEF
gives no cumulative ratios from inside the block and no side areas.

The clock tree of 1.2 has to hold 1.1's clock arrival at every port
register, so that the boundary arcs stay where the chip timed them. In run
09 it does not yet (424 arcs worse than 1.1's), and 1.2 is not released
until it does. ``make
check-models-power`` compares 1.2's slow and fast models with 1.1's at every
pin and arc, and fails where 1.2 is worse by more than 0.020 ns: a larger
setup or hold constraint, a later clock to output at the slow corner, or an
earlier one at the fast corner. The insertion delays (the earliest and the
latest clock sink of each clock) may move by at most 0.020 ns either way,
because the chip balances its tree to them, and each input pin may load
the chip's driver by at most 5 fF more. It also fails on a pin or arc that
only one release has, and on any change to the VDD and VSS rectangles of
the LEF.

