Run 03: timing and antenna ECO on the routed database
=====================================================

Run 02 left setup at -0.932 ns on 18 endpoints, because its repair after
routing could only size cells, and three antenna nets. ``flow/eco.tcl`` is
one repair round on the routed and filled database (``make eco``, commit
``8390496``): it reads the extracted SPEF of each corner, removes the fill,
repairs setup with unbuffering, sizing, swapping, buffering and cloning
(0.05 ns margin, at most 2% new buffers), repairs hold with a 0.05 ns
margin, legalizes only the new and resized cells, routes the 756 touched
nets again incrementally, runs up to three antenna passes, fills and
extracts again.

::

    [INFO FLW-0971] ECO round 1, before: setup -0.948 (slow), hold 0.022 (fast) 0.088 (slow), 3 antenna nets
    [INFO FLW-0972] ECO round 1: 756 nets routed again
    [INFO ANT-0002] Found 4 net violations.  ->  [INFO GRT-0015] Inserted 5 diodes.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The round added 70 buffers, removed 2, resized 13, swapped 29 pins and
inserted 6 diodes. A second round in the same session crashed OpenROAD in
``global_route -end_incremental`` (signal 11), so the script runs one round
a session.

==============================  ===========  ===========
figure (sign-off)               run 02       run 03
==============================  ===========  ===========
setup WNS, slow                 -0.932 ns    -0.082 ns
setup endpoints missing         18           4
hold WNS, fast                  +0.037 ns    +0.036 ns
antenna nets                    3            0
router DRC                      0            0
cells                           44,730       44,809
power, full load (typical)      51.88 mW     51.89 mW
==============================  ===========  ===========

The four remaining endpoints are all in the first CORDIC stages
(``u_atan/g_stage[0]`` to ``g_stage[1]``, the carry chain of two
iterations). Repair estimated them at -0.20 ns from global-route
parasitics, and extraction gave -0.08 ns, so a further automatic round is
unlikely to converge. Sizing that carry path by hand, or carry-save x and y
between the two iterations in the RTL, is the next step.

Not changed by the ECO and still open: the clock-pin slew of five ring
registers at the typical corner, and the slew, capacitance and fanout
misses listed in ``signoff/pending``. KLayout DRC (main and extra rules,
57 minutes; density not checked) and LVS passed on the ECO's GDS, as they
had on run 02's.

A second round, meant for the 21 clock buffers that drive 16 sinks, the
ring leaf with 215 ps of slew and the signal slew and capacitance misses,
did not complete. Buffers added to clock nets after the SPEF was read left
the parasitics estimator inconsistent (EST-0104 in ``repair_design`` and
again in ``insert_buffer`` after 18 of 21 splits), ``insert_buffer`` with
load pins crashed the legalizer until ``check_placement`` ran first, and
``sta::max_fanout_violation_count`` crashed OpenROAD. The next attempt
should make the clock edits and their incremental route in one session with
no parasitics estimate, and the repairs in a second session. No script of
that round is kept.
