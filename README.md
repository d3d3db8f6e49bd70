# Wismar-ELE

Wismar-ELE is the camera-to-map edge likelihood engine of a vehicle
localization SoC. It scores 64 particle poses against 256 map line segments
and the current edge distance tile: each segment is moved into the camera
frame, sampled, projected through a two-coefficient lens model into the
128 x 64 tile, and every sample adds a clipped squared distance and an
orientation penalty to its particle's 24-bit score. The block is one flat hard
macro on ASAP7 at 1.0 GHz with six SRAM macros and two projection lanes.

![Routed layout](runs/layout.png)

The picture is the routed block of run 7 (`runs/release_run.rst`), the
flow's own final image: tile banks along the north edge, pose buffer
north-east, segment buffer south-east, the M8 and M9 supply straps over
everything. `make picture` now draws a final database with the macros,
the standard cells and the signal routing apart, and the straps left out.

## Status

The design is **not signed off**. Run 7 (commit f99ea21) built the whole
level from a clean checkout to GDS and failed sign-off on one hold miss in
scan shift and one register clock pin over the clock slew limit, and missed
our own clock skew and insertion figures. The fixes (balanced clock trees,
SRAM taps by latency, scan chains reordered by clock leaf, hold repair in
`shift`, output port buffers at their pins) are in run 10, `make
release-check` at commit e524302, whose tree stage and global routing are
recorded in `runs/clock_closure.rst`; its sign-off figures are not in this
table yet. The RTL is frozen at commit 37b28bf (`runs/README.rst`). Every
open item stands in `signoff/pending` with its figure and cause.

Figures are from run 7's layout and its second sign-off run, configuration
of commit bf10b96, unless the row names run 10.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sustained scoring rate | at least 1.6 samples a cycle | 1.950 | bench `+test=workload`, 37b28bf |
| clk_core setup at SS, func | 0 or more | +28.5 ps | sign-off, run 7 |
| Setup at SS, shift | 0 or more | +285 ps | sign-off, run 7 |
| Hold, every mode and corner | 0 or more | -11.8 ps, one path in shift at FF (open); func +5.8 ps at FF | sign-off, run 7 |
| Clock slew | sign-off limit | 72.7 ps at one of 8,507 register pins against 60 ps at TT (open) | sign-off, run 7 |
| clk_core register clock arrivals | balanced | 320.0 to 358.8 ps at SS, placement estimate | tree stage, run 10, e524302 |
| Hold buffers at the tree stage | few | 4,989: 1,625 scan links, 2,716 functional, 648 ports (run 7: 12,143) | tree report, run 10, e524302 |
| Global routing | no overflow | 0 overflow, 543,109 um, setup -6.2 ps after repair | run 10, e524302 |
| Port budgets, constraints, crossings | sign-off | pass | sign-off, run 7 |
| DRC, LVS, routing | sign-off | pass, 0 router violations (antenna: no rules in the kit) | sign-off, run 7 |
| Static IR drop | 3% per rail | 1.61% VDD, 1.93% VSS, fed at the landing points | sign-off, run 7 |
| Power on the workload | estimate | 67.5 mW | sign-off, run 7 |
| Equivalence, RTL match, gate-level simulation | sign-off | pass | sign-off, run 7 |
| Bench, coverage, mutants | 90% lines and branches, mutant bars | 100% lines, 99.6% branches; 29 of 30 and 18 of 20 caught | sign-off, run 7 |
| Cells | about 50,000 (ceiling 100,000) | 77,606 synthesised, 95,523 placed | sign-off, run 7 |
| Outline | 3:2, 54% at the floorplan | core 233.334 x 155.520 um, die 237.654 x 159.840 um (37,987 um2); 58.4% after routing | run 7 |
| SLVT share | at most 32% of cells | 3.18% | `scripts/figures.py`, run 7 |
| Stall nets, flat timing | figure | +49 ps at SS, 6,712 flops reached | `runs/stall_broadcast.txt`, run 7 |
| Broadcast nets, flat timing | figure | +104 ps at SS, 538 flops reached | `runs/stall_broadcast.txt`, run 7 |
| clk_core skew between registers | 25 ps (stage budget) | 127.2 ps at SS, 82.5 at FF (open) | `scripts/figures.py`, run 7 |
| clk_core insertion delay | 350 ps at SS | 399.5 ps at an SRAM pin, 326.2 ps at registers (open) | `scripts/figures.py`, run 7 |
| Scan shift, all sixteen chains | pass | pass, 8,507 scan flops | `scripts/scan_shift.py`, run 7 |
| No unknown control output after reset | pass | pass on RTL, synthesised and final netlists | `scripts/reset_xsim.py`, run 7 |

Closed: specification, interface and integration notes; reference model and
cases; the RTL, frozen; the testbench; constraints for both modes; the flow
to GDS with our own scan stitching, clock tree and power grid scripts; the
supply landing pattern; the view writers and their check (`make views`,
`make check-views`); the scan capture simulation; our own checks, each seen
to fail once on a bad input.

Open: sign-off of run 10, which closes or keeps the shift hold, clock slew,
skew and insertion items of `signoff/pending`; the hand-off views built from
a signed-off database; release 1.0. Three mutants survive the bench without
changing any port; `signoff/pending` gives the reasons.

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
