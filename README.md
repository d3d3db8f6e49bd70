# Wismar-ELE

Wismar-ELE is the camera-to-map edge likelihood engine of a vehicle
localization SoC. It scores 64 particle poses against 256 map line segments
and the current edge distance tile: each segment is moved into the camera
frame, sampled, projected through a two-coefficient lens model into the
128 x 64 tile, and every sample adds a clipped squared distance and an
orientation penalty to its particle's 24-bit score. The block is one flat hard
macro on ASAP7 at 1.0 GHz with six SRAM macros and two projection lanes.

![Routed layout of run 22](runs/layout.png)

The routed block of run 22 (release 1.2), drawn by `make picture` from its
final database: the six SRAM macros as pale green blocks (tile banks along
the north edge, pose buffer north-east, segment buffer south-east), the
standard cells in grey under the signal and clock routing of M2 to M7, each
layer in its own colour, and the pins on the edges. Supply rails and straps,
taps, fill and decaps are left out.

## Status

**Signed off: release 1.2 is commit 9c9ed06**, built by run 22
(`runs/release_run_22.rst`): `make release-check` at that commit, a clean
clone with every stage from synthesis to the views in one go on twelve
threads, 2 hours 45 minutes. Its sign-off run ends `SIGNOFF PASS ele: 29
passed` (not applicable: frozen, antenna, rebuilt, levels, faults).
In the same clone, `signoff run signoff/ele.toml --record` wrote
`runs/signoff.csv` (`SIGNOFF PASS ele: 28 passed`, the record not compared
as it writes it), and a further run with the release bars (`signoff run
signoff/ele.toml --release`) against those figures ends `SIGNOFF PASS ele:
29 passed` as well (record 16 of 16).

- Timing passes in `func` and `shift` at SS, TT and FF, with hold at
  +10.7 ps or more in every mode and corner, above the 6 ps that flat timing
  at the SoC top may take from a block: +10.7 ps at FF (the load and tile
  input ports into their first registers), +21.9 ps at TT, +31.7 ps at SS.
  Setup at SS is +46.4 ps in `func` and +244.6 ps in `shift`.
- The post-route hold step (`flow/scripts/route_hold.tcl`, in a session of
  its own after detailed routing) reads each mode at each corner as
  sign-off does and moved 442 data path cells one threshold voltage step
  slower, with no new cell and no new wire.
- Routing, DRC and LVS pass. Our own simulations pass on the final database
  (scan shift through all sixteen chains, scan capture, reset simulation on
  three netlists), and so do the SLVT share and clock insertion delay, and so do the views (`VIEWS CHECK PASS`, 697 items, timing
  models within 0.56 ps of flat timing; the FF model's clock-to-output is
  the earliest path's, for hold at the top).
- Open: the hold step's correlation with sign-off ends `FAIL 77 of 80`: the
  three worst `tile_data` inputs read 1.19 ps better for setup at SS in the
  step than in sign-off, because the two sessions chose different port
  budget reference registers among registers tied within thousandths of a
  picosecond on the mean arrival (the record gives the cause; all 40 hold
  endpoints at FF agree within 0.63 ps, the step the more cautious). Of our
  clock figures, the register skew at SS (34.3 ps) and the unshared clock
  variation (28.2 ps at SS, 17.2 ps at FF) miss the stage budget, from the
  ungated register tree, after three attempts; they are listed in
  `signoff/pending`. `make signoff` therefore ends with an error from `make
  figures` and `make hold-step-correlation`. Three mutants survive, listed
  with their reasons.

Release 1.1 (run 17, commit 38a1a0c) was signed off before it and rebuilds
from its commit with its own commands; it leaves 3.2 ps of hold in `shift`
at FF, and its FF model carries the latest clock-to-output. Release 1.0
(run 10, commit e524302) was not signed off. Every figure below is from run
22 at commit 9c9ed06, from its sign-off run or from our scripts on its
final database, except the hold buffer count by class at the tree stage
(run 13, commit 78fc492).

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sustained scoring rate (`FIGURE samples_per_cycle`, workload run) | at least 1.6 samples a cycle | 1.95 | sign-off goals, run 22, 9c9ed06 |
| clk_core setup at SS, func | 0 or more | +46.4 ps (FF +202.5, TT +156.4) | sign-off, run 22, 9c9ed06 |
| Setup at SS, shift | 0 or more | +244.6 ps | sign-off, run 22, 9c9ed06 |
| Hold, every mode and corner | 0 or more | +10.7 ps worst (func and shift at FF, `load_data[36]`) | sign-off, run 22, 9c9ed06 |
| Hold margin left for flat timing at a top | +6 ps or more, every mode and corner | +10.7 ps at FF, +21.9 ps at TT, +31.7 ps at SS, in both modes (release 1.1: +3.2 ps) | sign-off, run 22, 9c9ed06 |
| Post-route hold step against sign-off | worst 20 endpoints of each mode within 1 ps | 77 of 80 (open): three `tile_data` setup endpoints at SS 1.19 ps apart, from another port reference register; 80 of 80 on run 17's database (run 18) | `scripts/hold_step_correlation.py`, run 22, 9c9ed06 |
| FF timing model's clock-to-output against flat timing's earliest | within 5 ps | within 0.56 ps (release 1.1's model: up to 20.4 ps later) | `make check-views`, run 22, 9c9ed06 |
| Clock slew | sign-off limit | 24.6 ps worst | sign-off, run 22, 9c9ed06 |
| Signal slew, capacitance | Liberty and SDC limits | pass (electrical 13 of 13) | sign-off, run 22, 9c9ed06 |
| Port budgets, constraints, crossings | sign-off | pass (port skew 16.9 ps) | sign-off, run 22, 9c9ed06 |
| DRC, LVS, routing | sign-off | pass: 0 router violations, 0 DRC markers judged, LVS traced to the cells' pins (the platform has no LVS deck) | sign-off, run 22, 9c9ed06 |
| Static IR drop | 3% per rail | 1.92% worst, fed at the landing points | sign-off, run 22, 9c9ed06 |
| Power on the workload | estimate | 67.3 mW | sign-off, run 22, 9c9ed06 |
| Equivalence, RTL match | sign-off | pass | sign-off, run 22, 9c9ed06 |
| Gate-level simulation | every run on both netlists | pass, 22 of 22 | sign-off, run 22, 9c9ed06 |
| Bench, coverage, mutants | 90% lines and branches, mutant bars | 100% lines, 99.6% branches; 29 of 30 and 18 of 20 caught | sign-off, run 22, 9c9ed06 |
| Cells | about 50,000 (ceiling 100,000) | 77,753 synthesised, 84,097 placed | sign-off, run 22, 9c9ed06 |
| Outline | 3:2, 54% at the floorplan, die at most 37,987 um2 | die 237.654 x 159.840 um, 37,987 um2; 56.3% after routing | sign-off, run 22, 9c9ed06 |
| Hold buffers at the tree stage | by class | 4,442: 1,566 scan links, 2,312 functional, 564 ports (run 7: 12,143) | `scripts/clock_tree_report.tcl`, run 13, 78fc492 |
| SLVT share | at most 32% of cells | 6.61% | `scripts/figures.py`, run 22, 9c9ed06 |
| clk_core insertion delay | 350 ps at SS | 330.5 ps | `scripts/figures.py`, run 22, 9c9ed06 |
| clk_core skew between registers, no derates | 25 ps (stage budget) | 34.3 ps at SS (open), 19.2 ps at FF | `scripts/figures.py`, run 22, 9c9ed06 |
| clk_core clock variation the tree does not share | 15 ps (stage budget) | 28.2 ps at SS, 17.2 ps at FF (open) | `scripts/figures.py`, run 22, 9c9ed06 |
| Stall nets, flat timing | figure | +51 ps at SS (+504 at FF), 6,712 flops reached | `runs/stall_broadcast.txt`, run 22, 9c9ed06 |
| Broadcast nets (start point, step, lens and intrinsic constants), flat timing | figure | +143 ps at SS (+507 at FF), 538 flops reached | `runs/stall_broadcast.txt`, run 22, 9c9ed06 |
| Scan shift, all sixteen chains | pass | pass, 8,507 scan flops | `scripts/scan_shift.py`, run 22, 9c9ed06 |
| Scan capture with stall and enable faults | faults detected | pass | `scripts/scan_capture.py`, run 22, 9c9ed06 |
| No unknown control output after reset | pass | pass on RTL, synthesised and final netlists | `scripts/reset_xsim.py`, run 22, 9c9ed06 |
| Hand-off views against the database and flat timing | pass | `VIEWS CHECK PASS`, 697 items; timing models within 0.56 ps of flat timing | `make check-views`, run 22, 9c9ed06 |

Closed: specification, interface and integration notes; reference model and
cases; the RTL (frozen at 37b28bf, one change since at 17c92fe); the
testbench; constraints for both modes; the flow to GDS with our own scan
stitching and reordering, clock tree balancing, shift hold repair, post-route
hold step and power grid scripts; the supply landing pattern; sign-off of the
whole level (run 22, release 1.2); the hold margin of +6 ps in every mode
and corner for flat timing at a top; clock slew, the hold buffer count, the
frozen outline, the clock insertion delay; gate-level simulation of the
final netlist; the view writers and their check, with the FF model's
clock-to-output from the earliest path and the `shift` SDCs timing the
gated registers; the scan capture simulation (design review S3); our own
checks, each seen to fail once on a bad input.

Open (`signoff/pending`): the clk_core register skew at SS and the unshared
clock variation, from the ungated register tree, after three attempts; three
mutants that survive the bench without changing any port, with their
reasons. Open outside it: the hold step's correlation with sign-off at the
port registers (77 of 80 in run 22), whose port budget reference register
can differ from sign-off's where registers tie on the mean arrival; a
reference that does not turn on ties is the next step, not written. The
detailed router does not repeat a run exactly, since the clock tree builder
orders some buffers differently from run to run (`runs/release_run_22.rst`).

## Hand-off views

`make views` writes the views that the SoC top takes from the final
database into `build/views`: GDS, LEF abstract, gate-level and LVS
netlists, SPEF at SS and FF, stand-alone SDC for `func` and `shift` at each
corner, and Liberty timing models at SS and FF. `make check-views` holds them
against the database and flat timing. The integration notes
(`doc/integration.rst`) list each view, what was checked on it and what was
not, and the clock insertion delay that the SoC's tree has to match.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification (`specification.rst`), ports and registers (`interface.rst`), integration notes, design review table |
| `rtl/` | the RTL, one module per file, top module `ele` |
| `tb/` | the self-checking testbench and our own SRAM models |
| `model/` | the bit-exact reference model; it writes `tests/cases/` |
| `flow/` | ORFS settings, constraints by mode and our hook scripts |
| `scripts/` | checks of our own, the view writers and the layout picture |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | run table, run records, pictures and recorded figures |

## Tools

The project needs the `signoff` command, which is the project's sign-off;
only its SIGNOFF PASS counts as signed off. It also needs OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys, OpenROAD and OpenSTA (`sta`),
Verilator, Icarus Verilog, KLayout and Python 3 with numpy. The ASAP7
platform's views are used where they lie.

## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the generated cases against the model, runs `signoff run
signoff/ele.toml --only lock,design,bench,mutants,coverage`, takes the design
through detailed placement with the placement gate and the floorplan and scan
check (`make ci-place`), and runs `signoff run --early` on the placed
database. A CI run from a clean clone with an empty home folder took 13 minutes on four threads at commit 078905d, 39 minutes at commit e524302 while a detailed route ran beside it, 39 minutes at commit 7c8cce6 beside run 14's placement and tree stages, 41 minutes at commit 2bcad4c beside run 15's detailed routing, 43 minutes at commit 7fcf484 beside run 15's own checks and views, 40 minutes at commit 38a1a0c beside run 17's first stages, 40 minutes at commit fa0f20e beside run 17's further sign-off runs, 29 minutes at commit a327b8a beside run 20's first stages, 30 minutes at commit e74c8b1 beside run 21's detailed routing, and 35 minutes at commit 9c9ed06 on three cores beside run 22's first stages.

The whole build is

    make signoff

which runs the flow to GDS (`make finish`; after detailed routing,
`flow/scripts/route_hold.tcl` runs the hold step on extracted parasitics in
a session of its own), then `signoff run signoff/ele.toml`, then our own
checks (`make own-checks`), then the views (`make views`, `make
check-views`, and `make test-check-views`, which sees the check fail on bad
timing models), and last `make hold-step-correlation`, which holds the hold
step's worst endpoints against the sign-off run's slack. Our own checks are the scan shift
simulation through all sixteen chains (`scripts/scan_shift.py`), the scan
capture simulation with stall and clock gate enable faults
(`scripts/scan_capture.py`), the four-state reset simulation in Icarus on the
RTL and on the synthesised and final netlists (`scripts/reset_xsim.py`), and
the block figures (`scripts/figures.py`: SLVT share, utilisation, clock
insertion delay and skew, and the stall and broadcast nets' slack from flat
timing, written to `runs/block_figures.txt` and `runs/stall_broadcast.txt`).
Every step runs even after one fails, and the target fails if any did. `make
release-check` does the same in a clean clone beside this checkout, with its
build folder under `/var/cache`; it took 3 hours 3 minutes on twelve threads in run 17 and 2 hours 45 minutes in run 22 (release 1.2), views included. To rebuild a release, check out its commit (release 1.2: 9c9ed06; release 1.1: 38a1a0c) and run `make release-check NUM_CORES=12`; at a fixed thread count the flow repeats every stage metric and cell place up to global routing, and closely, not exactly, after it. Other targets: `make synth`,
`floorplan`, `place`, `cts` (the tree stage, then hold repair in `shift`),
`grt`, `route`, `cases` (regenerates `tests/cases/`), `picture`. The build
folder is `build/`.
