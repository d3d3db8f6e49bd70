# Wismar-ELE

Wismar-ELE is the camera-to-map edge likelihood engine of a vehicle
localization SoC. It scores 64 particle poses against 256 map line segments
and the current edge distance tile: each segment is moved into the camera
frame, sampled, projected through a two-coefficient lens model into the
128 x 64 tile, and every sample adds a clipped squared distance and an
orientation penalty to its particle's 24-bit score. The block is one flat hard
macro on ASAP7 at 1.0 GHz with six SRAM macros and two projection lanes.

![Placed layout](runs/placement.png)

The picture is the trial netlist after detailed placement (run 3 of
`runs/README.rst`): tile banks along the north edge, pose buffer north-east,
segment buffer south-east.

## Status

The design is **not signed off**. The RTL, the reference model, the testbench
and the flow through detailed placement are in place. The clock tree,
routing, GDS and a whole `signoff run` are not done yet, so every check after
placement is open.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sustained scoring rate | at least 1.6 samples a cycle | 1.950 | bench `+test=workload`, 37b28bf |
| Cells | about 50,000 (ceiling 100,000) | 77,612 synthesised, 77,109 placed | flow run 3, 37b28bf |
| clk_core setup at SS, placed, ideal clock | WNS 0 at sign-off, about -50 ps at placement | +6.8 ps, TNS 0 | flow run 3, 37b28bf |
| Hold at FF | 0 | -18.7 ps before hold repair (open) | flow run 3, 37b28bf |
| Outline | 3:2, 54% at the floorplan | 233.3 x 155.5 um core, 53.85% | flow run 3, 37b28bf |
| SLVT share | at most 32% | 3.5% of placed cells | flow run 3, 37b28bf |
| Constraints (sdc, constrained, exceptions, taps) | sign-off early run | pass | `signoff run --early`, 4fba72c |
| Bench, mutants | all runs pass, mutant bars | pass, 29 of 30 and 18 of 20 caught | `signoff run --only mutants`, 310836b |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | `signoff run --only coverage`, 68a9a4d |
| Port budgets, skew, clock slew, IR drop, DRC, LVS, power | sign-off | not run | open |

Closed: specification and interface, reference model and generated cases,
full RTL with the lane count chosen (`runs/sizing.rst`), testbench with all
eleven runs passing, constraints for both modes, and the flow through
placement with the floorplan and scan checks in CI.

Open: clock trees, scan chain stitching, hold repair, routing, GDS, the
project's own scripts (scan shift simulation, four-state reset simulation,
Vt share, skew, the stall and broadcast figure), coverage in CI, gate-level
simulation, equivalence and the full sign-off run. Three mutants survive the
bench (the reset term of a sequencer clock gate whose register reloads before
every use, a read issued in a stalled cycle whose word is never taken, and the
clock gate of the reserved pose bits); none of them changes a port, and
`tb/pending` gives the reasons.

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
database. A CI run from a clean clone took 17 minutes on four threads at
commit beec710.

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
