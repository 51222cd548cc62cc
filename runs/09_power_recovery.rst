Run 09: release 1.2, power recovery
===================================

Release 1.2 implements 1.1's RTL again for lower power (specification,
Release 1.2 power recovery). This record holds the breakdown that the plan
rests on, the trials that chose the tree and placement settings, the first
full build of 1.2, a second build of its ECO, the trials on its port
paths, the release run of all three releases and a trial of a clock tree
that copies 1.1's port paths. The release run gave SIGNOFF PASS for 1.0
and 1.1 and SIGNOFF OPEN for 1.2, whose timing models are still worse than
1.1's at the port paths.

Where 1.1's power goes
----------------------

``make power-breakdown-dither`` on run 08's database of 1.1 (routed
netlist, SPEF, typical corner, the bench windows of ``make check-power``):

==========================================  =========  =======  ======
1.1, standard cells (mW)                    full load  K = 4    idle
==========================================  =========  =======  ======
clock network above the gates               5.267      5.267    5.267
clock gates                                 0.539      0.338    0.147
clock network below the gates               17.367     6.495    0.020
register clock pins                         13.987     6.091    1.123
register internal and output switching      7.033      2.701    0.221
combinational logic                         15.312     6.042    0.191
fill and decap                              0.060      0.060    0.060
total                                       59.565     26.993   7.029
==========================================  =========  =======  ======

By kind at full load, the 1,377 clock buffers draw 19.87 mW, the 105 delay
buffers 2.12 mW, the 4,246 repair buffers 3.89 mW, the 581 hold cells
0.31 mW and the 33,205 synthesized gates 11.26 mW. The differential unit
draws 23.55 mW, 7.12 of them in the tree below its gates. Every buffer that
the tree builder placed is ``sg13g2_buf_16``: the log reads ``Sink buffer
is sg13g2_buf_16`` and ``Characterization buffer is sg13g2_buf_16``, and
1,106 of them, below the gates, draw 14.4 uW each. The full tables, by unit
too, are written by the target to ``build/checks/power_tables_1_1.txt``.

Tree trials
-----------

Each trial ran the clock tree step and its repair on one placement, and
was estimated at that stage with placement parasitics and 1.1's bench
activity reused by instance name (``checks/stage_power.py``). The port
registers are the ``adc_`` capture and ``m_axis_`` launch registers, whose
mean clock arrival 1.1 has at 2.588 ns (slow) and 1.265 ns (fast) at the
same stage.

========  ===============================================  ======  ========  ================
trial     placement and tree                               mW      setup ns  port regs ns
========  ===============================================  ======  ========  ================
1.1       1.0's flow                                       56.8    -0.012    2.588 / 1.265
v0        fresh 1.2 placement, 1.0's tree settings         60.4    -0.876    3.341 / 1.611
v1        v0, root, branch and sink buffers buf_8/buf_4    50.4    -0.904    3.417 / 1.578
v3        v1 with buf_4 branches                           49.6    -0.807    3.851 / 1.744
v4        buf_16 branches, buf_4 sinks                     58.9    -0.770    3.405 / 1.625
v5        buf_8 branches and sinks, buf_16 root            57.7    -0.743    3.451 / 1.630
v9        v0 with gates moved to their registers           58.5    -0.737    2.821 / 1.376
v8        v1 with gates moved                              49.7    -0.666    2.978 / 1.388
v10       v1 with gates copied and moved                   49.5    -0.929    2.571 / 1.219
v11       v3 with gates copied and moved                   48.9    -1.034    2.821 / 1.307
p2        v10, placement without its initial step          50.2    -0.186    2.626 / 1.245
p3        v10, read gates whole, seeded placement          49.7    -0.105    2.616 / 1.238
========  ===============================================  ======  ========  ================

The root buffer decides the power, because the builder uses it for every
branch and leaf below the gates: with it at ``sg13g2_buf_16`` (v4, v5) the
saving is gone whatever the other buffers are. With ``sg13g2_buf_8`` the
clock network falls from 22.2 to about 12 mW. The fresh placement of 1.2
put clock gates far from their registers (``u_diffrot/u_gate8``
598 um from the middle of its 198 registers, which span 1,292 um), so the
deepest trees set the insertion delay, and every other branch was delayed
to match (154 delay buffers). Moving the gates took 0.4 to 0.5 ns off the
port registers' arrival, and copying the wide ones a further 0.4 ns.

The fresh placement also missed the CORDIC's first stage by 0.88 ns with
1.0's own tree settings (v0), 1.6 ns at global route. Its first-stage
registers spread over 700 um, against 117 um in 1.0, so the miss came from
the placement, not from the tree. 1.2 therefore starts global placement
from 1.0's cell positions.

Review
------

A reviewer with no part in the plan found nine faults, PR-6 to PR-14 in
``doc/design_review.rst``. The largest was that the flow's global placement
call centers every cell first, so the first seeded trial (p2) had thrown
the seed away: the placer's counter read ``Odb location = 0  Core center =
37760``, and its gain came from skipping the initial placement, which left
port buffers up to 850 um from their pins. The seed script now wraps the
call, and p3 reads ``Odb location = 37760``. It also checks where the
registers end. On the plan's placement they lie a median 50.8 um from 1.0's
places; with the seeding taken out of a scratch copy they lay 164.4 um away
and the stage stopped::

    [ERROR FLW-0968] Placement seed lost: the registers lie a median 164.4 um from 1.0's places

The reviewer also showed that the stage estimate with reused activity read
1.2's differential unit about 1.7 mW high, because synthesis renumbered its
gates. Each netlist was therefore simulated on its own at the tree stage
(``checks/power_ratios.py --placement``):

===========================  ===========  ===========
at the tree stage            1.1          1.2 (p3)
===========================  ===========  ===========
full load, standard cells    56.825 mW    48.232 mW
clock network                20.356 mW    11.774 mW
K = 4 / full load            45.0%        43.9%
idle / full load             11.0%        8.8%
===========================  ===========  ===========

First full build of 1.2
-----------------------

The first full build ran ``make power`` and the 1.2 configuration of the
sign-off command in a clone at commit ``6dafdfe``, on a copy of run 08's
``build/`` without 1.2's folders, with the ECO changes of commits
``0f191c8``, ``a529136`` and ``eaf59f5`` copied in. Its flow files give the
same database as the flow at this record's commit, which adds only the
seed check (FLW-0967) and a fix of the floorplan check. Two earlier tries
of it are not counted: in one the ECO's first round crashed the resizer
(a segmentation fault in ``rsz::Resizer::stitchTrees`` under the unbuffer
move), and in the other a stale ``make check-floorplan-power`` started a
second ECO loop that wrote the same database as the first.

Stage figures, both corners loaded (``build/flow/runs/power``), against
1.0's run 08:

===========  ================  ================  =================
stage        setup WNS / TNS   hold, fast        port regs (slow)
===========  ================  ================  =================
tree         -0.105 / -0.503   +0.049            2.616 ns
             (1.0 -0.012)      (1.0 +0.047)      (1.0 2.588)
global       -0.911 / -45.8    +0.051            
route        (1.0 -0.708 /     (1.0 +0.007)
             -42.7)
routed       -0.167 / -1.08    -0.054            2.508 ns
             (1.0 -0.151)      (1.0 -0.052)
after ECO    -0.063 / -0.063   +0.034            
===========  ================  ================  =================

The ECO rounds size, swap and clone only. With buffering, round 1 strung
15 ``sg13g2_buf_1`` (``rebuffer19545`` to ``rebuffer19559``) on the
CORDIC's first-stage carry and took setup from -0.167 to -0.693 ns. Sizing
alone moved it by nothing in three rounds, and the targeted round delayed
the clock of 17 CORDIC registers, which left one endpoint,
``g_stage[1].g_carry.y_reg[22]``:

::

    [INFO FLW-0979] ECO: u_atan/g_stage[1].g_carry.y_reg[22]$_DFF_P_/D misses setup by -0.084 ns, but launch slack 0.329 and hold 0.359 leave no room

The decap step with the router's patches replaced no decap and placed
82,710 (1,004,428 um2), and its check found none beside routed Metal1.

The sign-off command on it:

::

    FAIL  slack        38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -0.059861 ns (at least 0), u_atan/g_stage[0].g_carry.x_reg[7]$_DFF_P_/Q to u_atan/g_stage[1].g_carry.y_reg[22]$_DFF_P_/D; 1 of 9257 endpoints miss

The other checks passed, among them electrical, clocks, frozen (ports,
pins, pin order, outline against 1.1's final database), equiv against
1.1's synthesized netlist, rtl (146 of 14,864 compare points rest on random
cycles, all in ``u_diffrot``: the ``p_high_i5`` products and their kin),
LVS, DRC, power, IR drop and both goals, except the faults check and the
record check, which has no 1.2 figures yet:

::

    SIGNOFF FAIL pahrump_demod_power (not signed off): 28 passed; failed: slack, faults, record; not applicable: lock, rebuilt, levels

The command's own figures, against 1.1's of run 08:

=====================================  ===========  ===========
figure                                 1.1          1.2
=====================================  ===========  ===========
setup, func, slow                      +0.045 ns    -0.060 ns
hold, fast                             +0.0155 ns   +0.045 ns
shift setup, slow                      +13.53 ns    +12.77 ns
workload power                         52.23 mW     45.16 mW
power_mw - macro_power_mw (goal 41.6)  46.22 mW     39.15 mW
clock_power_mw (goal 13.1)             18.75 mW     11.78 mW
mean core_clk arrival, slow            2.469 ns     2.558 ns
port registers from the mean           0.481 ns     0.371 ns
clock-pin slew, typical                83 ps        94 ps
IR drop, VDD                           2.80 mV      2.43 mV
placed cells                           45,091       45,102
wire length                            2,101,266    2,084,264 um
DRC, LVS                               0, clean     0, clean
=====================================  ===========  ===========

16 of the 20 faults were caught. ``model_arc_later`` and
``supply_strap_moved`` cannot show their own failure, because the model
comparison fails without them. ``floorplan_routes_on_topmetal2`` found
its check failing on the clean copy too, on a false failure of the
floorplan check (a chain ending on ``u_frontend/stage1_valid``, a pipeline
register whose name holds ``stage1``), which is fixed in this record's
commit. ``clock_gates_open`` stopped Verilator with an internal error
(``V3Localize.cpp:210: AstVarRef not under function``) on 1.2's netlist
with every gate tied open. The pending list carries each of them.

Power of the routed build by ``checks/power_ratios.py`` with the aim
(``make check-power-power`` reads the same):

::

    workload       391.7-69497.2    pass        99.9%    21.105    15.100    14.570    50.775    10.239
    k4            3366.9-72472.5    pass        99.9%     8.866     5.893     7.938    22.697     0.843
    idle          2058.5-35394.5    pass        99.9%     1.337     0.201     3.681     5.219     0.004
    full load: 50.775 mW (at most 53.6 mW) ok
    idle/full load: 10.3% (limit 15%) ok
    k4/full load: 44.7% (limit 55%) ok

==========================================  =========  =========  =========
standard cells, full load (mW)              1.1        1.2        change
==========================================  =========  =========  =========
clock network above the gates               5.267      3.378      -1.889
clock gates                                 0.539      0.611      +0.072
clock network below the gates               17.367     10.519     -6.848
register clock pins                         13.987     13.952     -0.035
register internal and output switching      7.033      7.153      +0.120
combinational logic                         15.312     15.100     -0.212
fill and decap                              0.060      0.062      +0.002
total                                       59.565     50.775     -8.790
K = 4                                       26.993     22.697     -4.296
idle                                        7.029      5.219      -1.810
==========================================  =========  =========  =========

The project's own checks on the build passed: ``make checks`` with 1.2's
results (power ratios with the aim, four-state reset, TopMetal2, gated
flops, scan shift through all nine chains, views with the typical and shift
models and partial antenna areas), and the floorplan check on 1.2's final
database with this record's fix (122 checks, utilization 53.98% of the
2116.80 x 1323.00 um core at the floorplan).

By kind, 1.2 has 1,341 clock buffers (12.40 mW against 19.87), 98 delay
buffers (1.23 against 2.12), 133 clock gates, 626 hold cells and 4,193
repair buffers. The full-load figure is 14.8% below 1.1's, past the aim of
10%.

The boundary does not hold. ``checks/model_compare.py`` fails 1.2's models
against 1.1's in 424 arcs:

::

    slow    ring_capture           setup_rising fall_constraint           2.501     3.875    1.374
    slow    adc_trigger            setup_rising rise_constraint          -1.492    -0.451    1.041
    slow    adc_valid              setup_rising rise_constraint          -1.517    -0.600    0.916
    slow    m_axis_tdata[27]       rising_edge cell_fall @0.001           2.747     3.440    0.693
    slow    scan_in[2]             hold_rising fall_constraint            1.138     1.765    0.627
    slow    ring_clk               max_clock_tree_path cell_rise          2.330     1.915    0.415
    slow    core_clk               min_clock_tree_path cell_rise          1.303     1.492    0.189
    fast    core_clk               max_clock_tree_path cell_rise          1.230     1.226    0.004

The mean clock arrival of the port registers was held (2.616 against
2.588 ns at the tree stage), but the port nets' buffering and single port
registers were not. The high-fanout inputs (``adc_valid``,
``adc_trigger``, ``ring_capture``) reach their loads through slower
buffer trees than in 1.1, and single output registers sit farther from
their pins or later on the tree. The views check passes on 1.2's views,
with its typical and shift models and partial antenna areas on 153 pins.

What the next build needs, before the release run: the port nets and port
registers placed and buffered as in 1.1 (their cells are seeded, but the
buffers that 1.1's placement added are not), the clock of each port
register held to 1.1's, and the CORDIC carry's last 0.06 ns.

Second build of the ECO
-----------------------

The CORDIC miss was read path by path against 1.1. The clock is not the
cause: 1.2 clocks the pair 0.19 ns better than 1.1. The data path along the
same pins is 0.47 ns longer, 0.200 ns of it on the carry's fanout net
``_03129_``, whose buffer ``place14114`` stood 147 um from its driver
``u_atan/_09592_`` (``sg13g2_nand2_2``), so the gate drove the long wire.
1.0's first ECO round had buffered it right beside the gate, which 1.2's
rounds cannot do, and eleven of the path's gates (``sg13g2_nand3_1``,
``sg13g2_nand3b_1``) have no larger size. The targeted round now moves a
buffer on a failing path that stands more than 50 um from the gate that
drives it next to that gate, and keeps 0.3 ns instead of 0.4 of launch
slack for its useful skew, so that ``g_stage[1].g_carry.y_reg[22]`` (0.33 ns
into stage 2) takes a second clock buffer. Both settings are 1.2's alone;
1.0's round 4 rerun with the changed script on its own round 3 gave run 08's
figures line for line.

The ECO rounds ran again, as ``flow/power/power.mk`` runs them at this
record's commit and at 6 threads, on the first build's routed database,
followed by the decaps, the GDS, the views and the sign-off command at this
record's commit:

===========  ================  ============
ECO round    setup WNS         hold, fast
===========  ================  ============
1            -0.171            +0.045
2            -0.171            +0.048
3            -0.169            +0.051
4            +0.065            +0.034
===========  ================  ============

::

    [INFO FLW-0984] ECO: place14114 on the path to u_atan/g_stage[1].g_carry.y_reg[22]$_DFF_P_/D is 147 um from its driver u_atan/_09592_, moved beside it

The sign-off command on the result passes slack, with setup at
+0.072 ns and fast hold at +0.045 ns, and fails only where this is not the
release run or a model comparison is already pending:

::

    FAIL  slack        39 of 40 items passed, 96 s
          fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row pahrump_demod_power:slack:setup/func/slow_1p08V_125C: remove the row
    OPEN  faults       18 of 20 items passed, 742 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL pahrump_demod_power (not signed off): 28 passed; failed: slack, record; open: faults; not applicable: lock, rebuilt, levels

The setup row is removed from the pending list, and so is
``clock_gates_open``, which the faults check now catches (below). The two
faults that stay open are the model comparison's own, which fails without
them (424 arcs, unchanged by the ECO). The goals hold at 39.15 mW
(``power_mw - macro_power_mw``, at most 41.59) and 11.78 mW of clock power
(at most 13.1), and ``make checks`` with 1.2's results passes, at 50.780 mW
of full-load standard-cell power (idle 10.3%, K = 4 44.7%), as does the
floorplan check on the final database. The new cells are two clock buffers
(45,104 placed).

``clock_gates_open`` is caught now. Verilator 5.046 sets a process's
activity flag outside any function when the process begins with a delay,
as the bench's ring clock does, and then stops in V3Localize. On 1.2's
netlist with every gate open, enough ring clock nets read the bench's
``ring_clk`` directly for that process to get a flag of its own.
``checks/power_window.vlt`` makes ``ring_clk`` public, so that the nets
read the port. The clean figures of 1.1 and 1.2 are the same to the last
digit with and without it, and their SAIF files are identical.

Boundary trials
---------------

The port paths were tried on copies of the first build's ECO database
(round 4), each trial as ECO rounds with routing and extraction, then the
slow and fast models and the comparison with 1.1's. None is in the flow;
the scripts are kept on branch ``boundary-rounds``.

=============================================  ========  ===========================
trial                                          arcs      setup / hold fast (ns)
                                               worse     after the trial
=============================================  ========  ===========================
first build, as built                          424       -0.063 / +0.034
each port register's clock moved up its tree   457       -0.064 / -0.144
or delayed by buffers, to 1.1's arrival                  (a second try)
port paths repaired against 1.1's slacks,      627       -0.063 / -0.103
as port budgets, by the resizer
port chains, end cells and scan chain ends     403       -0.043 / +0.033
as in 1.1
the same, then port register clocks moved to   435       -0.043 / -0.123
nearby nets of their domain with buffers
=============================================  ========  ===========================

The clock moves missed their aim after routing. A register moved to
another net was timed from the pins that the net already had, but the
registers that moved to the same early nets loaded them, and after
routing the 208 port registers arrived a median 0.17 ns later than 1.1's
(at most 0.38) and 0.12 ns later than predicted. The first try of the step
ended in a crash of the session after its database was written (a double
free once hundreds of trial buffers had been made and destroyed), so its
timing figures come from a second try with fewer of them. The repair against
1.1's slacks upsized delay cells to win setup and left the ``adc_data``
hold arcs up to 1.0 ns worse. Copying 1.1's port chains and their end cells
(145 ports, with 16 scan chain ends traded for 1.1's registers, and scan
shift still passing on the netlist) cured ``adc_valid``, ``adc_trigger`` and
``ring_out``, but left the clock arrivals and ``ring_capture``, whose path
forks into the copied clock gates' enables.

Two limits stand beyond the port registers. The comparison also holds each
model's insertion delays, the earliest and latest clock sink, to 1.1's
within 0.020 ns either way, and 1.2's earliest ``core_clk`` sink is
0.19 ns later and its latest ``ring_clk`` sink 0.41 ns earlier than 1.1's,
which no port-register edit moves. And ``ring_capture`` and
``ring_update`` fan out through buffer trees into 1.2's gate copies, which
1.1 does not have.

Release run
-----------

Run 09 is one ``make signoff SIGNOFF_FLAGS=--record`` from an empty
``build/`` in a fresh clone at commit ``d0c7c80``, from 01:56 to 07:01
(5 hours 5 minutes, against the plan's four). 1.2's flow was done by
03:35, beside 1.0's; the rest went to the three sign-off runs, one after
another, and the checks after them, which write 1.2's views twice. Trial
runs took up to eight further threads beside it for part of the time. Its
make ended with an error only because ``make check-models-power`` fails.
It built 1.0, the ECO of 1.1 on it and 1.2 beside 1.0's flow, and ran the
three sign-off configurations and the project's checks on each:

::

    SIGNOFF PASS pahrump_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SIGNOFF PASS pahrump_demod_dither: 30 passed; not applicable: lock, rebuilt, levels, record
    SIGNOFF OPEN pahrump_demod_power (not signed off): 29 passed; open: faults; not applicable: lock, rebuilt, levels, record

Release 1.0 and release 1.1 are signed off by the same run, with every
fault caught (10 of 10 and 13 of 13) and every figure equal to run 08's,
so ``--record`` left their rows in ``runs/signoff.csv`` as they were. 1.2's
build repeats the second ECO build above to the last digit (setup
+0.071935 ns, fast hold +0.044878 ns, 45.163 mW of workload power,
39.151 mW without the SRAMs), and its 19 figures are now in
``runs/signoff.csv``. Its faults check stays open on the two faults of the
model comparison, which fails without them:

::

    OPEN  faults       18 of 20 items passed, 822 s
            error model_arc_later: the command fails without the fault: model compare: FAIL, 424 problems against build/views_dither

The lock check compares nothing in a clone outside the project's work
tree, and ``signoff lock`` on main at the run's commit passes (0 of 88
locked files changed). The project's own checks passed on all three
databases (power ratios, four-state reset, TopMetal2, gated flops, scan
shift through all nine chains, views and the floorplan check), except
``make check-models-power``, which fails 1.2 in 424 arcs as before.

Figures of run 09, from the sign-off reports (``build/signoff/*/report.json``)
and the project's checks (``make checks``, the power tables and
``flow/power``'s tree dumps), for 1.1 and 1.2:

==========================================  ==================  ==================
figure                                      1.1                 1.2
==========================================  ==================  ==================
setup, func, slow                           +0.045 ns           +0.072 ns
hold, func, fast / slow                     +0.0155 / +0.158    +0.045 / +0.141
shift setup, slow / hold, fast              +13.53 / +0.0155    +12.77 / +0.051
slew, capacitance, fanout                   no pin over         no pin over
clock-pin slew, typical                     83 ps               94 ps
port registers from the mean arrival        0.481 ns            0.371 ns
mean core_clk arrival, slow / fast          2.469 / 1.080 ns    2.558 / 1.075 ns
core_clk model insertion, slow, min / max   1.303 / 2.754 ns    1.492 / 2.893 ns
full load / K = 4 / idle (standard cells)   59.57 / 26.99 /     50.78 / 22.70 /
                                            7.03 mW             5.22 mW
K = 4 / full load, idle / full load         45.3%, 11.8%        44.7%, 10.3%
workload power, with / without SRAMs        52.23 / 46.22 mW    45.16 / 39.15 mW
clock power (sign-off)                      18.75 mW            11.78 mW
IR drop, VDD                                2.80 mV             2.43 mV
DRC, LVS                                    0, clean            0, clean
registers, clock gates                      4,322, 83           4,322, 133
clock buffers, delay buffers, dummy loads   1,377, 105, 228     1,343, 98, 276
repair buffers, hold cells, tie and port    4,246, 581, 776     4,193, 626, 780
clock levels to a register, core_clk        13 / 16 / 23        14 / 17 / 24
(min / median / max)
placed cells, cell area                     45,091, 714,244     45,104, 683,597
                                            um2                 um2
wire length                                 2,101,266 um        2,084,273 um
==========================================  ==================  ==================

The clock buffers of 1.2 draw 12.41 mW at full load against 1.1's 19.87,
most of the saving: 1.2's tree is as deep as 1.1's, with smaller buffers.
``make power-breakdown-dither`` and ``make power-breakdown-power`` write
the power tables of both releases (``build/checks/power_tables_1_1.txt``
and ``power_tables_1_2.txt``); 1.1's are run 08's to the last digit, and
1.2's differ from the first build's by the second ECO build's two clock
buffers (50.780 against 50.775 mW). At full load, by unit:

=======================  ===========  ===========  ===========
unit (mW, full load)     1.1          1.2          change
=======================  ===========  ===========  ===========
front end                9.563        8.669        -0.894
bin averager             0.962        0.880        -0.082
differential and offset  23.553       20.715       -2.838
CORDIC                   9.032        7.560        -1.472
unwrap                   1.930        1.528        -0.402
lanes                    9.029        7.305        -1.724
control                  4.803        3.666        -1.137
register ring            0.184        0.143        -0.041
top                      0.509        0.314        -0.195
total                    59.565       50.780       -8.785
=======================  ===========  ===========  ===========

In 1.2 the clock network below the gates draws 10.52 mW (1.1: 17.37), the
clock network above them 3.38 (5.27), the register clock pins 13.95
(13.99) and the combinational logic 15.10 (15.31).

A tree on 1.1's port paths
--------------------------

The port registers' arrivals show why no edit of 1.2's tree holds the
arcs. 1.2's ``sg13g2_buf_8`` branches have a higher slow-to-fast ratio
than 1.1's ``sg13g2_buf_16`` ones (2.467 against 2.411 at the port
registers, median), so a register whose clock is moved to 1.1's arrival at
the fast corner still misses at the slow corner by a median 0.06 ns. Only
4 to 13 of 192 port registers could be matched at both corners within
0.020 ns by adding or removing delay. The port registers need 1.1's kind
of clock path, not only its insertion delay.

A trial therefore built 1.2's tree with 1.1's paths to the port registers
copied: the union of the paths from ``core_clk`` to the 208 port registers
and the whole ``ring_clk`` tree, 251 cells at 1.1's places and with 1.1's
loads, with every other register hung under the buffer that it lay under
in 1.1, where 1.2's tree builder works below it. The port chains, end
cells and scan chain ends were copied as in the boundary trials. The
scripts are on branch ``boundary-tree`` (``flow/power/boundary``), run by
hand on 1.2's placement and not in the flow. At the tree stage, with
placement parasitics on both databases (1.1's final one read the same
way), every port register arrives exactly at 1.1's time at both corners,
the ring's sinks too, and the latest ``core_clk`` register
within 0.018 ns of 1.1's after the buffers above 115 late registers were
upsized. Setup is -0.126 ns and hold +0.048 ns at that stage.

The copied paths cost power. In 1.1 they draw 3.72 mW at full load. With
1.2's trees below them, the tree stage reads 50.78 mW at full load against
48.23 for 1.2 as built (51.65 before roots with seven sinks or fewer were
made to drive them directly), so a final figure near 53.3 mW is to be
expected, under the aim of 53.6 but with little room.

Routed without the ECO, the copy does not hold to 0.020 ns:

=====================================  ====================  ================
routed database                        port registers        model comparison
                                       within 0.020 ns of    against 1.1
                                       1.1, slow / fast
=====================================  ====================  ================
1.2 as built (with the ECO)            35 / 67 of 192        424 arcs
copied paths                           69 / 140 of 208       339 arcs
copied paths, 1.1's non-default rule   54 / 202 of 208       271 arcs
on its 60 clock nets that had it,
no hold repair at the inputs
=====================================  ====================  ================

1.2 as built ends its scan chains on other registers than 1.1, so 192 of
its port registers are 1.1's. The ``adc_data`` registers arrive within
0.003 ns of 1.1's in the first
copy, but the ``m_axis_`` registers 0.06 ns late and the ring's up to
0.15 ns late. With the non-default rule on the copied nets that had it in
1.1, the ``m_axis_`` registers are 0.03 to 0.05 ns early and the ring's
spread from -0.10 to +0.04 ns. The cells and loads are 1.1's, so what is
left is the wiring: the router draws the long copied nets on other layers
and with other neighbours than in 1.1. ``ring_capture`` setup stays up to
1.5 ns worse, and the scan outputs up to 0.5 ns, because their paths end
in logic that 1.2 placed and buffered afresh. Holding the arcs to
0.020 ns would take 1.1's wiring of the copied nets as well, and a placed
and buffered copy of the ``ring_capture`` and scan paths, and a full build
with the ECO to see what power is then left.

Checks seen to fail
-------------------

- The seed check, above.
- ``tests/faults/decap_beside_patch.tcl`` on a copy of 1.1's database (which
  has no Metal1 patch, so the fault adds one beside a decap): ``[ERROR
  FLW-0910] ECO: 1 decaps beside routed Metal1``, and the check passes on
  the original.
- ``checks/model_compare.py`` on 1.1's views against 1.0's passes (1,198
  tables, 174 supply shapes) and fails on a clock to output made 0.5 ns
  later, on a moved VDD strap, a removed hold arc, a truncated file and a
  missing ``PIN VSS``.
- The special-shape count of 1.1's routing session (FLW-0934) failed on a
  copy of run 08's edited DEF in which one patch of net ``_00_`` was made
  201 by 155 database units, a size that ``dbSBox`` creation drops
  without an error::

      [ERROR FLW-0934] ECO route: net _00_ has 7 special shapes for 8 wire shapes

- ``eco/dither_reset/ndr_spacing.tcl`` counts the signal shapes within the
  clock tree's non-default spacing: 12 on 3 nets in both 1.0 and 1.1 of run
  08, the same list, and 13 on 4 nets on a scratch copy of 1.0 with one
  Metal3 segment moved to 0.30 um from ``clknet_0_core_clk_root``.
