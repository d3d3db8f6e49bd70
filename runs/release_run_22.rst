Run 22: release 1.2
===================

Run 22 is ``make release-check NUM_CORES=12`` at commit 9c9ed06: a clean
clone beside the checkout, its build folder under ``/var/cache``, every
stage from synthesis to the views in one go on twelve threads (the hold step
on one). It is release 1.2. Its code is that of run 21 (commit e74c8b1,
``release_run_20.rst``) with one change in the views: their timing sessions
read the sequential libraries with the clock gate's falling arc mended
(``flow/scripts/icg_liberty.py``), as the flow and sign-off read them, so the
``shift`` hand-off SDCs time the gated registers and take their port budget
reference from all registers. Nothing before the views changed.

Stage times
-----------

File times of the stage logs. The run began at 18:01 and the flow ended at
20:01; sign-off ran from 20:02 to 20:22, and the own checks, views, view
checks and the correlation ended at 20:46, 2 hours 45 minutes in all.

.. code-block:: text

   synthesis                                    6.7 min
   floorplan, macros, taps, power grid          2.0
   placement                                   10.3
   clock tree, shift hold repair, func slack   10.0
   global routing with repair                  11.9
   detailed routing                            63.7
   hold step, own session                       8.0
   fill, final report, GDS                      7.1
   sign-off (signoff run signoff/ele.toml)     20
   own checks, views, view checks, correlation 24

Every stage up to global routing gave the same metrics as run 20 (the
ORFS stage metrics equal, key by key). Detailed routing did not repeat run
20 pass by pass: 17,226 violations after the first pass (run 20: 17,310),
then 1,577, 799, 6 and 0, in 3,754 s against 4,267 s. The global routing
databases of the two runs, written out as DEF and route guides, differ only
in the order of the clock tree buffers on the supply nets of one gated
clock (``u_transform.clk_1``) and in the guides of eight gated clock nets
(``u_sequencer.clk_pose`` and ``clk_second``), so the clock tree builder
creates those buffers in an order that is not fixed from run to run, while
their names and places repeat. A release therefore repeats every stage
metric and cell place up to global routing, and closely, not exactly, after
it. Release 1.1's repeat had matched run 17 pass by pass, so the order does
not change every time.

Tool lines
----------

.. code-block:: text

   5_2_route.log       [INFO DRT-0199]   Number of violations = 0.
   5_2_route_hold.log  ECO extracted, before the threshold voltage swaps
                         func slow: worst setup 46.41 ps, worst hold 21.18 ps
                         func fast: worst setup 203.78 ps, worst hold 7.55 ps
                         shift slow: worst setup 244.59 ps, worst hold 21.18 ps
                         shift fast: worst setup 623.17 ps, worst hold 7.55 ps
                       ECO all round 1: 727 hold endpoints under 15 ps, 378 cells one step slower
                       ECO all round 2: 202 hold endpoints under 15 ps, 52 cells one step slower
                       ECO all round 3: 116 hold endpoints under 15 ps, 8 cells one step slower
                       ECO all round 4: 108 hold endpoints under 15 ps, 4 cells one step slower
                       ECO all: 100 hold endpoints left under 15 ps
                       ECO after the threshold voltage swaps
                         func fast: worst setup 201.91 ps, worst hold 10.05 ps
                         shift fast: worst setup 623.17 ps, worst hold 10.05 ps
                       ECO: 442 data path cells one threshold voltage step slower,
                       0 SRAM clock cells one step faster
   sign-off            SIGNOFF PASS ele: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                       (record 16 of 16 against run 17's figures)

The endpoints that the step left under 15 ps are again the D pins of the
tile and load port registers behind their input buffers, with no cell left
to slow; sign-off reads the worst of them at +10.7 ps.

Worst paths by mode and corner
------------------------------

From the sign-off run's ``timing/<mode>/<corner>/sta.tsv``, each endpoint
once, slack in ps.

.. code-block:: text

   func  SS setup     46.4  gen_lane[0].u_lane.scale_9[1]$_DFF_P_/QN -> gen_lane[0].u_lane.normal_x_10[14]$_DFF_P_/D
   func  SS setup     50.1  gen_lane[0].u_lane.scale_9[1]$_DFF_P_/QN -> gen_lane[0].u_lane.normal_x_10[13]$_DFF_P_/D
   func  SS setup     51.2  gen_lane[0].u_lane.address_21[1]$_DFF_P_/QN -> u_sequencer.u_gate_endpoint.u_gate/ENA
   func  SS hold      31.7  u_transform.first_camera[55]$_DFF_P_/QN -> u_transform.gen_row[0].gen_column[2].product_carry_1[15]$_DFF_P_/SI
   func  SS hold      31.9  load_data[57] -> u_load_port.input_data_q[57]$_DFF_P_/D
   func  SS hold      32.0  u_transform.gen_row[0].gen_column[0].product_high[2]$_DFF_P_/QN -> u_transform.gen_row[0].gen_column[1].product_carry_1[25]$_DFF_P_/SI
   func  TT setup    156.4  tile_data[81] -> u_tile_port.input_data_q[81]$_DFF_P_/D
   func  TT setup    158.5  tile_data[90] -> u_tile_port.input_data_q[90]$_DFF_P_/D
   func  TT setup    158.7  tile_data[27] -> u_tile_port.input_data_q[27]$_DFF_P_/D
   func  TT hold      21.9  load_data[57] -> u_load_port.input_data_q[57]$_DFF_P_/D
   func  TT hold      22.6  u_scoring.tag_4[6]$_DFF_P_/QN -> u_scoring.valid_5$_SDFF_PP0_/SI
   func  TT hold      22.8  u_transform.gen_row[0].gen_column[0].product_high[2]$_DFF_P_/QN -> u_transform.gen_row[0].gen_column[1].product_carry_1[25]$_DFF_P_/SI
   func  FF setup    202.5  tile_data[81] -> u_tile_port.input_data_q[81]$_DFF_P_/D
   func  FF setup    204.1  tile_data[27] -> u_tile_port.input_data_q[27]$_DFF_P_/D
   func  FF setup    204.4  tile_data[90] -> u_tile_port.input_data_q[90]$_DFF_P_/D
   func  FF hold      10.7  load_data[36] -> u_load_port.input_data_q[36]$_DFF_P_/D
   func  FF hold      11.4  load_data[25] -> u_load_port.input_data_q[25]$_DFF_P_/D
   func  FF hold      11.9  tile_data[53] -> u_tile_port.input_data_q[53]$_DFF_P_/D
   shift SS setup    244.6  u_ring.u_bridge.held_address[6]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[3]$_SDFF_PP0_/D
   shift SS setup    255.5  u_ring.u_bridge.held_address[6]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[1]$_SDFF_PP0_/D
   shift SS setup    257.2  u_ring.u_bridge.held_address[6]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[5]$_SDFF_PP0_/D
   shift SS hold      31.7  u_transform.first_camera[55]$_DFF_P_/QN -> u_transform.gen_row[0].gen_column[2].product_carry_1[15]$_DFF_P_/SI
   shift SS hold      31.9  load_data[57] -> u_load_port.input_data_q[57]$_DFF_P_/D
   shift SS hold      32.0  u_transform.gen_row[0].gen_column[0].product_high[2]$_DFF_P_/QN -> u_transform.gen_row[0].gen_column[1].product_carry_1[25]$_DFF_P_/SI
   shift TT setup    497.7  u_ring.u_bridge.held_address[6]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[3]$_SDFF_PP0_/D
   shift TT setup    503.4  u_ring.u_bridge.held_address[6]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[1]$_SDFF_PP0_/D
   shift TT setup    505.0  u_ring.u_bridge.held_address[6]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[5]$_SDFF_PP0_/D
   shift TT hold      21.9  load_data[57] -> u_load_port.input_data_q[57]$_DFF_P_/D
   shift TT hold      22.6  u_scoring.tag_4[6]$_DFF_P_/QN -> u_scoring.valid_5$_SDFF_PP0_/SI
   shift TT hold      22.8  u_transform.gen_row[0].gen_column[0].product_high[2]$_DFF_P_/QN -> u_transform.gen_row[0].gen_column[1].product_carry_1[25]$_DFF_P_/SI
   shift FF setup    623.2  u_ring.u_bridge.held_address[1]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[8]$_SDFF_PP0_/D
   shift FF setup    626.9  u_ring.u_bridge.held_address[1]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[4]$_SDFF_PP0_/D
   shift FF setup    634.7  u_ring.u_bridge.held_address[1]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[1]$_SDFF_PP0_/D
   shift FF hold      10.7  load_data[36] -> u_load_port.input_data_q[36]$_DFF_P_/D
   shift FF hold      11.4  load_data[25] -> u_load_port.input_data_q[25]$_DFF_P_/D
   shift FF hold      11.9  tile_data[53] -> u_tile_port.input_data_q[53]$_DFF_P_/D

Hold step against sign-off
--------------------------

``make hold-step-correlation`` ends ``FAIL 77 of 80 endpoints within 1.0 ps
of sign-off``, and ``make signoff`` ends with an error for it as well as for
the clock figures. The three that differ are the worst ``tile_data`` inputs
in ``func`` setup at SS:

.. code-block:: text

   mode   corner check    step ps signoff ps   diff  endpoint
   func   SS     setup      70.37      69.18   1.19  u_tile_port.input_data_q[81]$_DFF_P_/D  differs
   func   SS     setup      70.75      69.56   1.19  u_tile_port.input_data_q[90]$_DFF_P_/D  differs
   func   SS     setup      73.31      72.12   1.19  u_tile_port.input_data_q[27]$_DFF_P_/D  differs

The other 37 endpoints, none of them at a port, agree to the 0.01 ps that
the step prints. The 40 hold endpoints at
FF, all port register D pins, read 0.62 or 0.63 ps lower in the step than
in sign-off (``u_load_port.input_data_q[36]$_DFF_P_/D``: 10.05 against
10.68 ps), so the step was the more cautious there.

Why: each session picks its port budget reference as the register whose
clock arrival, midway between early and late, lies nearest the mean of all
registers (``at_mean_arrival``). In a session of ours on sign-off's SS
parasitics, with only the clock, the case analysis and propagated clocks,
seven registers lie within 0.007 ps of that mean, so the pick among them turns on
differences of thousandths of a picosecond between sessions. At SS the step took
``gen_lane[0].u_lane.point_0[46]$_DFF_P_/CLK`` and sign-off
``u_transform.gen_row[1].gen_column[1].product_sum_1[22]$_DFF_P_/CLK``; at
FF ``gen_lane[1].u_lane.normal_y_10[8]$_DFF_P_/CLK`` and
``u_broadcast.point[43]$_DFF_P_/CLK`` (the views' session took a third,
``gen_lane[1].u_lane.u_reciprocal.side_4[36]$_DFF_P_/CLK``). Their midway
arrivals differ by 0.07 ps at SS, but their late arrivals, which setup at an
input counts from, by 1.2 ps (308.74 against 309.94 ps). Read on sign-off's
SS parasitics with the step's SDC, ``tile_data[81]`` gives 70.37 ps; with
the same SDC and sign-off's reference pin put in its place, 69.18 ps, as
sign-off. The step's extraction and sign-off's give the same mean arrival and
the same arrivals at the ten registers nearest it and at the four reference
registers, to the last digit printed, so the parasitics are not the cause.

The step reads as sign-off reads everywhere except at ports, where it can
land on another reference register; the difference there was up to 1.2 ps
for setup at SS and 0.63 ps (the cautious way) for hold at FF in this run,
and 0.35 ps in run 21. A reference that does not turn on near ties (for
example one chosen once, by name, and kept for every session) would close
it; not done in this release.

Own checks and views
--------------------

.. code-block:: text

   SCAN SHIFT PASS              16 chains, 8,507 scan flops
   SCAN CAPTURE PASS
   RESET XSIM PASS              RTL, synthesised and final netlists
   SLVT share 6.61%, bound 32%: PASS
   clk_core insertion delay at slow 330.5 ps, bound 350 ps: PASS
   clk_core setup skew at slow without derates 34.3 ps, bound 25 ps: MISS
   clk_core setup skew at fast without derates 19.2 ps, bound 25 ps: PASS
   clk_core unshared clock variation at slow 28.2 ps, bound 15 ps: MISS
   clk_core unshared clock variation at fast 17.2 ps, bound 15 ps: MISS
   stall nets      +51 ps at SS (+504 at FF), 6,712 flops
   broadcast nets  +143 ps at SS (+507 at FF), 538 flops
   VIEWS CHECK PASS             697 passed, 0 failed; largest model difference 0.56 ps
   TEST PASS                    (make test-check-views)

The ``shift`` hand-off SDCs now leave no endpoint unconstrained (release
1.1: 15,741 behind the clock gates) and give sign-off's figures (setup at SS
244.594 ps, hold at FF 10.262 ps against the flow SDC's 10.259 ps on the
views' SPEF). Their reference registers are those of ``func``. The FF
model's clock-to-output tables were moved by up to 20.8 ps to the earliest
path (``scan_out[1]``, falling). ``runs/block_figures.txt``,
``runs/stall_broadcast.txt`` and ``runs/layout.png`` are from this run.

Release bars and record
-----------------------

In the clone, ``signoff run signoff/ele.toml --record --out
/var/cache/ele-release22-record`` wrote ``runs/signoff.csv``, which is
committed, and ``signoff run signoff/ele.toml --release --out
/var/cache/ele-release22-release`` then judged the same layout with the
release bars:

.. code-block:: text

   --record   N/A   record       14 figures were written to runs/signoff.csv, not compared
              SIGNOFF PASS ele: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --release  PASS  record       16 of 16 items passed
              SIGNOFF PASS ele: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against run 17
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17 (release 1.1)
     - Run 22 (release 1.2)
   * - Sign-off
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 29 passed
   * - Worst hold, func at FF
     - +8.0 ps (tile bank 0 write data)
     - +10.7 ps (``load_data[36]``)
   * - Worst hold, shift at FF
     - +3.2 ps (``rst_core_n`` synchroniser)
     - +10.7 ps (``load_data[36]``)
   * - Worst hold at TT, func and shift
     - +20.1 ps, +14.4 ps
     - +21.9 ps, +21.9 ps
   * - Worst hold at SS
     - +25.5 ps
     - +31.7 ps
   * - Setup at SS, func and shift
     - +46.0 ps, +247.2 ps
     - +46.4 ps, +244.6 ps
   * - Hold step before its swaps, worst hold at FF
     - -9.0 ps (func), read two corners at once
     - +7.6 ps, each mode at each corner as sign-off
   * - Cells slowed by the hold step
     - 624, and 2 SRAM clock cells faster
     - 442
   * - Hold buffers at global routing
     - 164
     - 478
   * - Placed cells, cell area
     - 83,766, 11,686 um2
     - 84,097, 11,711 um2
   * - Utilisation, power, IR drop
     - 56.2%, 67.3 mW, 1.92%
     - 56.3%, 67.3 mW, 1.92%
   * - Clock slew, port skew
     - 25.4 ps, 17.7 ps
     - 24.6 ps, 16.9 ps
   * - clk_core insertion delay at SS (model, earliest to latest, rising)
     - 234.5 to 286.8 ps
     - 234.8 to 290.0 ps (latest at tile bank 0's clock pin)
   * - clk_core insertion delay at FF (model)
     - 146.0 to 185.5 ps
     - 146.1 to 192.0 ps
   * - clk_ring insertion delay at SS and FF (model)
     - 107.6 to 124.3 ps, 69.0 to 78.6 ps
     - 107.8 to 124.2 ps, 69.2 to 78.5 ps
   * - Register skew at SS without derates, unshared variation at SS and FF
     - 33.0 ps, 28.0 and 16.4 ps
     - 34.3 ps, 28.2 and 17.2 ps
   * - Views check
     - ``VIEWS CHECK PASS``, 693 items
     - ``VIEWS CHECK PASS``, 697 items

The port requirements of the models, worst per interface, moved against
release 1.1 by 2.3 ps or less except these (a positive change asks more of
the top): at SS the hold requirement of ``ring_in_*`` by +9.2 ps (41.4 to
50.6 ps), of ``load_*`` by -8.9 ps and of ``tile_*`` by -6.4 ps, and the
``rst_core_n`` setup requirement from -145.6 to -109.9 ps; at FF the
``rst_core_n`` setup requirement from -104.6 to -90.0 ps.

The commit message of 9c9ed06 gives ``shift`` setup at SS with the kit's
files as 861.8 ps; that is run 17's figure, and on run 21's database it was
888.1 ps.
