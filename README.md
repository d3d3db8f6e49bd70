# Wismar-ELE

Wismar-ELE is the camera-to-map edge likelihood engine of a vehicle
localization SoC. It scores 64 particle poses against 256 map line segments
and the current edge distance tile: each segment is moved into the camera
frame, sampled, projected through a two-coefficient lens model into the
128 x 64 tile, and every sample adds a clipped squared distance and an
orientation penalty to its particle's 24-bit score. The block is one flat hard
macro on ASAP7 with six SRAM macros and two projection lanes, released at
1.0 GHz and being closed at 1.1 GHz.

![Routed layout of run 26](runs/layout.png)

The routed block of run 26 (release 1.3), drawn by `make picture` from its
final database: the six SRAM macros as pale green blocks (tile banks along
the north edge, pose buffer north-east, segment buffer south-east), the
standard cells in grey under the signal and clock routing of M2 to M7, each
layer in its own colour, and the pins on the edges. Supply rails and straps,
taps, fill and decaps are left out.

## Status

**Main carries the 1.1 GHz grade, which is not closed.** The `clk_core`
period is set once, in `design.json` (909 ps), and synthesis, the flow, both
constraint files and the views read it there. The views also carry
functional SDCs at 1000 ps for the 1.0 GHz grade of the same layout, and
`make signoff` also reads the layout at 1000 ps (`make timing-1000`, `make
power-1000`, which on run 26's database reproduce sign-off's own +51.4 ps
and 54.901 mW). The four-state reset simulation runs `clk_core` at the
slower grade, since at 909 ps its samples between `clk_core` edges would
meet `clk_ring` edges. The tree stage trial of runs 27 to 35
(`runs/grade_trial.rst`) found a fault in the bridge's crossing bound, which
ended on registers only and left 13 clock gate enables timed as ordinary
paths between the two clocks (fixed for both grades), and two faults of the
tree stage (fixed). The flow's own repair at 909 ps closes every register-
to-register path after the tree. The `tile_*` inputs were left at -46.0 ps
(run 28). Two changes bring them to +8.4 ps at the tree stage with no class
below 0 (run 35, commit f0e0e4d): their clock leaves gather behind a buffer
of their own, so that wire delay, which hardly changes between the corners,
gives way to cell delay, and the shift hold repair no longer buys hold on
the stream inputs' D pins again, free of the functional setup. No 909 ps
build has been routed or signed off yet, so hold after routing, power at 1.1
GHz, the insertion delay and the 1000 ps reading are not measured. Run 36, a
build of f0e0e4d from synthesis, reached global routing with no overflow,
setup at +10.1 ps and hold at +6.2 ps in the flow's own repair, and was
stopped in detailed routing at the end of the session. `make signoff` on
main builds at 909 ps and is not expected to pass yet. `signoff/pending`
lists setup in `func` at SS.

Release 1.3 below stays the released design, rebuildable from its commit
(e71e42e), until a 1.1 GHz build replaces it. Every figure in the rest
of this section and in the targets table is release 1.3's, at 1000 ps.

**Release 1.3 is commit e71e42e**, built by run 26
(`runs/release_run_26.rst`): `make release-check` at that commit, a clean
clone with every stage from synthesis to the views in one go on twelve
threads, 3 hours 3 minutes. Each SRAM is clocked through a clock gate of
its own, enabled in the cycles that read or write it, which takes the
workload power from 67.3 mW (release 1.2) to **54.9 mW**, under the 57 mW
target. Its sign-off run passes every check, the record included
(`SIGNOFF PASS ele: 29 passed`), and so does `signoff run
signoff/ele.toml --release` in the same clone (29 passed, record 16 of 16).
`make signoff` ends without an error: every own check and the views pass.

- Timing passes in `func` and `shift` at SS, TT and FF. Setup at SS is
  +51.4 ps in `func` (`tile_data` inputs into their first registers) and
  +313.9 ps in `shift`. Hold is +22.1 ps at SS, +16.2 ps at TT and
  +8.2 ps at FF, above the 6 ps that flat timing at a top may take from a
  block.
- The clk_core insertion delay is 342.7 ps at SS, within its 350 ps budget,
  the register skew 20.0 ps and the unshared clock variation 9.7 ps, within
  the stage budget.
- Routing, DRC and LVS pass, and so does the IR drop (1.53%). Our own
  simulations pass on the final database (scan shift through all sixteen
  chains, scan capture, reset simulation on three netlists), and so do the
  SLVT share and the proof of the SRAM clock gates. The views pass their
  check (`VIEWS CHECK PASS`, 697 items, timing models within 0.59 ps of
  flat timing), and the hold step's worst endpoints agree with sign-off's
  (`PASS 80 of 80`).
- Open: the locked bench no longer sees a read of stale SRAM data, since a
  gated SRAM model keeps its last word (design review P2). Four mutants
  survive, listed with their reasons in `signoff/pending`.

Run 25 (commit 54daf68), the first build of release 1.3, missed two release
1.2 bars with the tile port's input registers: hold at FF by 0.9 ps and the
insertion delay by 4.1 ps (`runs/release_run_25.rst`). Commit e71e42e adds
to the hold step after detailed routing a step that takes the clock leaf
buffers of registers under 8 ps of hold, or later than 345 ps at SS, one
threshold voltage step faster; on run 26 it stepped eight leaves.

Release 1.2 (run 22, commit 9c9ed06) was signed off before it and rebuilds
from its commit with its own commands (`runs/release_run_22.rst`); it draws
67.3 mW on the workload and leaves +10.7 ps of hold at FF. Release 1.1 (run
17, commit 38a1a0c) and release 1.0 (run 10, commit e524302, not signed
off) came before. Every figure below is from run 26 at commit e71e42e, from
its sign-off run or from our scripts on its final database, except the hold
buffer count by class at the tree stage (run 13, commit 78fc492).

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Power on the workload (`power_mw`, SRAMs at 3 mW each included) | at most 57.0 mW | 54.9 mW (release 1.2: 67.3 mW) | sign-off, run 26, e71e42e |
| Sustained scoring rate (`FIGURE samples_per_cycle`, workload run) | at least 1.6 samples a cycle | 1.95 | sign-off goals, run 26, e71e42e |
| clk_core setup at SS, func | +41 ps or more | +51.4 ps (FF +200.3, TT +150.6) | sign-off, run 26, e71e42e |
| Setup at SS, shift | 0 or more | +313.9 ps | sign-off, run 26, e71e42e |
| Hold, every mode and corner | 0 or more | +8.2 ps worst (func and shift at FF, `scan_in[9]`) | sign-off, run 26, e71e42e |
| Hold margin left for flat timing at a top | +6 ps or more, every mode and corner | +8.2 ps at FF, +16.2 ps at TT, +22.1 ps at SS, in both modes (release 1.2: +10.7 ps at FF; run 25: +5.1 ps) | sign-off, run 26, e71e42e |
| Post-route hold step against sign-off | worst 20 endpoints of each mode within 1 ps | 80 of 80, with the port budget reference picked once (release 1.2: 77 of 80, from another register picked in each session) | `scripts/hold_step_correlation.py`, run 26, e71e42e |
| FF timing model's clock-to-output against flat timing's earliest | within 5 ps | within 0.59 ps | `make check-views`, run 26, e71e42e |
| Clock slew | sign-off limit | 29.4 ps worst | sign-off, run 26, e71e42e |
| Signal slew, capacitance | Liberty and SDC limits | pass (electrical 13 of 13) | sign-off, run 26, e71e42e |
| Port budgets, constraints, crossings | sign-off | pass (port skew 19.8 ps) | sign-off, run 26, e71e42e |
| DRC, LVS, routing | sign-off | pass: 0 router violations, 0 DRC markers judged, LVS traced to the cells' pins (the platform has no LVS deck) | sign-off, run 26, e71e42e |
| Static IR drop | 3% per rail | 1.53% worst, fed at the landing points | sign-off, run 26, e71e42e |
| Equivalence, RTL match | sign-off | pass | sign-off, run 26, e71e42e |
| Gate-level simulation | every run on both netlists | pass, 22 of 22 | sign-off, run 26, e71e42e |
| Bench, coverage, mutants | 90% lines and branches, mutant bars | 100% lines, 99.6% branches; 28 of 30 and 18 of 20 caught | sign-off, run 26, e71e42e |
| SRAM clock gates | each SRAM clocked exactly when enabled or in reset | proven on the RTL, 6 of 6 (`MACRO CLOCK CHECK PASS`) | `make macro-clock-check`, run 26, e71e42e |
| Cells | about 50,000 (ceiling 100,000) | 77,880 synthesised, 85,355 placed | sign-off, run 26, e71e42e |
| Outline | 3:2, 54% at the floorplan, die at most 37,987 um2 | die 237.654 x 159.840 um, 37,987 um2; 56.6% after routing | sign-off, run 26, e71e42e |
| Hold buffers at the tree stage | by class | 4,442: 1,566 scan links, 2,312 functional, 564 ports (run 7: 12,143) | `scripts/clock_tree_report.tcl`, run 13, 78fc492 |
| SLVT share | at most 32% of cells | 7.31% | `scripts/figures.py`, run 26, e71e42e |
| clk_core insertion delay | 350 ps at SS | 342.7 ps (release 1.2: 330.5 ps; run 25: 354.1 ps) | `scripts/figures.py`, run 26, e71e42e |
| clk_core skew between registers, no derates | 25 ps (stage budget) | 20.0 ps at SS, 15.3 ps at FF (release 1.2: 34.3 ps at SS) | `scripts/figures.py`, run 26, e71e42e |
| clk_core clock variation the tree does not share | 15 ps (stage budget) | 9.7 ps at SS, 6.0 ps at FF (release 1.2: 28.2 ps at SS) | `scripts/figures.py`, run 26, e71e42e |
| Stall nets, flat timing | figure | +60 ps at SS (+490 at FF), 6,712 flops and the segment buffer's gate reached | `runs/stall_broadcast.txt`, run 26, e71e42e |
| Broadcast nets (start point, step, lens and intrinsic constants), flat timing | figure | +146 ps at SS (+507 at FF), 538 flops reached | `runs/stall_broadcast.txt`, run 26, e71e42e |
| Scan shift, all sixteen chains | pass | pass, 8,507 scan flops | `scripts/scan_shift.py`, run 26, e71e42e |
| Scan capture with stall and enable faults | faults detected | pass | `scripts/scan_capture.py`, run 26, e71e42e |
| No unknown control output after reset | pass | pass on RTL, synthesised and final netlists | `scripts/reset_xsim.py`, run 26, e71e42e |
| Hand-off views against the database and flat timing | pass | `VIEWS CHECK PASS`, 697 items; timing models within 0.59 ps of flat timing; `TEST PASS` | `make check-views`, run 26, e71e42e |

Closed: specification, interface and integration notes; reference model and
cases; the RTL (frozen at 37b28bf, two changes since, the last the SRAM
clock gates at 30d985c); the testbench (locked as released in 1.2);
constraints for both modes, with the port budget reference picked once; the
flow to GDS with our own scan stitching and reordering, clock tree
balancing, shift hold repair, post-route hold step and power grid scripts;
the supply landing pattern; the workload power target; the register skew
and unshared clock variation against the stage budget (run 25, again in run
26); the hold margin for flat timing at a top and the clk_core insertion
delay (run 26); the clock slew, the frozen outline, gate-level simulation of
the final netlist; the view writers and their check; the scan capture
simulation (design review S3); our own checks, each seen to fail once on a
bad input.

Open (`signoff/pending`): four mutants that survive the bench without
changing any port, with their reasons. Open outside it: the locked bench's
blindness to a read of stale SRAM data (design review P2). The detailed
router does not repeat a run exactly (runs 25 and 26 from one placement and
tree: 17,331 and 17,300 violations after the first pass); the tree builder
does, on one placement at 1, 4 and 12 threads (`runs/gating_run_23.rst`),
and runs 25 and 26 wrote the same tree.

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
database. A CI run from a clean clone with an empty home folder took 13 minutes on four threads at commit 078905d, 39 minutes at commit e524302 while a detailed route ran beside it, 39 minutes at commit 7c8cce6 beside run 14's placement and tree stages, 41 minutes at commit 2bcad4c beside run 15's detailed routing, 43 minutes at commit 7fcf484 beside run 15's own checks and views, 40 minutes at commit 38a1a0c beside run 17's first stages, 40 minutes at commit fa0f20e beside run 17's further sign-off runs, 29 minutes at commit a327b8a beside run 20's first stages, 30 minutes at commit e74c8b1 beside run 21's detailed routing, 35 minutes at commit 9c9ed06 on three cores beside run 22's first stages, 24 minutes at commit d59b505 beside run 25's global and detailed routing, and 26 minutes at commit e71e42e beside run 26's first stages.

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
build folder under `/var/cache`; it took 3 hours 3 minutes on twelve threads in run 17, 2 hours 45 minutes in run 22 (release 1.2), 2 hours 49 minutes in run 25 and 3 hours 3 minutes in run 26 (release 1.3), views included. To rebuild a release, check out its commit (release 1.3: e71e42e; release 1.2: 9c9ed06; release 1.1: 38a1a0c) and run `make release-check NUM_CORES=12`; at a fixed thread count the flow repeats every stage metric and cell place up to global routing, and closely, not exactly, after it. Other targets: `make synth`,
`floorplan`, `place`, `cts` (the tree stage, then hold repair in `shift`),
`grt`, `route`, `cases` (regenerates `tests/cases/`), `picture`. The build
folder is `build/`.
