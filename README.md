# Wismar-ELE

Wismar-ELE is the camera-to-map edge likelihood engine of a vehicle
localization SoC. It scores 64 particle poses against 256 map line segments
and the current edge distance tile: each segment is moved into the camera
frame, sampled, projected through a two-coefficient lens model into the
128 x 64 tile, and every sample adds a clipped squared distance and an
orientation penalty to its particle's 24-bit score. The block is one flat hard
macro on ASAP7 at 1.0 GHz with six SRAM macros and two projection lanes.

![Routed layout of run 25](runs/layout.png)

The routed block of run 25 (release 1.3), drawn by `make picture` from its
final database: the six SRAM macros as pale green blocks (tile banks along
the north edge, pose buffer north-east, segment buffer south-east), the
standard cells in grey under the signal and clock routing of M2 to M7, each
layer in its own colour, and the pins on the edges. Supply rails and straps,
taps, fill and decaps are left out.

## Status

**Release 1.3 is commit 54daf68**, built by run 25
(`runs/release_run_25.rst`): `make release-check` at that commit, a clean
clone with every stage from synthesis to the views in one go on twelve
threads, 2 hours 49 minutes. Each SRAM is now clocked through a clock gate of its own,
enabled in the cycles that read or write it, which takes the workload power
from 67.3 mW (release 1.2) to **54.9 mW**, under the 57 mW target. Its
sign-off run passes every check but the record (`SIGNOFF FAIL ele: 28
passed; failed: record`): `runs/signoff.csv` still held release 1.2's
figures, and the power and the wire length moved by more than 2%. In the
same clone `signoff run signoff/ele.toml --record` wrote the file anew
(`SIGNOFF PASS ele: 28 passed`, the record not compared as it writes it), and `signoff run signoff/ele.toml --release` against it ends
`SIGNOFF PASS ele: 29 passed` (record 16 of 16).

- Timing passes in `func` and `shift` at SS, TT and FF. Setup at SS is
  +60.0 ps in `func` (the segment buffer's new clock gate enable) and
  +313.0 ps in `shift`. Hold is +22.1 ps at SS, +17.6 ps at TT and
  **+5.1 ps at FF**, at five `tile_data` inputs into their first registers.
- Routing, DRC and LVS pass, and so does the IR drop (1.53%). Our own
  simulations pass on the final database (scan shift through all sixteen
  chains, scan capture, reset simulation on three netlists), and so do the
  SLVT share, the proof of the SRAM clock gates and, for the first time, the
  register skew (19.8 ps at SS) and unshared clock variation (9.7 ps)
  against the stage budget. The views pass their check (`VIEWS CHECK PASS`, 697 items,
  timing models within 0.59 ps of flat timing), and the hold step's worst
  endpoints agree with sign-off's (`PASS 80 of 80`), now that both name the
  same port budget reference register.
- Open: hold at FF is 0.9 ps under the 6 ps that flat timing at a top may
  take from a block (release 1.2: +10.7 ps). The hold step could not slow
  those input paths further. Stepping the four clock leaf buffers of those
  registers one threshold voltage faster gave +6.81 ps at FF and +52.2 ps
  of setup at SS in a trial on run 25's database, which is the next step.
  The clk_core insertion delay is 354.1 ps at SS, 4.1 ps over its 350 ps
  budget (release 1.2: 330.5 ps), since the register tree came out later on
  this placement. Both are listed in `signoff/pending`. The locked bench no
  longer sees a read of stale SRAM data, since a gated SRAM model keeps its
  last word (design review P2). Four mutants survive, listed with their
  reasons. `make signoff` therefore ends with an error from the record and
  `make figures`.

Release 1.2 (run 22, commit 9c9ed06) was signed off before it and rebuilds
from its commit with its own commands (`runs/release_run_22.rst`); it draws
67.3 mW on the workload and leaves +10.7 ps of hold at FF. Release 1.1 (run
17, commit 38a1a0c) and release 1.0 (run 10, commit e524302, not signed
off) came before. Every figure below is from run 25 at commit 54daf68, from
its sign-off run or from our scripts on its final database, except the hold
buffer count by class at the tree stage (run 13, commit 78fc492).

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Power on the workload (`power_mw`, SRAMs at 3 mW each included) | at most 57.0 mW | 54.9 mW (release 1.2: 67.3 mW) | sign-off, run 25, 54daf68 |
| Sustained scoring rate (`FIGURE samples_per_cycle`, workload run) | at least 1.6 samples a cycle | 1.95 | sign-off goals, run 25, 54daf68 |
| clk_core setup at SS, func | +41 ps or more | +60.0 ps (FF +206.9, TT +161.1) | sign-off, run 25, 54daf68 |
| Setup at SS, shift | 0 or more | +313.0 ps | sign-off, run 25, 54daf68 |
| Hold, every mode and corner | 0 or more | +5.1 ps worst (func and shift at FF, `tile_data[64]`) | sign-off, run 25, 54daf68 |
| Hold margin left for flat timing at a top | +6 ps or more, every mode and corner | +5.1 ps at FF (open), +17.6 ps at TT, +22.1 ps at SS, in both modes (release 1.2: +10.7 ps at FF) | sign-off, run 25, 54daf68 |
| Post-route hold step against sign-off | worst 20 endpoints of each mode within 1 ps | 80 of 80, with the port budget reference picked once (release 1.2: 77 of 80, from another register picked in each session) | `scripts/hold_step_correlation.py`, run 25, 54daf68 |
| FF timing model's clock-to-output against flat timing's earliest | within 5 ps | within 0.59 ps | `make check-views`, run 25, 54daf68 |
| Clock slew | sign-off limit | 29.4 ps worst | sign-off, run 25, 54daf68 |
| Signal slew, capacitance | Liberty and SDC limits | pass (electrical 13 of 13) | sign-off, run 25, 54daf68 |
| Port budgets, constraints, crossings | sign-off | pass (port skew 27.8 ps) | sign-off, run 25, 54daf68 |
| DRC, LVS, routing | sign-off | pass: 0 router violations, 0 DRC markers judged, LVS traced to the cells' pins (the platform has no LVS deck) | sign-off, run 25, 54daf68 |
| Static IR drop | 3% per rail | 1.53% worst, fed at the landing points | sign-off, run 25, 54daf68 |
| Equivalence, RTL match | sign-off | pass | sign-off, run 25, 54daf68 |
| Gate-level simulation | every run on both netlists | pass, 22 of 22 | sign-off, run 25, 54daf68 |
| Bench, coverage, mutants | 90% lines and branches, mutant bars | 100% lines, 99.6% branches; 28 of 30 and 18 of 20 caught | sign-off, run 25, 54daf68 |
| SRAM clock gates | each SRAM clocked exactly when enabled or in reset | proven on the RTL, 6 of 6 (`MACRO CLOCK CHECK PASS`) | `make macro-clock-check`, run 25, 54daf68 |
| Cells | about 50,000 (ceiling 100,000) | 77,880 synthesised, 85,355 placed | sign-off, run 25, 54daf68 |
| Outline | 3:2, 54% at the floorplan, die at most 37,987 um2 | die 237.654 x 159.840 um, 37,987 um2; 56.6% after routing | sign-off, run 25, 54daf68 |
| Hold buffers at the tree stage | by class | 4,442: 1,566 scan links, 2,312 functional, 564 ports (run 7: 12,143) | `scripts/clock_tree_report.tcl`, run 13, 78fc492 |
| SLVT share | at most 32% of cells | 7.31% | `scripts/figures.py`, run 25, 54daf68 |
| clk_core insertion delay | 350 ps at SS | 354.1 ps (open; release 1.2: 330.5 ps) | `scripts/figures.py`, run 25, 54daf68 |
| clk_core skew between registers, no derates | 25 ps (stage budget) | 19.8 ps at SS, 19.4 ps at FF (release 1.2: 34.3 ps at SS) | `scripts/figures.py`, run 25, 54daf68 |
| clk_core clock variation the tree does not share | 15 ps (stage budget) | 9.7 ps at SS, 5.3 ps at FF (release 1.2: 28.2 ps at SS) | `scripts/figures.py`, run 25, 54daf68 |
| Stall nets, flat timing | figure | +60 ps at SS (+489 at FF), 6,712 flops and the segment buffer's gate reached | `runs/stall_broadcast.txt`, run 25, 54daf68 |
| Broadcast nets (start point, step, lens and intrinsic constants), flat timing | figure | +149 ps at SS (+509 at FF), 538 flops reached | `runs/stall_broadcast.txt`, run 25, 54daf68 |
| Scan shift, all sixteen chains | pass | pass, 8,507 scan flops | `scripts/scan_shift.py`, run 25, 54daf68 |
| Scan capture with stall and enable faults | faults detected | pass | `scripts/scan_capture.py`, run 25, 54daf68 |
| No unknown control output after reset | pass | pass on RTL, synthesised and final netlists | `scripts/reset_xsim.py`, run 25, 54daf68 |
| Hand-off views against the database and flat timing | pass | `VIEWS CHECK PASS`, 697 items; timing models within 0.59 ps of flat timing; `TEST PASS` | `make check-views`, run 25, 54daf68 |

Closed: specification, interface and integration notes; reference model and
cases; the RTL (frozen at 37b28bf, two changes since, the last the SRAM
clock gates at 30d985c); the testbench (locked as released in 1.2);
constraints for both modes, with the port budget reference picked once; the
flow to GDS with our own scan stitching and reordering, clock tree
balancing, shift hold repair, post-route hold step and power grid scripts;
the supply landing pattern; the workload power target; the register skew
and unshared clock variation against the stage budget (run 25); the clock
slew, the frozen outline, gate-level simulation of the final netlist; the view
writers and their check; the scan capture simulation (design review S3);
our own checks, each seen to fail once on a bad input.

Open (`signoff/pending`): hold at FF 0.9 ps under the +6 ps margin, with the
fix tried but not applied; the clk_core insertion delay 4.1 ps over its
budget; four mutants that survive the bench without changing any port, with
their reasons. Open outside it: the locked bench's blindness to a read of
stale SRAM data (design review P2). The detailed router does not repeat a
run exactly; the tree builder does, on one placement at 1, 4 and 12 threads
(`runs/gating_run_23.rst`).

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
database. A CI run from a clean clone with an empty home folder took 13 minutes on four threads at commit 078905d, 39 minutes at commit e524302 while a detailed route ran beside it, 39 minutes at commit 7c8cce6 beside run 14's placement and tree stages, 41 minutes at commit 2bcad4c beside run 15's detailed routing, 43 minutes at commit 7fcf484 beside run 15's own checks and views, 40 minutes at commit 38a1a0c beside run 17's first stages, 40 minutes at commit fa0f20e beside run 17's further sign-off runs, 29 minutes at commit a327b8a beside run 20's first stages, 30 minutes at commit e74c8b1 beside run 21's detailed routing, 35 minutes at commit 9c9ed06 on three cores beside run 22's first stages, and 24 minutes at commit d59b505 beside run 25's global and detailed routing.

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
timing, written to `runs/block_figures.txt` and `runs/stall_broadcast.txt`),
and the proof that each SRAM is clocked exactly in the cycles that enable it
(`scripts/macro_clock_check.py`). `make power-breakdown` splits the sign-off
run's workload power by class, unit and clock gate, and `make shift-power`
estimates the power in scan shift.
Every step runs even after one fails, and the target fails if any did. `make
release-check` does the same in a clean clone beside this checkout, with its
build folder under `/var/cache`; it took 3 hours 3 minutes on twelve threads in run 17, 2 hours 45 minutes in run 22 (release 1.2) and 2 hours 49 minutes in run 25 (release 1.3), views included. To rebuild a release, check out its commit (release 1.3: 54daf68; release 1.2: 9c9ed06; release 1.1: 38a1a0c) and run `make release-check NUM_CORES=12`; at a fixed thread count the flow repeats every stage metric and cell place up to global routing, and closely, not exactly, after it. Commit d59b505 after release 1.3 changes only the constraints' fallback where the hold step's reference file does not exist yet (sign-off's early check in CI), which the release build never meets. Other targets: `make synth`,
`floorplan`, `place`, `cts` (the tree stage, then hold repair in `shift`),
`grt`, `route`, `cases` (regenerates `tests/cases/`), `picture`. The build
folder is `build/`.
