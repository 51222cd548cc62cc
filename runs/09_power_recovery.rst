Run 09: release 1.2, power recovery
===================================

Release 1.2 implements 1.1's RTL again for lower power (specification,
Release 1.2 power recovery). This record holds the breakdown that the plan
rests on, the trials that chose the tree and placement settings, and the
first full build of 1.2. The release run itself, one ``make signoff`` of all
three releases from an empty ``build/``, has not been made yet.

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
