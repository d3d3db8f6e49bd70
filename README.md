# Wismar-ELE

Wismar-ELE is the camera-to-map edge likelihood engine of a vehicle
localization SoC. It scores 64 particle poses against 256 map line segments
and the current edge distance tile: each segment is moved into the camera
frame, sampled, projected through a two-coefficient lens model into the
128 x 64 tile, and every sample adds a clipped squared distance and an
orientation penalty to its particle's 24-bit score. The block is one flat hard
macro on ASAP7 at 1.0 GHz with six SRAM macros and two projection lanes.

![Routed layout](runs/layout.png)

The picture is the routed block of run 7 (`runs/release_run.rst`): tile banks
along the north edge, pose buffer north-east, segment buffer south-east, the
M8 and M9 supply straps over everything.

## Status

The design is **not signed off**. The whole level builds from a clean
checkout to GDS (`make release-check`, run 7 at commit f99ea21), and its
second sign-off run passes every check but two: one hold miss in scan shift and one
register clock pin over the clock slew limit. Our own checks pass but for the
clock skew and insertion delay, which the SRAM clock pins set. The RTL is
frozen at commit 37b28bf (`runs/README.rst`). Every open item stands in
`signoff/pending` with its figure and cause.

Figures are from run 7's layout and its second sign-off run, configuration
of commit bf10b96, unless the row says otherwise.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sustained scoring rate | at least 1.6 samples a cycle | 1.950 | bench `+test=workload`, 37b28bf |
| clk_core setup at SS, func | 0 or more | +28.5 ps | sign-off, run 7 |
| Setup at SS, shift | 0 or more | +285 ps | sign-off, run 7 |
| Hold, every mode and corner | 0 or more | -11.8 ps, one path in shift at FF (open); func +5.8 ps at FF | sign-off, run 7 |
| Clock slew | sign-off limit | 72.7 ps at one of 8,507 register pins against 60 ps at TT (open) | sign-off, run 7 |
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
supply landing pattern; our own checks, each seen to fail once on a bad
input.

Open: the shift hold miss, the one clock slew pin, and the SRAM clock pins'
latency, which sets the skew and insertion delay misses (`signoff/pending`).
The next run also drops the hold margin back to 15 ps, since 25 ps cost
16,548 hold buffers in run 7. Three mutants survive the bench without
changing any port; `signoff/pending` gives the reasons. The hand-off views
(LEF, Liberty at SS and FF, SPEF, SDC) are not built yet.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification (`specification.rst`), ports and registers (`interface.rst`), integration notes, design review table |
| `rtl/` | the RTL, one module per file, top module `ele` |
| `tb/` | the self-checking testbench and our own SRAM models |
| `model/` | the bit-exact reference model; it writes `tests/cases/` |
| `flow/` | ORFS settings, constraints by mode and our hook scripts |
| `scripts/` | checks of our own and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and pictures |

## Tools

The project needs the `signoff` command, which is the project's sign-off;
only its SIGNOFF PASS counts as signed off. It also needs OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys, OpenROAD, Verilator, KLayout
and Python 3 with numpy. The ASAP7 platform's views are used where they lie.

## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the generated cases against the model, runs `signoff run
signoff/ele.toml --only lock,design,bench,mutants,coverage`, takes the design
through detailed placement with the placement gate and the floorplan and scan
check (`make ci-place`), and runs `signoff run --early` on the placed
database. A CI run from a clean clone took 16 minutes on four threads at
commit 8d22841.

The whole build is

    make signoff

which runs the flow to GDS (`make finish`), then `signoff run
signoff/ele.toml`, then our own checks (`make own-checks`): the scan shift
simulation through all sixteen chains (`scripts/scan_shift.py`), the
four-state reset simulation in Icarus on the RTL and on the synthesised and
final netlists (`scripts/reset_xsim.py`), and the block figures
(`scripts/figures.py`: SLVT share, utilisation, clock insertion delay and
skew, and the stall and broadcast nets' slack from flat timing, written to
`runs/block_figures.txt` and `runs/stall_broadcast.txt`). `make
release-check` does the same in a clean clone beside this checkout, with its
build folder under `/var/cache`; it takes about two and a half hours on eight
threads. Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`,
`route`, `cases` (regenerates `tests/cases/`), `picture`. The build folder is
`build/`.
