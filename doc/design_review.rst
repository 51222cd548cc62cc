Pahrump-DEMOD design review
===========================

Before design work the plan was checked against the requirements by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the data path's own hazards. Every fault that could be
shown with a failing case is listed below with its fix. DR-13 to DR-21 were
found later, on the plan's arithmetic and on the changes that followed,
and the specification carries their fixes too.

Testbench runs are runs of ``tb/pahrump_demod_tb.sv``, model checks are in
``model/test_model.py``, and flow runs are recorded in ``runs/``. A cell
marked *planned* names a test that does not exist yet. Model checks are
run with ``python3 model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - An offset estimate without fraction bits has a dead band. At
       g = 10 the update is zero while d - e lies within 512 LSB, so a
       bin seeded at (4096, 0) with a drift of 0.1 rad per pulse sees
       d - e = (-20, 409) and e never moves. The bin's phase then ramps by
       a turn every 63 pulses.
     - high
     - e is held as a 16-bit mantissa with a per-bin exponent s on the
       scale of the product, and the step is dithered so that its
       expected value is exact (see DR-13 and DR-14).
     - testbench run ``drift`` (slow drift at g = 4 and g = 10,
       bit-exact). Model checks ``drift_tracked`` and
       ``constant_offset_tracked``.
   * - DR-2
     - d and r overflow over a region, not at one code. At K = 8 full
       scale, z = p = (32767, 32767) gives d_I = 65,532 at 2^-15, which
       wraps to -4 and points d at pi. A saturated seeding d gives
       r_I = 2^31, which wraps to -2^31.
     - high
     - d and r come from the full products, normalized by a shared power
       of two, rounded and then saturated. The CORDIC takes r times 32 in
       23 bits, room for its gain of 1.65 and the root 2 of a corner.
     - testbench run ``range`` (full scale at K = 8, opposite corners,
       bit-exact). Model checks ``opposite_corners`` and
       ``rounding_and_saturation``.
   * - DR-3
     - Three CORDIC iterations per cycle do not fit. One iteration takes
       2.3 to 2.7 ns at the slow corner, so three need 6.9 to 8.2 ns
       against about 6.9 ns of logic budget.
     - high
     - Eight CORDIC stages of two iterations, the bin sum and the
       quadrant fold in stages of their own. The latency becomes 22
       cycles, one below the bound.
     - flow: placement timing at the slow corner with scan flops, OCV and
       uncertainty, -0.406 ns in run 01 (within 5% of the period)
   * - DR-4
     - The sizing rule can break the K = 4 power limit, because the front
       end runs at every K. At 20 taps the K = 4 ratio is 55.6% and at
       24 taps 57.8%, against 55%.
     - high
     - The tap count lands nearest 32,000 placed cells only among counts
       that keep K = 4 within 55%. A count above 16 needs a routed power
       run first.
     - run 01 gave 43,329 placed cells at 16 taps, so 12 taps were taken,
       which also lowers the front end's K = 4 share. Power script on the
       routed netlist (planned)
   * - DR-5
     - Weak and empty bins lose their angle. A fixed rounding of r leaves
       a bin 20 dB down with r of plus or minus 1, and r = (0, 0) turns
       every micro-rotation the same way, giving 99.9 degrees on the
       seeding pulse and on every pulse after it.
     - medium
     - r is normalized before the CORDIC, and a zero flag forces angle
       zero. atan2(0, 0) = 0 in the specification and the model.
     - testbench run ``range`` (zero bins, bins 20 dB down, seeding angle
       zero). Model checks ``zero_bin``, ``weak_bin_angle`` and
       ``seeding_pulse``.
   * - DR-6
     - One bin scale for every K clips at K = 8. Samples of
       (7,700, 2,800) sum to (61,600, 22,400), clip to (32,767, 22,400)
       and turn the angle from 20.0 to 34.4 degrees.
     - medium
     - The bin value is the sum times 2^G / K, rounded and saturated. At
       G = 0 it is the mean at every K and cannot saturate.
     - testbench run ``range`` (full scale at every K with G = 0 and
       G = 3).
       Model check ``bin_gain_saturation``.
   * - DR-7
     - A write timed from a prefetched read moves away from its data when
       ``adc_valid`` drops in between. A read of bin 9 two words early
       followed by a five-cycle gap fires the write while the offset
       update is still in flight.
     - medium
     - Writes are timed from the bin's close by its own valid bit. The
       read lead counts valid words and the data waits in a holding
       register. The read-after-write margin across pulses is derived in
       the specification.
     - testbench run ``gaps`` (``adc_valid`` gaps in the gate delay,
       mid-bin, on the closing word, between a read and its close, and in
       the drain; one bin at the minimum interval, bit-exact), and RTL
       assertions in ``demod_ctrl`` and ``demod_lane`` on read after
       write
   * - DR-8
     - A stage valid bit behind its own clock gate loads a one and never
       clears it. At N = 4 the output holds bin 3 with ``tvalid`` high
       until the next pulse, and at K = 4 every beat goes out four times.
     - medium
     - Valid bits run ungated, about 30 flops, and the gated share stays
       above 90%.
     - testbench run ``gaps`` (exactly N beats per pulse at N = 1 to 5
       with K = 1 and K = 4, ``tvalid`` low between pulses)
   * - DR-9
     - A second ring update during one long pulse overwrites the holding
       register while the core may be copying it, and mixes old and new
       fields. A pulse of N = 2,048 at K = 8 lasts about 3,400 ring
       cycles.
     - medium
     - An update while one is pending is refused and flagged in the
       status. The core adopts the pending word when it accepts the next
       trigger.
     - testbench run ``ring`` (two updates in one pulse, one
       configuration used, flag read back over the ring)
   * - DR-10
     - In idle the ungated ADC port register keeps sampling noise into the
       filter's newest products, an estimated 3 to 7 points of full-load
       power against a 4-point idle margin.
     - medium
     - The port register's sample outputs are ANDed with (trigger or pulse
       running) ahead of the mixer.
     - flow: idle ratio from the power script on the routed netlist, at
       most 15% (planned)
   * - DR-11
     - The lane budget of 1,800 cells was used by its own registers before
       about 1,270 tie cells on constant macro pins, about 480 hold delay
       cells on SRAM inputs and the transport registers.
     - medium
     - Constant macro pins share their drivers, lanes are budgeted at
       2,200 cells, and hold cells count in the placed total.
     - flow: cell counts by unit at the first synthesis and placement
       (run 01, lanes 2,096 cells for four)
   * - DR-12
     - The floorplan had no slack. Two 512x64 macros and a 40 um gap
       filled 1,609 of 1,610 um, and the rows, channels and band summed to
       1,275.4 um in a 1,275 um core.
     - low
     - The inner rows start 250 um from the west edge, the channels are
       60 um, and every figure is set from the first synthesis by the
       rules in the specification.
     - flow: floorplan check in CI (``make check-floorplan``: macros
       inside the core, halos, pin edges and orientation)
   * - DR-13
     - Normalizing d on every pulse before the offset average gives each
       phasor a length that depends on its angle, so the average leans
       toward some angles. Differentials alternating between 0 and 40
       degrees at constant amplitude gave a false turn every 52 pulses.
     - high
     - Each bin keeps an exponent s beside a 16-bit e, and the average
       takes the product on that scale, so it averages the phasors
       themselves with weights that do not depend on the angle.
     - testbench run ``drift`` (alternating 0 and 40 degrees). Model
       checks ``alternating_differential_g4`` and
       ``alternating_differential_g10``.
   * - DR-14
     - The update's dead band leaves a constant error that the unwrap
       integrates. At g = 10 an offset of 0.006 rad rounds to a zero step
       and is never tracked, so the phase gains a turn in about 1,050
       pulses.
     - high
     - The step is (diff + u) >> g with a dither u in [0, 2^g) from a
       31-bit LFSR, so its expected value is exactly diff / 2^g and no
       dead band is left. A one-LSB step for a zero rounded step was
       tried first in the model, and it still stopped e anywhere in a band
       2^g LSB wide when the input alternates (17.2 degrees for 20 at
       g = 10).
     - testbench run ``drift`` (small constant offset at g = 10). Model
       checks ``constant_offset_tracked`` and ``step_unbiased``.
   * - DR-15
     - Rounding p to 14 bits wraps at positive full scale. v = 32767
       gives 8192, which wraps to -8192, a half-turn jump.
     - high
     - p is saturated after rounding, p = sat14(rnd(v, 2)).
     - testbench run ``range`` (bin values of 32765, 32766 and 32767 in I
       and in Q, each followed by an unsaturated pulse). Model check
       ``p_saturation``.
   * - DR-16
     - The CORDIC's mean error adds up in the unwrap. With 3 guard bits in
       x and y and 4 in z, the angle read +0.08 LSB high on average,
       mostly because z was always even and half-up ties always rounded
       up, so a quiet bin gained a turn in about 800,000 pulses.
     - medium
     - x and y carry 5 guard bits and z 8, which leaves a mean error of
       +0.004 LSB over 100,000 random inputs.
     - model check ``cordic_accuracy``; testbench runs bit-exact against
       the model
   * - DR-17
     - The dithered step leaves e's quantization error in the unwrap as a
       random walk. Each update leaves up to about half an LSB in e,
       which e keeps for about 2^g pulses. With ``|v|`` = 4,000, noise of
       40 LSB and g = 10, the unwrapped phase of 32 bins wandered 2.3 rad
       rms from an exact average after 10,000 pulses.
     - high
     - The window of e moved from [2^12, 2^14) to [2^13, 2^15), which
       halves the relative error (1.4 to 2.7 times less walk in the
       model). The rest needs fraction bits in e that the 64-bit word
       does not have, so it stays open with its figure in the
       specification.
     - model figure (e) in ``model/figures.py``, and the walk against
       g and SNR from ``python3 model/walk_study.py table`` in the
       specification; open item ``offset_walk`` in ``signoff/pending``
   * - DR-18
     - a clipped whenever the bin grew faster than the exponent could
       follow, because s only rose once e had averaged past 2^14. A step
       of G from 0 to 3 at g = 8 clipped a on 428 pulses and left the
       phase 28 rad below an exact average. A bin coming out of a fade
       does the same.
     - high
     - Before each update the estimate is aligned to the pulse's own
       product: s rises at once to s_min = 15 - n and e is shifted with
       it, so a can no longer clip. Renormalization now only lowers s.
     - model checks ``gain_step_aligned`` and ``fade_aligned``;
       testbench runs bit-exact against the model
   * - DR-19
     - The size target is missed by the plan's own figures. At 16 taps
       placement gave 43,329 cells, and 12 taps saves about 2,200, so
       about 41,000 placed cells remain against about 32,000.
     - medium
     - 12 taps were taken, the smallest count accepted. The remaining
       miss sits in the differential unit (18,300 cells against 11,600)
       and stays open with its figure until its multipliers are shared
       or narrowed.
     - run 01 and later runs in ``runs/``; open item ``placed_cells``
       in ``signoff/pending``
   * - DR-20
     - The CORDIC's mean error was only measured over random angles,
       but r sits near angle zero once the offset is removed. Near zero
       the mean error of one operating point ranges from -0.033 to
       +0.041 LSB, a drift of up to 4e-6 rad per pulse.
     - low
     - No change. The figure is stated in the specification. Two more
       iterations would halve it and cost a cycle of the one in reserve.
     - model figure (a3) in ``model/figures.py``
   * - DR-21
     - The reason given for the 160 ns reset length counted three edges
       in one place and four in another, so the margin read as zero.
     - low
     - The specification now counts the three edges that the
       acknowledge needs (120 ns on ``ring_clk``), which leaves one ring
       period at 160 ns. The length is unchanged.
     - testbench run ``handshake`` (a reset of each domain in every cycle
       of a transfer, at 160 ns)

Checked without a fault: the tdata split of 32 + 11 + 21 bits, the minimum
trigger interval, one read and one write per lane every four cycles at
K = 1, the minimum gate delay of three words, the mixer
signs, the macro area of 919,290 um2, the SRAM read path, the
register-to-register, ADC input and stream output budgets, the IR drop of a
TopMetal1 grid, the clock tree fanout of eight and the share of gated
flops.

Release 1.1 ECO
---------------

The plan of the release 1.1 ECO (the dither register's reset value, see
the specification's Release 1.1 ECO section and ``runs/07_dither_eco.rst``)
was reviewed in the same way, from the specification, the interface and the
plan alone. Resets of each domain alone and together, scan shift and
capture, the ring's configuration handshake and every offset gain g were
worked through. No serious fault was found. The minor ones and their fixes
are below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-22
     - The plan said the scan link keeps its 1.0 timing. After the change
       a flop's Q drives only the new inverter and the next scan input,
       so bits 12, 14 and 15 drop from about 24.5 to 9.2 fF and their
       fast-corner clock-to-Q falls by about 33 ps (Liberty), which eats
       into the scan link's hold slack.
     - low
     - Claim withdrawn. The ECO stage prints setup and hold through every
       changed pin before and after the change, with scan_en free, so
       the scan links are included.
     - ECO stage lines FLW-0912, sign-off slack check in mode ``shift``
       at the fast corner
   * - DR-23
     - "The nearest decap" gave no tie-break, so two pins (one flop's D
       and Q, or two scan neighbours) could claim the same decap.
     - low
     - Each decap serves one inverter, pins taken bit by bit, nearest
       first. The stage stops if a pin has no free decap within 30 um.
     - ECO stage (FLW-0914), goals ``cells_removed`` = 26, ``[frozen]``
       placement
   * - DR-24
     - The plan let a decap beside new Metal1 give way to plain fill,
       but the goals allowed exactly 26 removed cells, so the plan's own
       fallback would fail them.
     - low
     - A decap beside new Metal1 now stops the stage, and
       ``nets_rerouted`` is stated as a ceiling. The stage lists the 52
       nets by name.
     - ``eco/dither_reset/decap_check.tcl`` (fault
       ``decap_beside_metal1``), goals
   * - DR-25
     - The specification and the model still gave the reset value as 1,
       and the plan did not say that the 1.1 bench is checked against
       the model with the new value. A one-bit error in the new value
       would have had no test.
     - low
     - The specification gives each release's value (Offset estimate,
       the reset table, Phase walk with 1.1's full table). The 1.1 cases
       come from ``Demod(dither_reset=DITHER_RESET_BALANCED)``.
     - testbench on the patched copy with ``tests/cases_dither``, fault
       ``dither_reset_bit``
   * - DR-26
     - The plan left the hand-off undefined: which views come from the
       ECO database, whether power and IR are measured again, and which
       scan chain positions hold an inverted register bit.
     - low
     - Every view of 1.1 is written from the ECO database, and the 1.1
       sign-off measures power and IR again. The integration notes list
       the chain positions of the dither register, with the inverted
       ones marked.
     - ``make views-dither``, the views check, scan shift on the ECO
       netlist
   * - DR-27
     - The 13 flops keep names that end in ``$_DFFE_PN0P_``, which read as
       reset-to-0, while bit 0's reads ``$_DFFE_PN1P_``.
     - low
     - Names kept, because the frozen placement and clock tree compare
       cells by name. The integration notes state the inversion, and the
       equivalence check maps the flops against the resynthesized 1.1
       RTL.
     - sign-off ``equiv`` and ``rtl`` checks of the 1.1 configuration

Checked without a fault: reset values after each reset alone and together,
what a shift of all zeros and all ones loads, the configuration path, the
first draw at every g (from 1 it is zero at every g), the walk at every g
and bin counts 1 to 256 against random bits, the clock-to-Q and inverter
delays, and the sizes of ``sg13g2_inv_2`` and ``sg13g2_decap_4``.

ECO routing
~~~~~~~~~~~

After run 07 the ECO stage was changed to route only the changed nets,
with every other net held as special wiring (specification, Release 1.1
ECO). The two routing scripts and the specification's paragraph were read
by a reviewer with no part in them, who checked the held geometry against
1.0's wires and the DEF, and the routed nets against the held shapes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-28
     - ``dbWirePathItr`` leaves out the router's patches, so 74,909
       patches on 31,055 held nets were missing in the routing session.
       The new wire of ``u_diffrot/dither_reset_q_14`` ran through the
       Metal3 patch of ``u_diffrot/_00165_``, and three Metal2 gaps of
       0.17 um (0.21 um asked) were left. The router reported nothing,
       because both shapes were fixed.
     - high
     - ``wire_patches.tcl`` reads the patches from the wire's entries.
       The routing session holds them, and the check for nets over the
       new cells and the decap check include them.
     - sign-off ``lvs`` (the short), ``drc``
   * - DR-29
     - A violation that names a clock leaf net (1,367 of the 1,575 clock
       nets have no non-default rule, and the dither flops' leaf runs
       beside their D and Q pins) released it, and it would have been
       routed again as a plain signal, against the plan's unchanged clock
       wiring.
     - high
     - A clock net or a net with a non-default rule is never released.
       A warning names it, and the stage stops if its violation stays.
     - warning FLW-0935 and goal ``nets_rerouted``; no run has named a
       clock net
   * - DR-30
     - The router keeps only the LEF spacing to special wiring. Three
       released neighbours came within 0.22 um of
       ``clknet_0_g_lane[0].u_lane/word_hold_clk`` on Metal3 against the
       rule's 0.42 um. Counted from the DEF, 12 signal shapes on 3 nets
       are that near a clock net in 1.0, and 30 on 6 nets after the ECO.
     - medium
     - In the routing session each held net with the rule also gets its
       segments and patches widened by the rule's extra spacing. The
       count is back to 1.0's 12 shapes on 3 nets.
     - the DEF count, run once on the trial result
   * - DR-31
     - Reports and logs of an earlier run with more rounds stayed in the
       report and routing folders.
     - low
     - The stage deletes the routing folder and the earlier reports
       first.
     - none

Checked without a fault: every held segment (261,740) and via (295,846)
equals 1.0's wire, extensions included, every non-special net outside the
list is held and every listed net is copied, the copy check catches a
wrong layer or via, the rounds end after four and every failure stops the
stage, and nothing depends on file dates.

Release 1.2 power recovery
--------------------------

The plan of release 1.2 (specification, Release 1.2 power recovery) was
checked against the requirements before any layout work. PR-1 to PR-5 are
faults that the plan's first statement had, each with its fix in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PR-1
     - The floorplan script sizes the die from the synthesized area, and
       1.1's core width holds only within about 690 um2 of cell area. One
       more site column gives 2,880,186 um2 of die against the locked
       2,879,540, and any other outline breaks the chip's floorplan.
     - high
     - 1.2 takes 1.1's die and core by their numbers
       (``flow/power/floorplan.tcl``) and keeps the macro, pin and grid
       scripts.
     - frozen ``outline``, ``pins`` and ``pin_order`` against 1.1's final
       database, and the floorplan check in CI
   * - PR-2
     - A new clock tree moves every boundary arc of the hand-off models:
       each ``adc_`` setup and hold arc and each ``m_axis_`` clock to
       output follows the insertion delay to the port registers.
     - high
     - The tree is planned to hold 1.1's insertion delay (P2), and the
       port registers' arrival is compared at every stage.
     - ``make check-models-power``, seen to fail on a later arc
       (fault ``model_arc_later``)
   * - PR-3
     - A new placement restitches the scan chains and changes the pins'
       antenna areas and the decap capacitance, so 1.1's test patterns,
       antenna check and decap figure do not hold for 1.2.
     - medium
     - The integration notes list what the chip must redo for 1.2.
     - integration notes, Release 1.2
   * - PR-4
     - The sign-off command's workload power includes the SRAMs (6.0 of
       1.1's 52.2 mW), which the plan does not move, so a goal on the
       whole figure asks 23% of the cells, and a missed goal gives OPEN.
     - medium
     - The goal is on ``power_mw - macro_power_mw``, at 0.9 times 1.1's
       value from 1.1's report.
     - the goals check of run 09
   * - PR-5
     - ``equiv`` compares the final netlist with ``files.synth``, not with
       the RTL, so a wrong synthesized netlist would pass it.
     - medium
     - ``files.synth`` is 1.1's synthesized netlist, the same as 1.2's
       (equal settings), and ``rtl`` compares the final netlist with the
       RTL, with every point that it leaves undecided listed in the run
       record.
     - ``equiv`` and ``rtl`` in run 09

A reviewer with no part in the plan then read the requirements, the plan and
the scripts, and worked cases through them on the trial databases of the
plan. PR-6 to PR-14 are the faults found, each fixed in the plan and the
scripts before the flow's first full run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PR-6
     - The flow calls global placement with ``-force_center_initial_place``,
       so the seed was discarded: the placer's own count read "Odb
       location = 0, Core center = 37760", and the registers ended a
       median 172 um from 1.0's places, farther than a fresh placement's
       96 um. The gain at the tree came from skipping the initial
       placement alone, and left port buffers up to 850 um from their pins.
     - high
     - ``seed_placement.tcl`` wraps the call, drops the option, seeds the
       cells once the ports are buffered (port buffers at their pins) and
       stops the stage when the registers end a median 75 um or more from
       the seed. The count now reads "Odb location = 37760", and the median
       is 51 um.
     - FLW-0967 and FLW-0968 in every run of ``make power-gp``
   * - PR-7
     - In a clean build the background ``make power`` of ``make signoff``
       needs 1.0's global placement, and started a second one in the same
       folder while the foreground built it.
     - high
     - ``make signoff`` builds 1.0 through global placement before it
       starts 1.2's flow.
     - the release run
   * - PR-8
     - The sign-off command takes all 15 cores by default while 1.2's flow
       runs on 6 beside it.
     - medium
     - 1.0's and 1.1's sign-off runs get ``-j 8`` (``SIGNOFF_JOBS``).
     - the release run
   * - PR-9
     - The plan steered by the mean clock arrival at the port registers,
       while the model comparison fails any one arc that is 0.020 ns worse.
       Models of 1.1 and 1.2 written at the tree stage differ by up to
       1.02 ns (``ring_shift`` setup) and in 370 arcs.
     - high
     - The comparison stays at 0.020 ns, and the plan takes its figures
       from models of the final databases. Arcs that it misses stand in
       the pending list with their figures.
     - ``make check-models-power`` in the release run
   * - PR-10
     - The comparison left out the input pins' capacitance (``ring_capture``
       0.014 to 0.150 pF at the tree stage), the insertion delays, which it
       listed only, and read output arcs out to 2.4 pF.
     - medium
     - Input capacitance may grow by at most 5 fF, insertion delays may
       move by at most 0.020 ns either way, and output arcs are read up to
       0.1 pF, ten times the specification's port load. The shift models
       have no counterpart in 1.1 and are checked only against 1.2's own
       functional models (``checks/views.py``). Outputs that get earlier at
       the slow corner are not judged, because hold is judged at the fast
       corner.
     - ``model_arc_later``, and the comparison of 1.0 with 1.1, which
       passes
   * - PR-11
     - The stage estimate reused 1.1's activity by instance name, but
       synthesis renumbered the differential unit's gates: of 14,839 gates
       with a shared name, 14,770 are other cells. The estimate read 1.7 mW
       high for 1.2.
     - medium
     - Each stage database is now simulated with its own netlist
       (``checks/power_ratios.py --placement``), for 1.1 as for 1.2.
     - the stage figures in the specification
   * - PR-12
     - A copied gate of SRAM read-data registers left the macro's clock
       beside one copy only, and the read path at the tree stage lost up to
       0.71 ns (lane 1's word SRAM, 0.839 ns against 1.49 in 1.1).
     - medium
     - Gates of SRAM read-data registers are not copied.
     - setup at the tree stage; the release run's slack
   * - PR-13
     - Nothing held ``make check-power``'s full-load figure to the 53.6 mW
       aim, so a miss would have passed.
     - low
     - ``--full-load-max`` with the aim in ``flow/power/power.mk``.
     - fault ``power_over_aim``
   * - PR-14
     - The plan said that the leaves are ``sg13g2_buf_4``, but the builder
       placed 1,083 ``sg13g2_buf_8`` below the gates and ``sg13g2_buf_4``
       only in the ungated tree, and it said that every buffer of 1.1's tree
       was ``sg13g2_buf_16``.
     - low
     - The text says what the builder does.
     - the power breakdown of the release run

Checked without a fault: 1.2's die, core, rows, 155 pins, macro places and
62 TopMetal1 straps equal 1.1's; its synthesized netlist equals 1.1's apart
from source paths; the goals' arithmetic; the copies' enable, test enable
and clock connections, their enable timing at the tree stage (worst
0.414 ns setup, 0.225 ns hold) and the gated-flop count; legalization
after the gate moves; the decap step with patches on 1.0's database; and
CI, which 1.2 lengthens by about 6 minutes.
