Runs 20 and 21: release 1.2 attempt, hold step crash and resumed build
======================================================================

Run 20 is ``make release-check`` at commit a327b8a on twelve threads, a
clean clone with its build folder under ``/var/cache``. It carries every fix
of runs 18 and 19 (``hold_trials.rst``): the gated registers clocked in
``shift`` through run-time copies of the sequential Liberty, the port
budgets read after the clock nets' estimate, the SRAM clock pin margin at
global routing, the post-route hold step reading each mode at each corner as
sign-off does, and the FF timing model's clock-to-output from the earliest
path.

Run 20 stopped in detailed routing. The router had finished clean, and the
hold step, then a hook of the routing session, crashed in its first timing
update:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Took 4267 seconds: detailed_route ...
   ECO func_slow: ... worst min 21.23 ps; worst max 46.40 ps
   ECO func_fast: ... worst min 8.01 ps; worst max 203.33 ps
   ECO shift_slow: ... worst min 21.23 ps; worst max 243.02 ps
   ECO shift_fast: ... worst min 8.01 ps; worst max 623.78 ps
   ECO extracted, before the threshold voltage swaps
   Signal 11 received
    2# sta::LumpedCapDelayCalc::findParasitic(...)
    3# sta::GraphDelayCalc::seedNoDrvrSlew(...)
    ...
    8# worst_slack_scene(sta::Scene const*, sta::MinMax const*)
   Command terminated by signal 11

The four one-corner sessions had already read the extracted design as
sign-off reads it, and every mode and corner was at +8.0 ps of hold or more
before any swap (run 17: -9.0 ps in ``func`` at FF before its swaps). The
crash came in the routing session, which had loaded the flow's constraints
and parasitics before the step cleared them and defined its scenes. In run
18 the same code ran in a session that had loaded neither. The routed
database was lost with the session, since the flow writes it after the hook.

The step now runs after detailed routing in a session of its own
(``flow/scripts/route_hold.tcl``, commit e74c8b1), on the routed database
that the flow has written, and writes it back. Run on run 17's routed
database through the flow's ``run`` target with twelve threads set for the
flow and one for the step, it gave run 18's result exactly (27 cells slowed,
``shift`` hold at FF from +3.19 to +6.57 ps).

Run 21 is run 20's clone brought to commit e74c8b1 and resumed with ``make
signoff NUM_CORES=12``. Every stage up to global routing was already built
by run 20 and the commits since change nothing before detailed routing, so
the flow began again at detailed routing. Run 21 is therefore not the clean
single ``make release-check`` that a release needs, and it is not release
1.2.

Run 21: stage times
-------------------

File times of the stage logs. The resumed build began at 14:39 and reached
the end of sign-off at 16:25.

.. code-block:: text

   detailed routing (router only, from run 20's global route)   68 min
   hold step, own session                                        7
   fill, final report, GDS                                       6
   sign-off (signoff run signoff/ele.toml)                      25

The router's violation counts matched run 20's pass by pass (17,310 after
the first pass, then 1,565, 876, 15, 4, 4 and 0).

Run 21: tool lines
------------------

.. code-block:: text

   5_2_route_hold.log  ECO extracted, before the threshold voltage swaps
                         func slow: worst setup 46.40 ps, worst hold 21.23 ps
                         func fast: worst setup 203.33 ps, worst hold 8.01 ps
                         shift slow: worst setup 243.02 ps, worst hold 21.23 ps
                         shift fast: worst setup 623.78 ps, worst hold 8.01 ps
                       ECO all round 1: 697 hold endpoints under 15 ps, 361 cells one step slower
                       ECO all round 2: 180 hold endpoints under 15 ps, 50 cells one step slower
                       ECO all round 3: 102 hold endpoints under 15 ps, 12 cells one step slower
                       ECO all round 4: 86 hold endpoints under 15 ps, 4 cells one step slower
                       ECO all: 80 hold endpoints left under 15 ps
                         10.55 ps  u_load_port.input_data_q[36]$_DFF_P_/D
                         ...
                       ECO after the threshold voltage swaps
                         func fast: worst setup 201.44 ps, worst hold 10.55 ps
                         shift fast: worst setup 623.78 ps, worst hold 10.55 ps
                       ECO: 427 data path cells one threshold voltage step slower,
                       0 SRAM clock cells one step faster
   sign-off            SIGNOFF PASS ele: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 80 endpoints that the step left under its 15 ps margin are all the D
pins of the tile and load port registers, behind their input buffers, with
no cell left to slow. Tile bank 0's write data, the worst class of run 17,
starts above 15 ps now that the global route repair sees the SRAM clock
pin margin.

Run 21: worst paths by mode and corner
--------------------------------------

From the sign-off run's ``timing/<mode>/<corner>/sta.tsv``, each endpoint
once, slack in ps.

.. code-block:: text

   func  SS setup     46.4  gen_lane[0].u_lane.scale_9[1]$_DFF_P_/QN -> gen_lane[0].u_lane.normal_x_10[14]$_DFF_P_/D
   func  SS setup     50.0  gen_lane[0].u_lane.scale_9[1]$_DFF_P_/QN -> gen_lane[0].u_lane.normal_x_10[13]$_DFF_P_/D
   func  SS setup     52.3  gen_lane[0].u_lane.address_21[1]$_DFF_P_/QN -> u_sequencer.u_gate_endpoint.u_gate/ENA
   func  SS hold      31.3  u_transform.first_camera[55]$_DFF_P_/QN -> u_transform.gen_row[0].gen_column[2].product_carry_1[15]$_DFF_P_/SI
   func  SS hold      32.6  load_valid -> u_load_port.input_valid_q$_DFF_P_/D
   func  SS hold      33.6  gen_lane[1].u_lane.centre_y[12]$_DFF_P_/QN -> gen_lane[1].u_lane.column_21[1]$_DFF_P_/SI
   func  TT setup    155.7  tile_data[81] -> u_tile_port.input_data_q[81]$_DFF_P_/D
   func  TT setup    157.8  tile_data[90] -> u_tile_port.input_data_q[90]$_DFF_P_/D
   func  TT setup    158.0  tile_data[27] -> u_tile_port.input_data_q[27]$_DFF_P_/D
   func  TT hold      22.2  load_valid -> u_load_port.input_valid_q$_DFF_P_/D
   func  TT hold      22.4  gen_lane[0].u_lane.u_reciprocal.side_6[50]$_DFF_P_/QN -> gen_lane[0].u_lane.u_reciprocal.valid_4$_SDFF_PP0_/SI
   func  TT hold      22.4  gen_lane[1].u_lane.normal_x_14[1]$_DFF_P_/QN -> gen_lane[1].u_lane.normal_x_15[1]$_DFF_P_/D
   func  FF setup    201.6  tile_data[81] -> u_tile_port.input_data_q[81]$_DFF_P_/D
   func  FF setup    203.2  tile_data[27] -> u_tile_port.input_data_q[27]$_DFF_P_/D
   func  FF setup    203.5  tile_data[90] -> u_tile_port.input_data_q[90]$_DFF_P_/D
   func  FF hold      10.7  load_data[36] -> u_load_port.input_data_q[36]$_DFF_P_/D
   func  FF hold      11.5  load_data[62] -> u_load_port.input_data_q[62]$_DFF_P_/D
   func  FF hold      11.7  load_data[11] -> u_load_port.input_data_q[11]$_DFF_P_/D
   shift SS setup    243.0  u_ring.u_bridge.held_address[6]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[3]$_SDFF_PP0_/D
   shift SS setup    254.0  u_ring.u_bridge.held_address[6]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[1]$_SDFF_PP0_/D
   shift SS setup    255.5  u_ring.u_bridge.held_address[6]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[5]$_SDFF_PP0_/D
   shift SS hold      31.3  u_transform.first_camera[55]$_DFF_P_/QN -> u_transform.gen_row[0].gen_column[2].product_carry_1[15]$_DFF_P_/SI
   shift SS hold      32.6  load_valid -> u_load_port.input_valid_q$_DFF_P_/D
   shift SS hold      33.6  gen_lane[1].u_lane.centre_y[12]$_DFF_P_/QN -> gen_lane[1].u_lane.column_21[1]$_DFF_P_/SI
   shift TT setup    496.8  u_ring.u_bridge.held_address[6]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[3]$_SDFF_PP0_/D
   shift TT setup    502.5  u_ring.u_bridge.held_address[6]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[1]$_SDFF_PP0_/D
   shift TT setup    504.0  u_ring.u_bridge.held_address[6]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[5]$_SDFF_PP0_/D
   shift TT hold      22.2  load_valid -> u_load_port.input_valid_q$_DFF_P_/D
   shift TT hold      22.4  gen_lane[0].u_lane.u_reciprocal.side_6[50]$_DFF_P_/QN -> gen_lane[0].u_lane.u_reciprocal.valid_4$_SDFF_PP0_/SI
   shift TT hold      22.4  gen_lane[1].u_lane.normal_x_14[1]$_DFF_P_/QN -> gen_lane[1].u_lane.normal_x_15[1]$_DFF_P_/D
   shift FF setup    623.8  u_ring.u_bridge.held_address[1]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[8]$_SDFF_PP0_/D
   shift FF setup    627.5  u_ring.u_bridge.held_address[1]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[4]$_SDFF_PP0_/D
   shift FF setup    635.3  u_ring.u_bridge.held_address[1]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[1]$_SDFF_PP0_/D
   shift FF hold      10.7  load_data[36] -> u_load_port.input_data_q[36]$_DFF_P_/D
   shift FF hold      11.5  load_data[62] -> u_load_port.input_data_q[62]$_DFF_P_/D
   shift FF hold      11.7  load_data[11] -> u_load_port.input_data_q[11]$_DFF_P_/D

Run 21: hold step against sign-off
----------------------------------

``make hold-step-correlation`` holds the step's worst 20 endpoints of each
mode, after its swaps, against the sign-off run's slack at the same
endpoints: ``PASS 80 of 80 endpoints within 1.0 ps of sign-off``, the
largest difference 0.35 ps. The port registers' D pins read 0.16 ps lower in
the step (``u_load_port.input_data_q[36]$_DFF_P_/D`` 10.55 against
10.71 ps). Given the step's figures from before its swaps, the same script
fails, as it should (``FAIL 40 of 80``).

Run 21: own checks and views
----------------------------

.. code-block:: text

   SCAN SHIFT PASS              16 chains, 8,507 scan flops
   SCAN CAPTURE PASS
   RESET XSIM PASS              RTL, synthesised and final netlists
   SLVT share 6.61%, bound 32%: PASS
   clk_core insertion delay at slow 330.3 ps, bound 350 ps: PASS
   clk_core setup skew at slow without derates 34.0 ps, bound 25 ps: MISS
   clk_core setup skew at fast without derates 19.0 ps, bound 25 ps: PASS
   clk_core unshared clock variation at slow 28.2 ps, bound 15 ps: MISS
   clk_core unshared clock variation at fast 17.2 ps, bound 15 ps: MISS
   stall nets      +52 ps at SS (+505 at FF), 6,712 flops
   broadcast nets  +145 ps at SS (+507 at FF), 538 flops
   VIEWS CHECK PASS             697 passed, 0 failed; largest model difference 0.56 ps
   TEST PASS                    (make test-check-views)

``make signoff`` therefore ends with an error from ``make figures`` alone,
for the three clock figures that stay listed in ``signoff/pending``. The FF
model's clock-to-output tables were moved by up to 20.8 ps to the earliest
path (``scan_out[1]``, falling). The block figures, stall figures and layout
picture in ``runs/`` stay those of release 1.1, since run 21 is not a
release.

Against run 17
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17 (release 1.1)
     - Run 21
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
     - +22.2 ps, +22.2 ps
   * - Worst hold at SS
     - +25.5 ps
     - +31.3 ps
   * - Setup at SS, func and shift
     - +46.0 ps, +247.2 ps
     - +46.4 ps, +243.0 ps
   * - Hold step before its swaps, worst hold at FF
     - -9.0 ps (func), read two corners at once
     - +8.0 ps, each mode at each corner as sign-off
   * - Cells slowed by the hold step
     - 624, and 2 SRAM clock cells faster
     - 427
   * - Placed cells, cell area
     - 83,766, 11,686 um2
     - 84,097, 11,711 um2
   * - Utilisation, power, IR drop
     - 56.2%, 67.3 mW, 1.92%
     - 56.3%, 67.3 mW, 1.92%
   * - Clock slew, port skew
     - 25.4 ps, 17.7 ps
     - 25.0 ps, 17.3 ps
   * - clk_core insertion delay at SS (model, earliest to latest)
     - 234.5 to 286.8 ps
     - 234.4 to 289.7 ps (latest at tile bank 0's clock pin)
   * - clk_core insertion delay at FF (model)
     - 146.0 to 185.5 ps
     - 146.0 to 191.8 ps

Not checked: run 21 is not a clean run of every stage, so it is not a
release, and ``signoff run --release`` was not run on it. The record check
passed against run 17's recorded figures (16 of 16), and
``runs/signoff.csv`` still holds run 17's.
