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

![Layout of run 05: eight SRAMs in four rows around the center band, Metal2 and Metal3 shown](doc/layout.png)

**The block passes sign-off.** Run 05's whole sign-off run, in both modes
at the slow, typical and fast corners, ended in SIGNOFF PASS, and the
project's own checks all passed. A fourth ECO round closed the last setup
and capacitance misses of run 04 (`runs/05_targeted_eco.rst`). Items that
the command does not judge stay open in `signoff/pending` with their
figures: the placed cell count (45,065 against about 32,000), the phase walk
of the offset estimate and the correlation of its dither, two undecided
mutants, and a locked cell limit twice the specification's count.

The RTL is frozen at commit `6a4b6f8`. The die outline that the 54%
starting utilization gave is 2139.84 x 1345.68 um (2,879,500 um2), with a
core of 2116.80 x 1323.00 um.

## Targets and results

Figures from run 05 (`make signoff SIGNOFF_FLAGS=--record` at commit
`4b02465`): the sign-off command's, and the project's own checks where
marked. `runs/signoff.csv` holds the recorded figures, and the runs are
described in `runs/`.

| target | limit | measured | state |
|---|---|---|---|
| throughput at K = 1, 2,048 bins | 1 bin per cycle | 1.0 (bench `test=workload`) | met |
| latency, every bin and K | at most 23 cycles, identical | 22, spread 0 (bench) | met |
| core_clk setup, slow corner, 5% OCV | slack >= 0 | +0.045 ns | met |
| hold, fast corner | slack >= 0 | +0.0155 ns | met |
| scan shift at 25 MHz, both clocks | slack >= 0 | setup +13.53 ns, hold +0.0155 ns | met |
| placed cells | about 32,000 estimated, about 45,000 planned after synthesis (specification, cell count) | 45,065 | above the estimate, at the corrected planned size |
| starting utilization, aspect | 54%, 1.6:1 | 54.0%, core 2116.80 x 1323.00 um (`make check-floorplan`) | met |
| flops behind clock gates | at least 90% | 94.8% (`make check-gating`) | met |
| idle power / full load | at most 15% | 11.7% (`make check-power`, routed netlist, SPEF, typical) | met |
| K = 4 power / full load | at most 55% | 45.3% (same run) | met |
| full-load standard-cell power | | 59.5 mW over the bench's window (typical); the sign-off command's whole workload 52.2 mW with the SRAMs | |
| static IR drop per rail | at most 3% | 0.08% (0.96 mV), fed at an assumed chip grid | met |
| clock-pin slew at typical | at most 150 ps | 83 ps at worst | met |
| slew, capacitance and fanout | Liberty's and the kit's limits | no pin over | met |
| signal layers | Metal1 to TopMetal1 | nothing on TopMetal2 (`make check-topmetal2`) | met |
| router DRC, antenna | clean | 0, 0 | met |
| KLayout DRC | clean | 0 markers, main and extra rules (density not checked) | met |
| LVS | clean | pass | met |
| hand-off views | one port list and outline | 153 ports, 2139.84 x 1345.68 um in every view (`make check-views`) | met |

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
| `make check-topmetal2` | nothing of the block on TopMetal2 | `topmetal2_straps` |

The SDC sets no slew limit on clock paths, so the command's own clock-pin
slew check (150 ps at the typical corner) is the only one.

Three mutants of the control survive the testbench, within the mutants
check's thresholds. `tests/mutants/prove.sh` builds an equivalence harness
for them. It proves mutant 23 equivalent at the ports with `scan_mode` low,
and finds counterexamples for two planted visible changes. Mutants 102 and
108 are undecided (no difference in bounded checks of 55 and 96 cycles) and
stand in `signoff/pending`.

## Tools

The build needs these installed tools: `signoff` (the sign-off command),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 and the
IHP SG13G2 PDK under `$PDK_ROOT`.

## Use

The test command is `make ci`, which `.ci/run` calls. It checks that the
committed test cases are what the model generates, runs the sign-off
command's lock, design, bench, coverage and mutants checks, the flow through
global placement, the constraint checks in every mode, the early sign-off run
on the placed database and the floorplan check.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `gp`, `place`, `cts`, `route`, `finish` | the flow up to that stage, in `build/flow` |
| `make eco` | three timing and antenna repair rounds on the routed database, then a round that sizes drivers near their capacitance limit and delays the clock of registers that still miss setup |
| `make views` | GDS, LEF with the pins' antenna areas, slow and fast Liberty, netlist, SPEF and SDC in `build/views` |
| `make signoff` | every stage, the ECO, the views, the sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make checks` | power ratios, four-state reset, TopMetal2, gated flops, scan shift, views |
| `make layout-picture` | `doc/layout.png` from the ECO's GDS |
| `make ci` | the continuous-integration checks above |

A stage reruns when the content of its inputs changes. From a clean clone,
`make signoff` takes about two and a half hours on 8 threads, an hour of it
in the sign-off command's DRC.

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
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
