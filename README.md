# Wismar-ELE

Wismar-ELE is the camera-to-map edge likelihood engine of a vehicle
localization SoC. It scores 64 particle poses against 256 map line segments
and the current edge distance tile: each segment is moved into the camera
frame, sampled, projected through a two-coefficient lens model into the
128 x 64 tile, and every sample adds a clipped squared distance and an
orientation penalty to its particle's 24-bit score. The block is one flat hard
macro on ASAP7 at 1.0 GHz with six SRAM macros and two projection lanes.

![Routed layout of release 1.0](runs/layout.png)

The routed block of release 1.0 (run 10), drawn by `make picture` from its
final database: the six SRAM macros as pale green blocks (tile banks along
the north edge, pose buffer north-east, segment buffer south-east), the
standard cells in grey under the signal and clock routing of M2 to M7, each
layer in its own colour, and the pins on the edges. Supply rails and straps,
taps, fill and decaps are left out.

## Status

**Release 1.0 is run 10, `make release-check` at commit e524302, and it is
not signed off.** Its sign-off run passes every check but gate-level
simulation (`runs/release_run_10.rst`); a second sign-off run on the same
layout with the closed rows removed and `--record` ends `SIGNOFF OPEN` with
gatesim the only open check: the final netlist fails two of the bench's
gate-level runs (`reset_both`, seeds 1 and 2, from every start), which the
synthesised netlist passes. The cause is a memory write in the first capture
cycle after a scan shift, from write enable registers that held shifted
values; the memories' chip enables are now held off while `test_mode` is
high (commit 17c92fe, the one RTL change after the freeze, with its reason in
`runs/release_run_10.rst`). Run 11, a new `make release-check` with that
change and two scan flow fixes (commit 16065ff), has not finished; until it
does, the figures below stay run 10's. The three rows that run 7 left (hold
in `shift` at FF, clock slew at TT)
are closed. The RTL was frozen at commit 37b28bf and changed once since, at
17c92fe (`runs/README.rst`).

Figures are from run 10 (commit e524302) and its sign-off run unless the row
says otherwise.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sustained scoring rate (`FIGURE samples_per_cycle`, workload run) | at least 1.6 samples a cycle | 1.95 | sign-off goals, run 10, e524302 |
| clk_core setup at SS, func | 0 or more | +19.9 ps (FF +184.9, TT +127.8) | sign-off, run 10, e524302 |
| Setup at SS, shift | 0 or more | +288.4 ps | sign-off, run 10, e524302 |
| Hold, every mode and corner | 0 or more | +3.1 ps worst (shift, FF); func +6.1 ps at FF | sign-off, run 10, e524302 |
| Clock slew | sign-off limit | 31.0 ps worst | sign-off, run 10, e524302 |
| Port budgets, constraints, crossings | sign-off | pass (port skew 25.7 ps) | sign-off, run 10, e524302 |
| DRC, LVS, routing | sign-off | pass, 0 router violations (antenna: no rules in the kit) | sign-off, run 10, e524302 |
| Static IR drop | 3% per rail | 1.93% worst, fed at the landing points | sign-off, run 10, e524302 |
| Power on the workload | estimate | 67.2 mW | sign-off, run 10, e524302 |
| Equivalence, RTL match | sign-off | pass | sign-off, run 10, e524302 |
| Gate-level simulation | every run on both netlists | synthesised: pass; final: 2 of 11 runs fail (diagnosed and fixed at 17c92fe; run 11 not finished) | sign-off, run 10, e524302 |
| Bench, coverage, mutants | 90% lines and branches, mutant bars | 100% lines, 99.6% branches; 29 of 30 and 18 of 20 caught | sign-off, run 10, e524302 |
| Cells | about 50,000 (ceiling 100,000) | 77,606 synthesised, 84,500 placed | sign-off, run 10, e524302 |
| Outline | 3:2, 54% at the floorplan | die 237.654 x 159.840 um (37,987 um2); 56.3% after routing | sign-off, run 10, e524302 |
| Hold buffers at the tree stage | by class | 4,989: 1,625 scan links, 2,716 functional, 648 ports (run 7: 12,143) | `scripts/clock_tree_report.tcl`, run 10, e524302 |
| SLVT share | at most 32% of cells | 3.85% | `scripts/figures.py`, run 10, e524302 |
| clk_core insertion delay | 350 ps at SS | 337.9 ps (SRAMs 289.0 to 318.8); FF 214.8 ps | `scripts/figures.py`, run 10, e524302 |
| clk_core skew between registers, no derates | 25 ps (stage budget) | 40.8 ps at SS, 29.4 ps at FF (open; run 7: 104.5 and 68.6) | `scripts/figures.py`, run 10, e524302 |
| clk_core clock variation the tree does not share | 15 ps (stage budget) | 28.0 ps at SS, 17.3 ps at FF (open) | `scripts/figures.py`, run 10, e524302 |
| Stall nets, flat timing | figure | +35 ps at SS (+482 at FF), 6,712 flops reached | `runs/stall_broadcast.txt`, run 10, e524302 |
| Broadcast nets (start point, step, lens and intrinsic constants), flat timing | figure | +105 ps at SS (+499 at FF), 538 flops reached | `runs/stall_broadcast.txt`, run 10, e524302 |
| Scan shift, all sixteen chains | pass | pass, 8,507 scan flops | `scripts/scan_shift.py`, run 10, e524302 |
| Scan capture with stall and enable faults | faults detected | pass | `scripts/scan_capture.py`, run 10, e524302 |
| No unknown control output after reset | pass | pass on RTL, synthesised and final netlists | `scripts/reset_xsim.py`, run 10, e524302 |
| Hand-off views against the database and flat timing | pass | `VIEWS CHECK PASS`, 693 items; timing models within 0.4 ps of flat timing at every output (run 7: 14.3 ps) | `make check-views`, run 10, e524302 |

Closed: specification, interface and integration notes; reference model and
cases; the RTL, frozen; the testbench; constraints for both modes; the flow
to GDS with our own scan stitching and reordering, clock tree balancing,
shift hold repair and power grid scripts; the supply landing pattern; hold in
`shift`, clock slew, the hold buffer count; the view writers and their check;
the scan capture simulation (design review S3); our own checks, each seen to
fail once on a bad input.

Open (`signoff/pending`): the clk_core register skew and the unshared clock variation, which miss the stage budget after three attempts; three mutants that survive the bench without changing any
port, with their reasons.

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
database. A CI run from a clean clone with an empty home folder took 13 minutes on four threads at commit 078905d, and 39 minutes at commit e524302 while a detailed route ran beside it.

The whole build is

    make signoff

which runs the flow to GDS (`make finish`), then `signoff run
signoff/ele.toml`, then our own checks (`make own-checks`), then the views
(`make views`, `make check-views`). Our own checks are the scan shift
simulation through all sixteen chains (`scripts/scan_shift.py`), the scan
capture simulation with stall and clock gate enable faults
(`scripts/scan_capture.py`), the four-state reset simulation in Icarus on the
RTL and on the synthesised and final netlists (`scripts/reset_xsim.py`), and
the block figures (`scripts/figures.py`: SLVT share, utilisation, clock
insertion delay and skew, and the stall and broadcast nets' slack from flat
timing, written to `runs/block_figures.txt` and `runs/stall_broadcast.txt`).
Every step runs even after one fails, and the target fails if any did. `make
release-check` does the same in a clean clone beside this checkout, with its
build folder under `/var/cache`; it takes about three hours on eight threads. Other targets: `make synth`,
`floorplan`, `place`, `cts` (the tree stage, then hold repair in `shift`),
`grt`, `route`, `cases` (regenerates `tests/cases/`), `picture`. The build
folder is `build/`.
