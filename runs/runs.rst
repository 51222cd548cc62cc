Runs
====

Each row is one run of the flow on the full-size design. Setup is at the
slow corner, hold at the fast corner unless marked, both from the flow's
own timing (placement parasitics before routing). A record of each run
that decided something is beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells
     - core area (um2)
   * - 01 (``01_first_placement.rst``)
     - 5d20a60
     - detailed placement
     - -0.406
     - -4.609
     - -0.704 (slow, before tree)
     - 0 (trial global route)
     - not routed
     - 43,329
     - 2,813,600
   * - 02 (``02_first_route.rst``)
     - 6a28c09
     - routed, GDS
     - -0.932 (sign-off)
     - -3.79 (sign-off)
     - +0.037 (sign-off, fast)
     - 0
     - 0 (router), 3 antenna nets
     - 44,730
     - 2,800,526
   * - 03 (``03_eco.rst``)
     - 8390496
     - ECO on routed, GDS
     - -0.082 (sign-off)
     - -0.196 (sign-off)
     - +0.036 (sign-off, fast)
     - 0
     - 0 (router), 0 antenna nets
     - 44,809
     - 2,800,526
   * - 04 (``04_closure.rst``)
     - 0060db5
     - clean build, three ECO rounds, GDS
     - -0.047 (sign-off)
     - -0.074 (sign-off)
     - +0.015 (sign-off, fast)
     - 0
     - 0 (router), 0 antenna nets
     - 45,036
     - 2,800,526
   * - 05 (``05_targeted_eco.rst``)
     - 8aa84e3
     - fourth ECO round on run 04, GDS
     - +0.045 (sign-off)
     - 0 (sign-off)
     - +0.015 (sign-off, fast)
     - 0
     - 0 (router), 0 antenna nets
     - 45,065
     - 2,800,526
   * - 06 (``06_clean_run.rst``)
     - f98c8bc
     - clean build, four ECO rounds, decaps, GDS, SIGNOFF PASS
     - +0.045 (sign-off)
     - 0 (sign-off)
     - +0.015 (sign-off, fast)
     - 0
     - 0 (router, KLayout), 0 antenna nets
     - 45,065
     - 2,800,526
   * - 1.1 ECO, first complete run (``07_dither_eco.rst``)
     - e90f933
     - dither reset ECO on run 06's database, GDS; frozen, goals and faults failed
     - +0.045 (sign-off)
     - 0 (sign-off)
     - +0.012 (sign-off, fast)
     - 0
     - 0 (router, KLayout), 0 antenna nets
     - 45,091
     - 2,800,526
   * - 07 (``07_dither_eco.rst``)
     - 2f3bda4
     - clean build of 1.0 and the 1.1 ECO, GDS; 1.0 SIGNOFF PASS, 1.1 SIGNOFF OPEN (nets_rerouted)
     - +0.045 (sign-off, both)
     - 0 (sign-off, both)
     - +0.0155 (1.0), +0.0117 (1.1) (sign-off, fast)
     - 0
     - 0 (router, KLayout), 0 antenna nets
     - 45,065 (1.0), 45,091 (1.1)
     - 2,800,526
   * - 1.1 routing trials (``08_dither_route.rst``)
     - b3e6101, then working copies
     - the ECO stage with held nets on run 07's database of 1.0; LVS short (patches), then clean
     - +0.045 (sign-off)
     - 0 (sign-off)
     - +0.0155 (sign-off, fast)
     - 0
     - 0 (router, KLayout), 0 antenna nets
     - 45,091
     - 2,800,526
   * - 08 (``08_dither_route.rst``)
     - 9308ea7
     - clean build of 1.0 and the 1.1 ECO with held nets, GDS; 1.0 SIGNOFF PASS, 1.1 SIGNOFF FAIL on a stale pending row, then SIGNOFF PASS at bb184d6
     - +0.045 (sign-off, both)
     - 0 (sign-off, both)
     - +0.0155 (sign-off, fast, both)
     - 0
     - 0 (router, KLayout), 0 antenna nets
     - 45,065 (1.0), 45,091 (1.1)
     - 2,800,526
   * - 09, first 1.2 build (``09_power_recovery.rst``)
     - 6dafdfe with the ECO changes of a529136 and eaf59f5
     - release 1.2 alone, flow to GDS and views, sign-off command, power check
     - -0.060 (sign-off)
     - -0.060 (sign-off)
     - +0.034 (flow, fast)
     - 0
     - 0 (router), DRC and LVS passed
     - 45,102
     - 2,800,526

