# Wismar-ELE

Wismar-ELE is the camera-to-map edge likelihood engine of a vehicle
localization SoC. It scores 64 particle poses against 256 map line segments
and the current edge distance tile: each segment is moved into the camera
frame, sampled, projected through a two-coefficient lens model into the
128 x 64 tile, and every sample adds a clipped squared distance and an
orientation penalty to its particle's 24-bit score. The block is one flat hard
macro on ASAP7 at 1.0 GHz with six SRAM macros and two projection lanes.

![Routed layout of run 11](runs/layout.png)

The routed block of run 11, drawn by `make picture` from its final
database: the six SRAM macros as pale green blocks (tile banks along
the north edge, pose buffer north-east, segment buffer south-east), the
standard cells in grey under the signal and clock routing of M2 to M7, each
layer in its own colour, and the pins on the edges. Supply rails and straps,
taps, fill and decaps are left out.

## Status

**Not signed off.** The latest build is run 11, `make release-check` at
commit 16065ff (`runs/release_run_11.rst`). Its sign-off run ends
`SIGNOFF FAIL` with 26 checks passed and three failed:

- electrical: 8 pins over the 320 ps slew limit at SS (worst 379 ps), on
  three SRAM read data nets that repair design judged from estimates 1.47
  times too low; the flow now repairs slews to 35% under the limit;
- goals: die area 38,021 um2 against at most 37,987, because the flow
  resized the core for the changed netlist; the flow now keeps the frozen
  outline;
- record: setup slack and wire length moved by more than 2% (both better);
  renewed by a second sign-off run on the same layout with `--record`.

Both fixes are committed and were checked to global routing in run 12
(commit 733e435): the die is the frozen outline again, the three nets read
21 to 107 ps in the estimate, and the tree balanced to 348.7 ps, as in run
10. They have not been routed or signed off yet; a new `make release-check`
is the next step. Gate-level simulation now passes on
both netlists: run 10's two failing runs came from a memory write in the
first capture cycle after a scan shift, and the memories' chip enables are
now held off while `test_mode` is high (commit 17c92fe, the one RTL change
after the freeze at 37b28bf, with its reason in `runs/release_run_10.rst`).
Our clock figures miss in run 11: insertion delay 360.9 ps against 350 ps
(run 10 met it at 337.9 ps) and the register skew and unshared variation
against the stage budget, all from the ungated register tree. Release 1.0
remains run 10 (commit e524302), whose views the integration notes
describe.

Figures are from run 11 (commit 16065ff) and its sign-off run unless the row
says otherwise.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sustained scoring rate (`FIGURE samples_per_cycle`, workload run) | at least 1.6 samples a cycle | 1.95 | sign-off goals, run 11, 16065ff |
| clk_core setup at SS, func | 0 or more | +51.0 ps (FF +197.3, TT +147.6) | sign-off, run 11, 16065ff |
| Setup at SS, shift | 0 or more | +233.0 ps | sign-off, run 11, 16065ff |
| Hold, every mode and corner | 0 or more | +1.3 ps worst (shift, FF); func +1.5 ps at FF | sign-off, run 11, 16065ff |
| Clock slew | sign-off limit | 33.1 ps worst | sign-off, run 11, 16065ff |
| Signal slew, capacitance | Liberty and SDC limits | slew: 8 pins over at SS, worst 379 ps against 320 (open); capacitance: pass | sign-off, run 11, 16065ff |
| Port budgets, constraints, crossings | sign-off | pass (port skew 19.7 ps) | sign-off, run 11, 16065ff |
| DRC, LVS, routing | sign-off | pass, 0 router violations (antenna: no rules in the kit) | sign-off, run 11, 16065ff |
| Static IR drop | 3% per rail | 1.94% worst, fed at the landing points | sign-off, run 11, 16065ff |
| Power on the workload | estimate | 67.2 mW | sign-off, run 11, 16065ff |
| Equivalence, RTL match | sign-off | pass | sign-off, run 11, 16065ff |
| Gate-level simulation | every run on both netlists | pass, 22 of 22 | sign-off, run 11, 16065ff |
| Bench, coverage, mutants | 90% lines and branches, mutant bars | 100% lines, 99.6% branches; 29 of 30 and 18 of 20 caught | sign-off, run 11, 16065ff |
| Cells | about 50,000 (ceiling 100,000) | 77,753 synthesised, 83,763 placed | sign-off, run 11, 16065ff |
| Outline | 3:2, 54% at the floorplan, die at most 37,987 um2 | die 237.870 x 159.840 um, 38,021 um2 (open; the frozen 237.654 x 159.840 um is now fixed in the flow); 56.0% after routing | sign-off, run 11, 16065ff |
| Hold buffers at the tree stage | by class | 5,004: 1,656 scan links, 2,715 functional, 633 ports (run 7: 12,143) | `scripts/clock_tree_report.tcl`, run 11, 16065ff |
| SLVT share | at most 32% of cells | 6.64% | `scripts/figures.py`, run 11, 16065ff |
| clk_core insertion delay | 350 ps at SS | 360.9 ps (open; run 10: 337.9 ps) | `scripts/figures.py`, run 11, 16065ff |
| clk_core skew between registers, no derates | 25 ps (stage budget) | 61.0 ps at SS, 27.1 ps at FF (open; run 10: 40.8 and 29.4) | `scripts/figures.py`, run 11, 16065ff |
| clk_core clock variation the tree does not share | 15 ps (stage budget) | 31.2 ps at SS, 19.0 ps at FF (open) | `scripts/figures.py`, run 11, 16065ff |
| Stall nets, flat timing | figure | +51 ps at SS (+482 at FF), 6,712 flops reached | `runs/stall_broadcast.txt`, run 11, 16065ff |
| Broadcast nets (start point, step, lens and intrinsic constants), flat timing | figure | +146 ps at SS, 538 flops reached | `runs/stall_broadcast.txt`, run 11, 16065ff |
| Scan shift, all sixteen chains | pass | pass, 8,507 scan flops | `scripts/scan_shift.py`, run 11, 16065ff |
| Scan capture with stall and enable faults | faults detected | pass | `scripts/scan_capture.py`, run 11, 16065ff |
| No unknown control output after reset | pass | pass on RTL, synthesised and final netlists | `scripts/reset_xsim.py`, run 11, 16065ff |
| Hand-off views against the database and flat timing | pass | `VIEWS CHECK PASS`; timing models within 0.80 ps of flat timing | `make check-views`, run 11, 16065ff |

Closed: specification, interface and integration notes; reference model and
cases; the RTL (frozen at 37b28bf, one change since at 17c92fe); the
testbench; constraints for both modes; the flow to GDS with our own scan
stitching and reordering, clock tree balancing, shift hold repair and power
grid scripts; the supply landing pattern; hold in `shift`, clock slew, the
hold buffer count; gate-level simulation of the final netlist; the view
writers and their check; the scan capture simulation (design review S3); our
own checks, each seen to fail once on a bad input.

Open (`signoff/pending`): slew at SS on eight pins and the die area, each
with a fix committed and not yet run; the clk_core insertion delay, register
skew and unshared clock variation, from the ungated register tree; three
mutants that survive the bench without changing any port, with their
reasons.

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
