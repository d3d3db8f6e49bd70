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
