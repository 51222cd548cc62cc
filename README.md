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

![Layout of run 06: standard cells colored by unit between the eight SRAMs](doc/layout.png)

**Release 1.0: the block passes sign-off.** Run 06, one `make signoff
SIGNOFF_FLAGS=--record` from an empty `build/` in a fresh clone at commit
`f98c8bc`, ended in SIGNOFF PASS in both modes at the slow, typical and
fast corners, and the project's own checks passed with it. Later commits
change documents, tests and report scripts only. `doc/release_notes.rst`
lists what is delivered, what is closed and what stays open, and
`runs/06_clean_run.rst` compares the run with run 05.

The RTL is frozen at commit `6a4b6f8`. The die outline that the 54%
starting utilization gave is 2139.84 x 1345.68 um (2,879,500 um2), with a
core of 2116.80 x 1323.00 um.

## Targets and results

Figures from run 06 (`make signoff SIGNOFF_FLAGS=--record` at commit
`f98c8bc`): the sign-off command's, and the project's own checks where
marked. `runs/signoff.csv` holds the recorded figures, and the runs are
described in `runs/`.

| target | limit | measured | state |
|---|---|---|---|
| throughput at K = 1, 2,048 bins | 1 bin per cycle | 1.0 (bench `test=workload`) | met |
| latency, every bin and K | at most 23 cycles, identical | 22, spread 0 (bench, K = 1, 2, 4 and 8) | met |
| core_clk setup, slow corner, 5% OCV | slack >= 0 | +0.045 ns | met |
| hold, fast corner | slack >= 0 | +0.0155 ns | met |
| scan shift at 25 MHz, both clocks | slack >= 0 | setup +13.53 ns, hold +0.0155 ns | met |
| placed cells | about 32,000 estimated, about 45,000 planned after synthesis (specification, cell count) | 45,065 | above the estimate, at the corrected planned size |
| starting utilization, aspect | 54%, 1.6:1 | 54.0%, core 2116.80 x 1323.00 um (`make check-floorplan`) | met |
| flops behind clock gates | at least 90% | 94.8% (`make check-gating`) | met |
| idle power / full load | at most 15% | 11.8% (`make check-power`, routed netlist, SPEF, typical) | met |
| K = 4 power / full load | at most 55% | 45.3% (same run) | met |
| standard-cell power, full load, K = 4, idle | | 59.5, 27.0 and 7.0 mW over the bench windows (typical), SRAMs apart 10.2, 0.8 and 0.0 mW; the sign-off command's whole workload 52.2 mW with the SRAMs | |
| static IR drop per rail | at most 3% | 0.23% (2.80 mV) on VDD, fed at an assumed chip grid | met |
| clock-pin slew at typical | at most 150 ps | 83 ps at worst | met |
| slew, capacitance and fanout | Liberty's and the kit's limits | no pin over | met |
| signal layers | Metal1 to TopMetal1 | nothing on TopMetal2 (`make check-topmetal2`) | met |
| router DRC, antenna | clean | 0, 0 | met |
| KLayout DRC | clean | 0 markers, main and extra rules (density rules not run) | met |
| LVS | clean | pass | met |
| hand-off views | one port list and outline, standing alone | 153 ports, 2139.84 x 1345.68 um in every view, no outside file, pin tables as the LEF (`make check-views`) | met |

Open items that the command does not judge stand in `signoff/pending`:
mutant 102 is undecided, and the offset estimate's phase walk and its
dither's share of it are given in the specification with their causes.

## Sign-off

The machine's `signoff` command is the project's sign-off, and only its
SIGNOFF PASS signs the block off. `signoff/pahrump_demod.toml` configures it
and includes the locked limits. Open items stand in `signoff/pending`, with
the project's own rows (keys without a colon) for targets that the command
does not judge.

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

The SDC sets no slew limit on clock paths, so the command's own clock-pin
slew check (150 ps at the typical corner) is the only one.

Three mutants of the control survive the testbench, within the mutants
check's thresholds. No legal use was found in which any of them shows at
the ports, so `tests/mutants/prove.sh` builds an equivalence harness for
them instead of a test. It proves mutant 23 equivalent at the ports with
`scan_mode` low, and mutant 108 with the invariants it needs, assuming no
core reset in the one cycle in which only the mutant defers a write. It
finds counterexamples for three planted visible changes. Mutant 102 stays
undecided (property directed reachability reached frame 35 in 22 minutes)
and stands in `signoff/pending`.

## Tools

The build needs these installed tools: `signoff` (the sign-off command),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with
numpy and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Use

The test command is `make ci`, which `.ci/run` calls. It checks that the
committed test cases are what the model generates, runs the sign-off
command's lock, design, bench, coverage and mutants checks, the flow through
global placement, the constraint checks in every mode, the early sign-off run
on the placed database and the floorplan check.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `gp`, `place`, `cts`, `route`, `finish` | the flow up to that stage, in `build/flow` |
| `make eco` | three timing and antenna repair rounds on the routed database, a round that sizes drivers near their capacitance limit and delays the clock of registers that still miss setup, then decap cells in the fill |
| `make views` | GDS, LEF with the pins' antenna areas, slow and fast Liberty, netlist, SPEF, and each mode's SDC written from the routed block, in `build/views` |
| `make signoff` | every stage, the ECO, the views, the sign-off command, the project's own checks, the cell census and the layout picture (`SIGNOFF_FLAGS=--record` records the figures) |
| `make checks` | power ratios, four-state reset, TopMetal2, gated flops, scan shift, views and pin order |
| `make cell-census` | synthesized cells by unit and the back end's additions by kind, in `build/flow/runs/cell_census.txt` |
| `make layout-picture` | `doc/layout.png` from the final database, cells colored by unit |
| `make ci` | the continuous-integration checks above |

A stage reruns when the content of its inputs changes. From a clean clone,
`make signoff` takes about two hours on 8 threads (113 minutes in run 06).

## Repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | the testbench, its cases generated from the model, the scan test, planted faults and the mutant proofs |
| `model/` | the bit-exact Python reference model, its checks and its accuracy figures |
| `constraints/` | SDC by mode (`func`, `shift`, and the flow's) |
| `flow/` | ORFS settings and our floorplan, pin, grid, scan, tie, clock-tree and repair scripts |
| `checks/` | the project's own checks of targets the sign-off command does not measure |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes with the generated pin order, design review and release notes |
| `runs/` | the table of runs and a record of each run that decided something |
