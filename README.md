# Wismar-ELE

Wismar-ELE is the camera-to-map edge likelihood engine of a vehicle
localization SoC. It scores 64 particle poses against 256 map line segments
and the current edge distance tile: each segment is moved into the camera
frame, sampled, projected through a two-coefficient lens model into the
128 x 64 tile, and every sample adds a clipped squared distance and an
orientation penalty to its particle's 24-bit score. The block is one flat hard
macro on ASAP7 with six SRAM macros and two projection lanes, released at
1.1 GHz (release 1.4) and read at 1.0 GHz on the same layout.

![Routed layout of main, run 42](runs/layout.png)

The routed block of main's four repairs (run 42), drawn by `make picture`
from its final database: the six SRAM macros as pale green blocks (tile
banks along the north edge, pose buffer north-east, segment buffer
south-east), the standard cells in grey under the signal and clock routing
of M2 to M7, each layer in its own colour, and the pins on the edges. Supply
rails and straps, taps, fill and decaps are left out. Release 1.4's
floorplan is the same.

## Status

**Release 1.4 is the 1.1 GHz grade, commit 133de77, built by run 38 from
a clean clone (`make release-check NUM_CORES=10`, `runs/release_run_38.rst`).**
The `clk_core` period is set once, in `design.json` (909 ps), and synthesis,
the flow, both constraint files and the views read it there. Run 38's
sign-off run at 909 ps ended `SIGNOFF PASS ele: 29 passed`, its record
check 16 of 16 against the record that run 37 wrote (in release 1.4's
commit), and
`--release` in the same clone ended the same; every own check, the views
and the hold step's correlation pass on it. Every stage
repeated run 37 (commit 8d93a88, whose design, constraints and flow release
1.4 carries), so the figures below are the same in both runs. The same
database read at 1000 ps, the 1.0 GHz grade, has +102.6 ps of setup at SS,
and draws 54.9 mW on the workload at 1.0 GHz against 58.5 mW at 1.1 GHz.

**Main carries four repairs since release 1.4** (commits 5f57d50 and
65ce913, `runs/repair_run_39.rst`). The sequencer copies `NUM_PART` and
`NUM_SEG` at the start, which it read live, so a write during a frame
changed the running frame. The ring node lets no message leave cut at a ring
reset, where it could send a bridge response's header without its data
beat. The `shift` mode times `scan_en` as data at 100 MHz, where both modes
held it constant and no check reached a test enable. The SRAMs' setup and
hold checks are derated by 10%, as their delays were. Their layout is run 42
(commit 40f0d15, `runs/repair_run_42.rst`), whose flow puts a buffer in
front of each register input that global routing's hold repair leaves under
12 ps of hold (`runs/repair_run_41.rst` gives the cause and the first
layout with an 8 ps margin, which left two tile inputs at +4.7 and
+5.2 ps). Its sign-off run ended `SIGNOFF PASS ele: 28 passed` and wrote the
record in `runs/signoff.csv`, with setup at SS +11.0 ps, hold at FF
+10.3 ps and 58.68 mW on the workload; every own check, the views and the
hold step's correlation pass on it, and it keeps every bar that release 1.4
met, the 6 ps hold margin for flat timing at a top included. Main has not
been built from a clean clone yet, so release 1.4 stays the released design;
the targets table gives release 1.4's figures, with main's beside them
where the repairs or run 42 changed a row.

The way to 909 ps is in `runs/grade_trial.rst` (runs 27 to 36) and
`runs/grade_run_37.rst`. The trial found a fault in the bridge's crossing
bound, which ended on registers only and left 13 clock gate enables timed as
ordinary paths between the two clocks (fixed for both grades, design review
P6), and two faults of the tree stage (fixed). The `tile_*` inputs, 650 ps
outside and 259 ps inside at 909 ps, went from -46.0 ps to +8.4 ps at the
tree stage: their clock leaves gather behind a buffer of their own, and the
shift hold repair no longer buys hold on the stream inputs' D pins again.
They end at +11.6 ps of setup at SS and +6.3 ps of hold at FF, the worst
paths of the block on both counts. Run 36's sign-off failed only the `sdc`
check: `clk_ring`'s named port budget reference sat 0.84 ps before the mean
arrival at FF, so every ring budget was 0.84 ps short. Commit 8d93a88 widens
every budget of a named reference's clock by that distance (design review
P7).

Release 1.3 (run 26, commit e71e42e, `runs/release_run_26.rst`), signed off
at 1.0 GHz only with 54.9 mW on the workload, came before it; the targets
table gives its figures beside release 1.4's. Release 1.2 (run 22, commit
9c9ed06) and release 1.1 (run 17, commit 38a1a0c) came before that, and
release 1.0 (run 10, commit e524302, not signed off) before them. Each
rebuilds from its commit with its own commands.

Figures of the 1.1 GHz grade are from run 38, release 1.4 at commit
133de77, from its sign-off run or our scripts on its final database, and
equal run 37's; the 1.0 GHz column is the same database read at 1000 ps
(`make timing-1000`, `make power-1000`, run 38) where it is measured, and
release 1.3's own figure (run 26, e71e42e) otherwise, marked so. Figures
marked main are run 42's (commit 40f0d15), from its sign-off run or our
scripts on its final database. The hold buffer count by class is from the tree stage
of run 13 (commit 78fc492).

| Target | Specification | 1.1 GHz grade (909 ps): release 1.4, run 38, 133de77 | 1.0 GHz grade (1000 ps) | Source |
| --- | --- | --- | --- | --- |
| Power on the workload (`power_mw`, SRAMs at 3 mW each included) | 1.1 GHz: at most 61.0 mW; 1.0 GHz: at most 57.0 mW | 58.5 mW; main (run 42): 58.7 mW | run 38 at 1000 ps: 54.9 mW (a workload run of its own); main (run 42): 55.0 mW; release 1.3: 54.9 mW | sign-off; `make power-1000` |
| Sustained scoring rate (`FIGURE samples_per_cycle`, workload run) | at least 1.6 samples a cycle | 1.95 | 1.95 (release 1.3) | sign-off goals |
| clk_core setup at SS, func | 1.1 GHz: 0 or more; 1.0 GHz: +91 ps or more (release 1.3: +41) | +11.6 ps (TT +84.7, FF +122.5); main (run 42): +11.0 ps | run 38 at 1000 ps: +102.6 ps; main (run 42): +101.9 ps; release 1.3: +51.4 ps | sign-off; `make timing-1000` |
| Setup at SS, shift | 0 or more | +244.2 ps; main (run 42): +200.8 ps | release 1.3: +313.9 ps | sign-off |
| Hold, every mode and corner | 0 or more | +6.3 ps worst (func and shift at FF, `tile_data[31]`); main (run 42): +10.3 ps (`tile_data[89]`) | same layout; release 1.3: +8.2 ps | sign-off |
| Hold margin left for flat timing at a top | +6 ps or more, every mode and corner | +6.3 ps at FF, +19.3 ps at TT, +21.7 ps at SS, in both modes; main (run 42): +10.3 / +21.2 / +27.9 ps | same layout; release 1.3: +8.2 / +16.2 / +22.1 ps | sign-off |
| `scan_en` timed in `shift` to every test enable | every scan flop and clock gate, setup and 6 ps of hold | release 1.4 read with main's constraints: 8,658 of 8,658, hold +19.6 ps at FF, setup +4,237 ps at SS; main (run 42): 8,674 of 8,674, +30.0 ps, +4,148 ps | release 1.4's own constraints hold `scan_en` at 1 (0 reached) | `make scan-sram-timing` |
| SRAM pins, setup and hold checks derated by 10% | setup 0 or more, hold 6 ps or more | release 1.4 read with main's constraints: hold +26.1 ps at FF, setup +94.2 ps at SS; main (run 42): +38.8 ps, +120.0 ps | release 1.4's own constraints leave the checks not derated | `make scan-sram-timing` |
| Post-route hold step against sign-off | worst 20 endpoints of each mode within 1 ps | 80 of 80; main (run 42): 80 of 80 | release 1.3: 80 of 80 | `scripts/hold_step_correlation.py` |
| FF timing model's clock-to-output against flat timing's earliest | within 5 ps | within 0.5 ps as the check prints it; main (run 42): within 0.5 ps | release 1.3: within 0.59 ps | `make check-views` |
| Clock slew | sign-off limit | 28.3 ps worst | release 1.3: 29.4 ps | sign-off |
| Signal slew, capacitance | Liberty and SDC limits | pass (electrical 13 of 13; worst slew 311.5 ps against 320 ps at SS) | release 1.3: pass | sign-off |
| Port budgets, constraints, crossings | sign-off | pass (sdc 21 of 21, port skew 20.0 ps) | release 1.3: pass (port skew 19.8 ps) | sign-off |
| DRC, LVS, routing | sign-off | pass: 0 router violations, 0 DRC markers judged, LVS traced to the cells' pins (the platform has no LVS deck) | release 1.3: pass | sign-off |
| Static IR drop | 3% per rail | 1.70% worst, fed at the landing points | release 1.3: 1.53% | sign-off |
| Equivalence, RTL match | sign-off | pass | release 1.3: pass | sign-off |
| Gate-level simulation | every run on both netlists | pass, 22 of 22 | release 1.3: pass, 22 of 22 | sign-off |
| Bench, coverage, mutants | 90% lines and branches, mutant bars | 100% lines, 99.6% branches; 28 of 30 and 18 of 20 caught | same RTL and bench | sign-off |
| SRAM clock gates | each SRAM clocked exactly when enabled or in reset | proven on the RTL, 6 of 6 (`MACRO CLOCK CHECK PASS`) | same RTL | `make macro-clock-check` |
| Cells | about 50,000 (ceiling 100,000) | 77,880 synthesised, 85,667 placed; main (run 42): 78,460 and 86,454 | release 1.3: 77,880 and 85,355 | sign-off, `scripts/figures.py` |
| Outline | 3:2, 54% at the floorplan, die at most 37,987 um2 | die 237.654 x 159.840 um, 37,987 um2; 56.65% after routing (main, run 42: 56.87%) | same outline | sign-off, `scripts/figures.py` |
| Hold buffers at the tree stage | by class | not broken out for release 1.4 (5,179 in run 36's tree stage) | run 13: 4,442 (1,566 scan links, 2,312 functional, 564 ports) | `scripts/clock_tree_report.tcl` |
| SLVT share | at most 32% of cells | 7.30%; main (run 42): 7.85% | release 1.3: 7.31% | `scripts/figures.py` |
| clk_core insertion delay | 350 ps at SS | 337.6 ps; main (run 42): 328.7 ps | same layout; release 1.3: 342.7 ps | `scripts/figures.py` |
| clk_core skew between registers, no derates | 25 ps (stage budget) | 23.1 ps at SS, 23.2 ps at FF; main (run 42): 15.5 and 22.4 ps | same layout; release 1.3: 20.0 ps at SS | `scripts/figures.py` |
| clk_core clock variation the tree does not share | 15 ps (stage budget) | 7.3 ps at SS, 4.9 ps at FF; main (run 42): 11.0 and 5.2 ps | same layout; release 1.3: 9.7 ps at SS | `scripts/figures.py` |
| Stall nets, flat timing | figure | +73 ps at SS (+434 at FF), 6,712 flops reached; main (run 42): +58 ps (+426) | release 1.3: +60 ps at SS | `runs/stall_broadcast.txt` |
| Broadcast nets (start point, step, lens and intrinsic constants), flat timing | figure | +80 ps at SS (+313 at FF), 538 flops reached; main (run 42): +102 ps (+461) | release 1.3: +146 ps at SS | `runs/stall_broadcast.txt` |
| Scan shift, all sixteen chains | pass | pass, 8,507 scan flops; main (run 42): pass, 8,522 | release 1.3: pass | `scripts/scan_shift.py` |
| Scan capture with stall and enable faults | faults detected | pass | release 1.3: pass | `scripts/scan_capture.py` |
| No unknown control output after reset | pass | pass on RTL, synthesised and final netlists, `clk_core` at 1000 ps | release 1.3: pass | `scripts/reset_xsim.py` |
| Hand-off views against the database and flat timing | pass | `VIEWS CHECK PASS`, 713 items, `func` SDCs at 909 and 1000 ps; `TEST PASS`; main (run 42): `VIEWS CHECK PASS`, 713 items; `TEST PASS` | release 1.3: 697 items, 1000 ps only | `make check-views` |

Closed: specification, interface and integration notes; reference model and
cases; the RTL (frozen at 37b28bf, three changes since, the last the
frame size copy and whole ring messages at 5f57d50); the testbench (as
released in 1.2, with the frame run and the longer reset_ring added at
5f57d50);
constraints for both modes, with the port budget reference picked once and
its distance from the mean allowed for; the speed grade as one setting; the
flow to GDS with our own scan stitching and reordering, clock tree
balancing, shift hold repair, hold pads at global routing, post-route hold
step and power grid scripts;
the supply landing pattern; the workload power targets of both grades; the
register skew and unshared clock variation against the stage budget; the
hold margin for flat timing at a top and the clk_core insertion delay; the
clock slew, the frozen outline, gate-level simulation of the final netlist;
the view writers and their check; the scan capture simulation (design
review S3); our own checks, each seen to fail once on a bad input; the
1.1 GHz grade's clean-clone release check (release 1.4, run 38). At 909 ps
all of these hold on run 38 and on main's layout (run 42).

Open: a clean-clone release check of main (`make release-check NUM_CORES=6`).
In `signoff/pending`, four mutants that survive the bench without
changing any port, with their reasons. Open outside it: the bench's
blindness to a read of stale SRAM data (design review P2). Release 1.4's
margins are thin where the tile inputs sit: +6.3 ps of hold at FF against
the 6 ps bar and 23.1 ps of skew against 25 ps. Global routing's hold
estimate at the tile inputs missed the extracted figure by up to 3 ps either
way in runs 39 and 41, which the 12 ps pad margin allows for; the setup
estimate of a padded input was up to 7 ps optimistic (run 41). The detailed router repeats
a run at a fixed thread count from one global route (runs 36, 37 and 38),
but runs 25 and 26 from one placement and tree differed after the first
pass (17,331 and 17,300 violations); the tree builder repeats, on one
placement at 1, 4 and 12 threads (`runs/gating_run_23.rst`).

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
database. A CI run from a clean clone with an empty home folder took 13 minutes on four threads at commit 078905d, 39 minutes at commit e524302 while a detailed route ran beside it, 39 minutes at commit 7c8cce6 beside run 14's placement and tree stages, 41 minutes at commit 2bcad4c beside run 15's detailed routing, 43 minutes at commit 7fcf484 beside run 15's own checks and views, 40 minutes at commit 38a1a0c beside run 17's first stages, 40 minutes at commit fa0f20e beside run 17's further sign-off runs, 29 minutes at commit a327b8a beside run 20's first stages, 30 minutes at commit e74c8b1 beside run 21's detailed routing, 35 minutes at commit 9c9ed06 on three cores beside run 22's first stages, 24 minutes at commit d59b505 beside run 25's global and detailed routing, 26 minutes at commit e71e42e beside run 26's first stages, 29 minutes at commit 8d93a88 beside run 37's detailed routing, 43 minutes at commit 9b2c462 beside run 37's `--release` sign-off run, 22 minutes at commit 65ce913 beside run 39's detailed routing, 18 minutes at commit f13c332, 17 minutes at commit e1f6b73 beside run 41's first hold step, 18 minutes at commit 94376a9 beside run 42's detailed routing, and 17 minutes at commit 40f0d15 beside run 42's sign-off run.

The whole build is

    make signoff

which runs the flow to GDS (`make finish`; global routing ends with the
hold pads of `flow/scripts/grt_hold_pad.tcl`, and after detailed routing
`flow/scripts/route_hold.tcl` runs the hold step on extracted parasitics in
a session of its own), then `signoff run signoff/ele.toml`, then our own
checks (`make own-checks`), then the views (`make views`, `make
check-views`, and `make test-check-views`, which sees the check fail on bad
timing models), then `make test-scan-sram-timing`, which sees the report
below fail on the constraints without its two repairs, then `make
hold-step-correlation`, which holds the hold
step's worst endpoints against the sign-off run's slack, and last the 1.0 GHz
reading of the same database: `make timing-1000` (setup by class at 1000 ps
with the sign-off run's parasitics) and `make power-1000` (sign-off's power
check alone, on a workload run of its own at 1000 ps). Our own checks are the scan shift
simulation through all sixteen chains (`scripts/scan_shift.py`), the scan
capture simulation with stall and clock gate enable faults
(`scripts/scan_capture.py`), the four-state reset simulation in Icarus on the
RTL and on the synthesised and final netlists (`scripts/reset_xsim.py`),
the block figures (`scripts/figures.py`: SLVT share, utilisation, clock
insertion delay and skew, and the stall and broadcast nets' slack from flat
timing, written to `runs/block_figures.txt` and `runs/stall_broadcast.txt`),
the proof that each SRAM is clocked exactly in the cycles that enable it
(`scripts/macro_clock_check.py`), and the report of `scan_en` and the SRAM
pins in each mode at SS and FF (`scripts/scan_sram_timing.py`): every test
enable reached from `scan_en` in `shift`, each SRAM check at 1.1 times its
library value, setup at SS and at least 6 ps of hold at FF. `make power-breakdown` splits the sign-off
run's workload power by class, unit and clock gate, and `make shift-power`
estimates the power in scan shift.
Every step runs even after one fails, and the target fails if any did. `make
release-check` does the same in a clean clone beside this checkout, with its
build folder under `/var/cache`; it took 3 hours 3 minutes on twelve threads in run 17, 2 hours 45 minutes in run 22 (release 1.2), 2 hours 49 minutes in run 25, 3 hours 3 minutes in run 26 (release 1.3) and 2 hours 18 minutes on ten threads in run 38 (release 1.4), views included. To rebuild a release, check out its commit (release 1.4: 133de77, with `NUM_CORES=10`; release 1.3: e71e42e; release 1.2: 9c9ed06; release 1.1: 38a1a0c) and run `make release-check NUM_CORES=12`; at a fixed thread count the flow repeats every stage metric and cell place up to global routing, and closely, not exactly, after it. The record in `runs/signoff.csv` is run 42's, main's layout, made on six threads from global routing on (its earlier stages ran on four, and run 40 repeated them on ten), so a build of main runs at `NUM_CORES=6`; release 1.4's record is in its own commit, and run 38 repeated run 37 at ten threads, every stage from an empty folder. Other targets: `make synth`,
`floorplan`, `place`, `cts` (the tree stage, then hold repair in `shift`),
`grt`, `route`, `cases` (regenerates `tests/cases/`), `picture`. The build
folder is `build/`.
