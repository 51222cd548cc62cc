# Pahrump-DEMOD

Pahrump-DEMOD is the heterodyne phase demodulator of a distributed acoustic
sensing interrogator, hardened as one flat block (`pahrump_demod`) in IHP
SG13G2 at 120 MHz. Each `core_clk` cycle it takes four 14-bit ADC samples,
mixes the quarter-rate beat to baseband, filters and decimates by four
(12-tap filter), sums K samples into each range bin, forms the pulse-to-pulse
differential phasor, removes a tracked per-bin offset, takes the angle with a
CORDIC and adds it into a 32-bit per-bin phase. One AXI4-Stream beat per bin
leaves on the east edge, 22 cycles after the ADC word that closes the bin.
Eight single-port SRAMs hold the per-bin state.

![Layout of release 1.1 (runs 08 and 09): standard cells colored by unit between the eight SRAMs](doc/layout.png)

**Release 1.1 is release 1.0 with one functional ECO: the dither register
of the offset estimate resets to 0x2545F491 instead of 1**, which removes
the extra phase walk that the old value gave at some bin counts. The
change is a patch of the RTL and testbench in `eco/dither_reset/` and a
scripted stage on 1.0's final database that adds 26 inverters on decap
sites and routes only the nets that they change.
**Release 1.2, a lower-power implementation of 1.1 for the same die and
pins, is in development and not signed off.**

Run 09, one `make signoff SIGNOFF_FLAGS=--record` from an empty `build/`
in a fresh clone at commit `d0c7c80`, built all three releases and ran
their sign-off configurations and the project's checks:

    SIGNOFF PASS pahrump_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SIGNOFF PASS pahrump_demod_dither: 30 passed; not applicable: lock, rebuilt, levels, record
    SIGNOFF OPEN pahrump_demod_power (not signed off): 29 passed; open: faults; not applicable: lock, rebuilt, levels, record

**Releases 1.0 and 1.1 are signed off**, with every figure equal to run
08's. Release 1.2 meets timing, both power goals and the project's aim
(50.8 mW at full load against 1.1's 59.6, 14.8% less), but its timing
models are worse than 1.1's at the port paths in 424 arcs
(`make check-models-power`), so it is no drop-in replacement yet, and the
two faults of that comparison stay open. `runs/09_power_recovery.rst`
gives the power breakdown, the plan's trials, run 09 and a trial that
copies 1.1's clock paths to the port registers.
`doc/release_notes.rst` lists what each release delivers and what stays
open, and `runs/07_dither_eco.rst` and `runs/08_dither_route.rst` hold
1.1's ECO and its routing.

The RTL of 1.0 is frozen at commit `6a4b6f8` and locked, and 1.1 differs
from it only by the patch. The die outline that the 54% starting
utilization gave is 2139.84 x 1345.68 um (2,879,500 um2), with a core of
2116.80 x 1323.00 um, in all three releases.

## Targets and results

Figures of run 09 (commit `d0c7c80`) for all three releases: the sign-off
command's, and the project's own checks where marked. Those of 1.0 and
1.1 equal runs 06 to 08's. The state column judges the signed-off releases;
1.2 meets every row but is not signed off (see above).
`runs/signoff.csv` holds the recorded figures of the three configurations,
and the runs are described in `runs/`.

| target | limit | release 1.1 (run 09) | release 1.0 (run 09) | release 1.2 (run 09, not signed off) | state |
|---|---|---|---|---|---|
| throughput at K = 1, 2,048 bins | 1 bin per cycle | 1.0 (bench `test=workload`) | 1.0 | 1.0 | met |
| latency, every bin and K | at most 23 cycles, identical | 22, spread 0 (bench, K = 1, 2, 4 and 8) | 22, spread 0 | 22, spread 0 | met |
| core_clk setup, slow corner, 5% OCV | slack >= 0 | +0.045 ns | +0.045 ns | +0.072 ns | met |
| hold, fast corner | slack >= 0 | +0.0155 ns | +0.0155 ns | +0.045 ns | met |
| scan shift at 25 MHz, both clocks | slack >= 0 | setup +13.53 ns, hold +0.0155 ns | setup +13.53 ns, hold +0.0155 ns | setup +12.77 ns, hold +0.051 ns | met |
| phase walk, g = 10, 40 dB, 32 bins, after 1,000 / 10,000 pulses | as an independent dither, 0.18 / 1.22 rad, within the 6% scatter of ten runs | 0.17 / 1.27 rad | 0.34 / 1.66 rad | as 1.1 (same RTL) | met in 1.1 |
| placed cells | about 32,000 estimated, about 45,000 planned after synthesis (specification, cell count) | 45,091 | 45,065 | 45,104 | above the estimate, at the corrected planned size |
| starting utilization, aspect | 54%, 1.6:1 | 54.0%, core 2116.80 x 1323.00 um (`make check-floorplan-dither`) | the same (`make check-floorplan`) | 54.0% of 1.1's core (`make check-floorplan-power`) | met |
| flops behind clock gates | at least 90% | 94.8% (`make check-gating`) | 94.8% | 94.8% | met |
| idle power / full load | at most 15% | 11.8% (`make check-power`, routed netlist, SPEF, typical) | 11.8% | 10.3% | met |
| K = 4 power / full load | at most 55% | 45.3% (same run) | 45.3% | 44.7% | met |
| standard-cell power, full load, K = 4, idle | | 59.6, 27.0 and 7.0 mW over the bench windows (typical), SRAMs apart 10.2, 0.8 and 0.0 mW; the sign-off command's whole workload 52.2 mW with the SRAMs | 59.5, 27.0 and 7.0 mW, SRAMs 10.2, 0.8 and 0.0 mW | 50.8, 22.7 and 5.2 mW, SRAMs 10.2, 0.8 and 0.0 mW; workload 45.2 mW with the SRAMs, 39.2 without (goal at most 41.6) | |
| static IR drop per rail | at most 3% | 0.23% (2.80 mV) on VDD, fed at an assumed chip grid | 0.23% (2.80 mV) | 0.20% (2.43 mV) | met |
| clock-pin slew at typical | at most 150 ps | 83 ps at worst | 83 ps | 94 ps | met |
| slew, capacitance and fanout | Liberty's and the kit's limits | no pin over | no pin over | no pin over | met |
| signal layers | Metal1 to TopMetal1 | nothing on TopMetal2 (`make check-topmetal2`) | the same | nothing on TopMetal2 | met |
| router DRC, antenna | clean | 0, 0 | 0, 0 | 0, 0 | met |
| KLayout DRC | clean | 0 markers, main and extra rules (density rules not run) | 0 markers | 0 markers | met |
| LVS | clean | pass | pass | pass | met |
| hand-off views | one port list and outline, standing alone | 153 ports, 2139.84 x 1345.68 um in every view, no outside file, pin tables as the LEF (`make check-views`) | the same | the same, with typical and shift models (`checks/views.py --models`) | met |
| boundary timing against 1.1 (1.2 only) | no arc of the slow and fast models worse than 1.1's by over 0.020 ns, insertion delays within 0.020 ns | | | 424 arcs worse, up to 1.37 ns (`make check-models-power`) | missed in 1.2 |
| ECO: cells added, removed, moved, resized | 26, 0, 0, 0 (plan) | 26, 0, 0, 0; the 26 decaps whose sites the inverters took are fill, which the figures leave out |   | | met |
| ECO: nets rerouted | at most 104 (plan) | 62: the 52 changed nets and 10 neighbours (run 07: 108) |   | | met |

Open items stand in `signoff/pending`, by release, as the project's own
rows. Mutant 102 is undecided in every release, and the offset estimate's
phase walk is given in the specification for each release. 1.0's list
keeps the dither correlation that 1.1 removes. 1.2's list holds the model
comparison's miss and its two faults, which cannot fail on their own while
the comparison fails without them.

## Sign-off

The machine's `signoff` command is the project's sign-off, and only its
SIGNOFF PASS signs the block off. `signoff/pahrump_demod.toml` configures it
for release 1.0, `signoff/pahrump_demod_dither.toml` for release 1.1 and
`signoff/pahrump_demod_power.toml` for release 1.2.
Both include the locked limits unchanged. The 1.1 configuration reads the
patched RTL, proves the ECO's netlist against the resynthesized patched RTL,
and holds ports, pins, pin order, outline, clock tree and placement frozen
against 1.0's final database, with goals on the cells and nets that the
ECO may change. Open items stand in `signoff/pending`, with the project's
own rows (keys without a colon) for targets that the command does not
judge.

The project's own checks cover the targets that the command does not
measure. Each is run by `make signoff` and is seen to fail on a planted
fault, under a `[[fault]]` entry that the command's faults check runs:

| check | target | fault |
|---|---|---|
| `make check-power` | idle and K = 4 power as shares of full load | `clock_gates_open` |
| `make check-gating` | share of flops behind clock gates | `flops_ungated` |
| `make check-floorplan` | utilization, outline and pins by edge | `floorplan_routes_on_topmetal2` |
| `make check-reset` | no control output unknown after reset (four-state) | `tvalid_unreset` |
| `make check-scan` | a pattern through every scan chain, no bit lost | `scan_chain_cut` |
| `make check-views` | the hand-off views agree on ports, outline, arcs and corners | `fast_view_from_slow` |
| `make check-views` | no view reads or names a file outside the views folder | `views_sdc_copied` |
| `make check-views` | the pin tables of the integration notes are the LEF's | `pin_order_edited` |
| `make check-topmetal2` | nothing of the block on TopMetal2 | `topmetal2_straps` |
| 1.1 bench on the patched copy | the new reset value, bit for bit | `dither_reset_bit` |
| `eco/dither_reset/decap_check.tcl` | no decap beside the ECO's new Metal1 | `decap_beside_metal1` |
| `make decap-capacitance` | the decap cells' capacitance from the kit's models | `decap_cell_unknown` |
| `make check-models-power` | 1.2's timing models and supply pins against 1.1's, 0.020 ns, 5 fF | `model_arc_later`, `supply_strap_moved` |
| `checks/views.py --models` | 1.2's typical and shift models, partial antenna areas | `typ_view_from_slow`, `shift_view_missing`, `partial_antenna_dropped` |
| `make check-power-power` | 1.2's full-load standard-cell power at most 53.6 mW | `power_over_aim` |
| `eco/dither_reset/decap_check.tcl` on 1.2 | no decap beside a routed Metal1 patch | `decap_beside_patch` |

Each check runs on every release's database (`make checks` for 1.0, and
the same targets with the release's results in `make signoff-dither` and
`make signoff-power`), and the 1.1 and 1.2 configurations repeat every
fault of 1.0 on their own databases.

The SDC sets no slew limit on clock paths, so the command's own clock-pin
slew check (150 ps at the typical corner) is the only one.

Three mutants of the control survive the testbench, within the mutants
check's thresholds. No legal use was found in which any of them shows at
the ports, so `tests/mutants/prove.sh` builds an equivalence harness for
them instead of a test. It proves mutant 23 equivalent at the ports with
`scan_mode` low, and mutant 108 with the invariants it needs, assuming no
core reset in the one cycle in which only the mutant defers a write. It
finds counterexamples for three planted visible changes. Mutant 102 stays
undecided (property directed reachability reached frame 83 in 179 minutes)
and stands in `signoff/pending`.

## Tools

The build needs these installed tools: `signoff` (the sign-off command),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with
numpy, GNU patch, ngspice (for `make decap-capacitance` only) and the IHP
SG13G2 PDK under `$PDK_ROOT`.

## Use

The test command is `make ci`, which `.ci/run` calls. It checks that the
committed test cases of both releases are what the model generates, runs
the sign-off command's lock, design, bench, coverage and mutants checks for
1.0 and, on the patched copy, for 1.1, the flow through global placement,
the constraint checks in every mode, the early sign-off run on the placed
database and the floorplan check.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `gp`, `place`, `cts`, `route`, `finish` | the flow up to that stage, in `build/flow` |
| `make eco` | three timing and antenna repair rounds on the routed database, a round that sizes drivers near their capacitance limit and delays the clock of registers that still miss setup, then decap cells in the fill |
| `make views` | 1.0's GDS, LEF with the pins' antenna areas, slow and fast Liberty, netlist, SPEF, and each mode's SDC written from the routed block, in `build/views` |
| `make eco-dither-rtl` | the 1.1 patch applied to a copy of `rtl/` and `tb/` in `build/eco/dither_reset` |
| `make synth-dither` | synthesis of the patched RTL, the reference of the 1.1 equivalence check |
| `make eco-dither` | the 1.1 ECO stage on 1.0's final database, and its GDS |
| `make views-dither` | 1.1's views from the ECO's database, in `build/views_dither` |
| `make signoff-dither` | the 1.1 synthesis, ECO, views, sign-off command and project checks |
| `make signoff` | every stage, 1.0's ECO, views, sign-off command and project checks, the cell census, the decap capacitance, then `signoff-dither` and the layout picture (`SIGNOFF_FLAGS=--record` records the figures) |
| `make decap-capacitance` | the decap cells' capacitance in ngspice at each corner, with the counts of 1.0's decap step |
| `make checks` | power ratios, four-state reset, TopMetal2, gated flops, scan shift, views and pin order |
| `make cell-census` | synthesized cells by unit and the back end's additions by kind, in `build/flow/runs/cell_census.txt` |
| `make layout-picture` | `doc/layout.png` from 1.1's final database, cells colored by unit |
| `make ci` | the continuous-integration checks above |

A stage reruns when the content of its inputs changes. From a clean clone,
`make signoff` takes about three hours on 8 threads (172 minutes in run 08,
of which release 1.0 took about two).

## Repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL of release 1.0, one module per file (locked) |
| `eco/` | release 1.1's patch of the RTL and testbench, its design file and make fragment, and the ECO stage |
| `tb/`, `tests/` | the testbench, its cases for each release generated from the model, the scan test, planted faults and the mutant proofs |
| `model/` | the bit-exact Python reference model, its checks and its accuracy figures |
| `constraints/` | SDC by mode (`func`, `shift`, and the flow's) |
| `flow/` | ORFS settings and our floorplan, pin, grid, scan, tie, clock-tree, repair and decap scripts, and the decap capacitance deck |
| `checks/` | the project's own checks of targets the sign-off command does not measure |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes with the generated pin order, design review and release notes |
| `runs/` | the table of runs and a record of each run that decided something |
