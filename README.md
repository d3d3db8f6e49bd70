# Wismar-ELE

Wismar-ELE is the camera-to-map edge likelihood engine of a vehicle
localization SoC. It scores 64 particle poses against 256 map line segments
and the current edge distance tile: each segment is moved into the camera
frame, sampled, projected through a two-coefficient lens model into the
128 x 64 tile, and every sample adds a clipped squared distance and an
orientation penalty to its particle's 24-bit score. The block is one flat hard
macro on ASAP7 at 1.0 GHz with six SRAM macros and two projection lanes.

![Routed layout of run 17](runs/layout.png)

The routed block of run 17 (release 1.1), drawn by `make picture` from its
final database: the six SRAM macros as pale green blocks (tile banks along
the north edge, pose buffer north-east, segment buffer south-east), the
standard cells in grey under the signal and clock routing of M2 to M7, each
layer in its own colour, and the pins on the edges. Supply rails and straps,
taps, fill and decaps are left out.

## Status

**Signed off: release 1.1 is commit 38a1a0c**, built by run 17
(`runs/release_run_17.rst`): `make release-check` at that commit, a clean
clone with every stage from synthesis to the views in one go on twelve
threads, 3 hours 3 minutes. Its sign-off run ends `SIGNOFF PASS ele: 29
passed` (not applicable: frozen, antenna, rebuilt, levels, faults), and a
further run with the release bars (`signoff run signoff/ele.toml
--release`) in the same clone, against the figures that run 17 recorded,
ends `SIGNOFF PASS ele: 29 passed` as well.

- Timing passes in `func` and `shift` at SS, TT and FF: setup at SS
  +46.0 ps in `func`, worst hold +3.2 ps (`shift` at FF, the `rst_core_n`
  synchroniser) and +8.0 ps in `func` at FF (tile bank 0 write data).
  Detailed routing ends with a hold step (`flow/scripts/route_hold_eco.tcl`)
  that extracts a copy of the routed design in a session of its own and moves
  the data path cells of hold endpoints under 15 ps one threshold voltage
  step slower (624 cells) and tile bank 0's own clock tap and buffer one step
  faster, with no new cell and no new wire.
- Routing, DRC and LVS pass, which judges the extraction of a copy (commit
  e7c1f50): in run 15 the step's extraction in the routing session had
  rewritten the wires.
- Our own checks pass on the final database (scan shift through all sixteen
  chains, scan capture, reset simulation on three netlists), and so do the
  views (`VIEWS CHECK PASS`, timing models within 0.56 ps of flat timing).
- Open: of our clock figures, the register skew at SS (33.0 ps) and the
  unshared clock variation (28.0 ps at SS, 16.4 ps at FF) miss the stage
  budget, from the ungated register tree, after three attempts; they are
  listed in `signoff/pending`, and `make signoff` ends with an error from
  `make figures` for them alone. Three mutants survive, listed with their
  reasons. The hold margin of release 1.1 is thin against the 4 to 6 ps by
  which flat timing at a top can read hold worse.

**Release 1.2 is in progress and not yet built.** Since release 1.1 the
flow reads `shift` with the gated registers clocked and the port budgets
after the clock nets' estimate, adds hold margin at the SRAM clock pins for
the repair at global routing, and runs the post-route hold step in a session
of its own with each mode at each corner read as sign-off reads it (its
worst 20 endpoints of each mode equal sign-off's within 1 ps on run 17's
database). The FF timing model now carries the earliest clock-to-output,
for hold at the top. Run 21 (`runs/release_run_20.rst`), run 20's clone
resumed at detailed routing at commit e74c8b1 after the hold step crashed
inside the routing session, ends `SIGNOFF PASS ele: 29 passed` with hold at
+10.7 ps or more in every mode and corner and setup at SS +46.4 ps in
`func`. It is not a release run, and the release needs one clean `make
release-check` of that code.

Release 1.0 (run 10, commit e524302) was not signed off; release 1.1
replaces it. Every figure below is from run 17 at commit 38a1a0c, from its
sign-off run or from our scripts on its final database, except the hold
buffer count by class (run 13, commit 78fc492) and the three rows on the
hold margin, the hold step and the FF model, which name their runs 18 and
21 (not releases).

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sustained scoring rate (`FIGURE samples_per_cycle`, workload run) | at least 1.6 samples a cycle | 1.95 | sign-off goals, run 17, 38a1a0c |
| clk_core setup at SS, func | 0 or more | +46.0 ps (FF +203.0, TT +157.6) | sign-off, run 17, 38a1a0c |
| Setup at SS, shift | 0 or more | +247.2 ps | sign-off, run 17, 38a1a0c |
| Hold, every mode and corner | 0 or more | +3.2 ps worst (shift, FF, `rst_core_n` synchroniser); func +8.0 ps at FF (tile bank 0 write data) | sign-off, run 17, 38a1a0c |
| Hold margin left for flat timing at a top | +6 ps or more, every mode and corner | release 1.1: +3.2 ps (open); run 21, not a release: +10.7 ps at FF, +22.2 ps at TT, +31.3 ps at SS, in both modes | sign-off, run 17, 38a1a0c; run 21, e74c8b1 |
| Post-route hold step against sign-off | worst 20 endpoints of each mode within 1 ps | 80 of 80 on run 17's routed database | `scripts/hold_step_correlation.py`, run 18, ebffbc3 |
| FF timing model's clock-to-output against flat timing's earliest | within 5 ps | release 1.1: up to 20.4 ps later (`scan_out[1]`); the current writer within 0.56 ps on run 17's database | views of run 18, a327b8a |
| Clock slew | sign-off limit | 25.4 ps worst | sign-off, run 17, 38a1a0c |
| Signal slew, capacitance | Liberty and SDC limits | pass (electrical 13 of 13) | sign-off, run 17, 38a1a0c |
| Port budgets, constraints, crossings | sign-off | pass (port skew 17.7 ps) | sign-off, run 17, 38a1a0c |
| DRC, LVS, routing | sign-off | pass: 0 router violations, 0 DRC markers judged, LVS traced to the cells' pins (the platform has no LVS deck) | sign-off, run 17, 38a1a0c |
| Static IR drop | 3% per rail | 1.92% worst, fed at the landing points | sign-off, run 17, 38a1a0c |
| Power on the workload | estimate | 67.3 mW | sign-off, run 17, 38a1a0c |
| Equivalence, RTL match | sign-off | pass | sign-off, run 17, 38a1a0c |
| Gate-level simulation | every run on both netlists | pass, 22 of 22 | sign-off, run 17, 38a1a0c |
| Bench, coverage, mutants | 90% lines and branches, mutant bars | 100% lines, 99.6% branches; 29 of 30 and 18 of 20 caught | sign-off, run 17, 38a1a0c |
| Cells | about 50,000 (ceiling 100,000) | 77,753 synthesised, 83,766 placed | sign-off, run 17, 38a1a0c |
| Outline | 3:2, 54% at the floorplan, die at most 37,987 um2 | die 237.654 x 159.840 um, 37,987 um2; 56.2% after routing | sign-off, run 17, 38a1a0c |
| Hold buffers at the tree stage | by class | 4,442: 1,566 scan links, 2,312 functional, 564 ports (run 7: 12,143) | `scripts/clock_tree_report.tcl`, run 13, 78fc492 |
| SLVT share | at most 32% of cells | 6.64% | `scripts/figures.py`, run 17, 38a1a0c |
| clk_core insertion delay | 350 ps at SS | 327.2 ps | `scripts/figures.py`, run 17, 38a1a0c |
| clk_core skew between registers, no derates | 25 ps (stage budget) | 33.0 ps at SS (open), 18.2 ps at FF | `scripts/figures.py`, run 17, 38a1a0c |
| clk_core clock variation the tree does not share | 15 ps (stage budget) | 28.0 ps at SS, 16.4 ps at FF (open) | `scripts/figures.py`, run 17, 38a1a0c |
| Stall nets, flat timing | figure | +46 ps at SS (+499 at FF), 6,712 flops reached | `runs/stall_broadcast.txt`, run 17, 38a1a0c |
| Broadcast nets (start point, step, lens and intrinsic constants), flat timing | figure | +139 ps at SS (+504 at FF), 538 flops reached | `runs/stall_broadcast.txt`, run 17, 38a1a0c |
| Scan shift, all sixteen chains | pass | pass, 8,507 scan flops | `scripts/scan_shift.py`, run 17, 38a1a0c |
| Scan capture with stall and enable faults | faults detected | pass | `scripts/scan_capture.py`, run 17, 38a1a0c |
| No unknown control output after reset | pass | pass on RTL, synthesised and final netlists | `scripts/reset_xsim.py`, run 17, 38a1a0c |
| Hand-off views against the database and flat timing | pass | `VIEWS CHECK PASS`, 693 items; timing models within 0.56 ps of flat timing | `make check-views`, run 17, 38a1a0c |

Closed: specification, interface and integration notes; reference model and
cases; the RTL (frozen at 37b28bf, one change since at 17c92fe); the
testbench; constraints for both modes; the flow to GDS with our own scan
stitching and reordering, clock tree balancing, shift hold repair, post-route
hold step and power grid scripts; the supply landing pattern; sign-off of the
whole level (run 17); clock slew, the hold buffer count, the frozen outline,
the clock insertion delay; gate-level simulation of the final netlist; the
view writers and their check; the scan capture simulation (design review
S3); our own checks, each seen to fail once on a bad input; the post-route
hold step reading as sign-off reads (run 18) and the FF model's
clock-to-output from the earliest path, both in the code of release 1.2.

Open (`signoff/pending`): the clk_core register skew at SS and the unshared
clock variation, from the ungated register tree, after three attempts; three
mutants that survive the bench without changing any port, with their
reasons. Open outside it: release 1.2's clean `make release-check`, whose
code run 21 built from detailed routing on.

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
database. A CI run from a clean clone with an empty home folder took 13 minutes on four threads at commit 078905d, 39 minutes at commit e524302 while a detailed route ran beside it, 39 minutes at commit 7c8cce6 beside run 14's placement and tree stages, 41 minutes at commit 2bcad4c beside run 15's detailed routing, 43 minutes at commit 7fcf484 beside run 15's own checks and views, 40 minutes at commit 38a1a0c beside run 17's first stages, 40 minutes at commit fa0f20e beside run 17's further sign-off runs, 29 minutes at commit a327b8a beside run 20's first stages, and 30 minutes at commit e74c8b1 beside run 21's detailed routing.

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
build folder under `/var/cache`; it took 3 hours 3 minutes on twelve threads in run 17, views included. Other targets: `make synth`,
`floorplan`, `place`, `cts` (the tree stage, then hold repair in `shift`),
`grt`, `route`, `cases` (regenerates `tests/cases/`), `picture`. The build
folder is `build/`.
