Run 13: clean checkout to sign-off, with the slew margin and the frozen outline
===============================================================================

Run 13 is ``make release-check`` at commit 78fc492 on twelve threads: the
flow of commit 733e435 (``SLEW_MARGIN = 35``, the outline frozen with the
RTL set in ``flow/config.mk``), with the slew and die area rows taken out of
``signoff/pending`` so that sign-off judged them without a listed miss. A
CI dry run from a clean clone of the same commit, with an empty HOME,
shared the machine during synthesis and placement and passed.

Stage times (file times of the stage results): synthesis 9 minutes,
floorplan 3, placement 11, clock tree stage with the shift hold repair 12,
global routing with repair 18, detailed routing 85, fill, final report and
GDS 7. Sign-off took 26 minutes; the own checks and the hand-off views
another 32. Up to global routing the run repeats run 12 line for line
(eight threads there, twelve here).

.. code-block:: text

   core_size        Core size: 233.334 x 155.520 um at 54.0% utilization (the netlist alone
                    would give 233.550 x 155.520 um), die 237.654 x 159.840 um
   4_1_cts.log      Clock clk_core built: 8381 sinks, arrival 276.2 to 358.9 ps, 1% 279.7, 99% 347.4
                    Clock clk_core balanced: 8387 sinks, arrival 321.2 to 351.6 ps, 1% 326.5, 99% 348.7
                    [INFO RSZ-0032] Inserted 4433 hold buffers.
                    worst slack max 20.8 / worst slack min 14.8
   4_2_shift_hold   worst slack min -16.1, [INFO RSZ-0032] Inserted 9 hold buffers, worst slack min 15.0
   5_1_grt.log      0 overflow, [INFO GRT-0018] Total wirelength: 529119 um
                    [INFO RSZ-0034] Found 161 slew violations.
                    [INFO RSZ-0032] Inserted 539 hold buffers.
   5_2_route.log    [INFO DRT-0199]   Number of violations = 0.

Sign-off (``build/signoff/ele/report.json`` of the run):

.. code-block:: text

   SIGNOFF FAIL ele (not signed off): 28 passed; failed: electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        2 of 2 items passed
   PASS  record       16 of 16 items passed
   PASS  gatesim      22 of 22 items passed
   FAIL  electrical   fail slew/func/SS: 7 pins over; worst _140325_/B 0.4488 ns (at most 0.32),
                      _140323_/B 0.4487 ns (at most 0.32)
                      fail slew/shift/SS: the same 7 pins
                      slew/func/TT: 0 pins over; worst _140325_/B 0.2941 ns

The die area (37,987 um2) and run 11's three slew nets are closed. The
record check passed against run 11's figures (setup +47.4 ps against
+51.0 ps, wire length 407,712 um against 404,014 um), so
``runs/signoff.csv`` stays as it is.

Diagnosis of the new slew miss
------------------------------

All seven pins lie on one net, ``_018278_``: an INVx1 at (180, 67) um,
whose input is ``test_mode``, driving six AO21 and OA21 gates from
(102, 88) to (181, 97) um over 25 fF of wire. It is the inverted
``test_mode`` that commit 17c92fe added to the six memories' chip enables
(``ce_in = chip_enable & ~test_mode``); before that change the memories
took ``scan_en``, which the flow leaves free. The flow's constraints hold
``test_mode`` by case analysis in both modes (0 in ``func``, 1 in
``shift``), and repair design leaves alone every net whose value the
constraints hold constant, while sign-off checks the slew of every pin.

Seen on this run's ``5_1_grt.odb`` with placement parasitics at SS and the
``func`` constraints: the net reads 535 ps and ``report_check_types
-max_slew`` lists it, but ``repair_design -slew_margin 35`` repairs only
one other net. With ``unset_case_analysis`` on ``test_mode`` the same
command repairs both (three buffers, one cell resized) and the inverter's
output reads 89 ps.

Fix (commit a7cb5de): ``flow/scripts/test_mode_repair.tcl`` runs after
the placement stage's repair design (``POST_RESIZE_TCL``), lifts the case
analysis on ``test_mode``, repairs design once more and sets it back. On
run 12's global placement it found the same two nets and left the
inverter's output at 90 ps and the ``test_mode`` input at 69 ps, with no
other data pin over the limit. Run 14 (``make release-check`` at a7cb5de)
carries it.

Before and after
----------------

========================== ====================== ======================
Item                       Run 11 (16065ff)       Run 13 (78fc492)
========================== ====================== ======================
setup, func, SS            +51.0 ps               +47.4 ps
setup, func, FF            +197.3 ps              +199.7 ps
setup, shift, SS           +233.0 ps              +253.0 ps
hold, func, FF             +1.5 ps                +8.8 ps
hold, shift, FF            +1.3 ps                +1.9 ps
hold, SS (both modes)      +22.0 ps               +21.1 ps
signal slew at SS          8 pins over (fail)     7 pins over (fail), one new net
die area                   38,021 um2 (fail)      37,987 um2
synthesised cells          77,753                 77,753
placed cells               83,763                 84,029
cell area                  11,621 um2             11,709 um2
utilisation                56.0%                  56.3%
wire length                404,014 um             407,712 um
hold buffers, tree stage   5,004                  4,442
of them on scan links      1,656                  1,566
functional                 2,715                  2,312
at ports                   633                    564
hold buffers, GRT repair   244                    539
power, workload            67.2 mW                67.3 mW
static IR drop             1.94%                  1.92%
SLVT share                 6.64%                  6.65%
clk_core insertion, SS     360.9 ps (miss)        326.4 ps (pass)
skew, no derates, SS / FF  61.0 / 27.1 ps         34.6 / 18.2 ps
unshared variation SS / FF 31.2 / 19.0 ps         28.1 / 17.2 ps
detailed routing           61 min                 85 min
========================== ====================== ======================

The hold buffer counts by class are those of
``scripts/clock_tree_report.tcl`` on the run's ``4_cts.odb`` (the shift
repair's nine included). The clock figures are those of ``make figures``
on the run's final database with sign-off's SS and FF parasitics: the
insertion delay is met again (326.4 ps against 350 ps) and the skew at FF
(18.2 ps) within the 25 ps stage budget; the skew at SS (34.6 ps) and the
unshared variation at both corners (28.1 and 17.2 ps against 15 ps) miss,
as listed in ``signoff/pending``.

Worst paths in sign-off's reports (slack in ns; setup and hold sorted over
the paths that each report lists):

.. code-block:: text

   func SS setup   0.0474  gen_lane[1].u_lane.z_1[20] -> gen_lane[1].u_lane.u_reciprocal.mantissa_1[9]
                   0.0483  gen_lane[1].u_lane.z_1[20] -> gen_lane[1].u_lane.u_reciprocal.mantissa_1[10]
                   0.0510  gen_lane[0].u_lane.scale_9[1] -> gen_lane[0].u_lane.normal_x_10[14]
   func FF setup   0.1997  tile_data[11] -> u_tile_port.input_data_q[11]
                   0.2012  tile_data[26] -> u_tile_port.input_data_q[26]
                   0.2024  tile_data[114] -> u_tile_port.input_data_q[114]
   shift SS setup  0.2530  u_ring.u_bridge.held_address[6] -> u_ring.u_bridge.held_read_data[3]
                   0.2579  u_ring.u_bridge.held_address[6] -> u_ring.u_bridge.held_read_data[5]
                   0.2614  u_ring.u_bridge.held_address[6] -> u_ring.u_bridge.held_read_data[1]
   shift FF setup  0.6435  u_ring.u_bridge.held_address[6] -> u_ring.u_bridge.held_read_data[3]
                   0.6436  u_ring.u_bridge.held_address[6] -> u_ring.u_bridge.held_read_data[5]
                   0.6452  u_ring.u_bridge.held_address[6] -> u_ring.u_bridge.held_read_data[1]
   func SS hold    0.0211  load_valid -> u_load_port.input_valid_q
                   0.0212  load_data[56] -> u_load_port.input_data_q[56]
                   0.0233  load_data[57] -> u_load_port.input_data_q[57]
   func FF hold    0.0088  u_tile_port.write_data_q[101] -> u_tile_bank0.u_macro
                   0.0098  gen_lane[1].u_lane.u_reciprocal.side_1[27] -> gen_lane[1].u_lane.u_reciprocal.shift_3[4]
                   0.0103  load_data[56] -> u_load_port.input_data_q[56]
   shift SS hold   0.0211  load_valid -> u_load_port.input_valid_q
                   0.0212  load_data[56] -> u_load_port.input_data_q[56]
                   0.0232  rst_core_n -> u_core_reset.u_sync.sync_q1
   shift FF hold   0.0019  rst_core_n -> u_core_reset.u_sync.sync_q1
                   0.0088  u_tile_port.write_data_q[101] -> u_tile_bank0.u_macro
                   0.0098  gen_lane[1].u_lane.u_reciprocal.side_1[27] -> gen_lane[1].u_lane.u_reciprocal.shift_3[4]

Our own checks on the final netlist: ``SCAN SHIFT PASS`` (sixteen chains,
8,507 scan flops), ``SCAN CAPTURE PASS``, ``RESET XSIM PASS`` on the RTL,
the synthesised and the final netlist. ``make figures`` missed on the three
clock figures named above (``block_figures.txt`` and
``stall_broadcast.txt`` are this run's); SLVT share 6.65% and insertion
delay pass; stall nets +55 ps and broadcast nets +138 ps at SS.
``make views`` and ``make check-views`` ended ``VIEWS CHECK PASS`` (693
items); the largest difference between the timing models and flat timing
is 0.52 ps at SS and at FF. ``layout.png`` is ``make picture`` on this run's final
database.

Run 14: the test_mode repair, to a partial sign-off
---------------------------------------------------

Run 14 is ``make release-check`` at commit a7cb5de on twelve threads, with
a CI dry run of commit 7c8cce6 beside it during placement and the tree
stage. It routed to zero violations and was stopped in its sign-off run,
after the ``slack`` and ``electrical`` checks had reported and before the
verdict, the own checks and the views:

.. code-block:: text

   core_size        die 237.654 x 159.840 um
   3_4_resized      test_mode cone: repair design with the case analysis lifted
                    [INFO RSZ-0034] Found 2 slew violations.
                    [INFO RSZ-0039] Resized 1 instances.
                    [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   4_1_cts.log      Clock clk_core built: 8381 sinks, arrival 275.0 to 359.4 ps, 1% 278.7, 99% 347.1
                    Clock clk_core balanced: 8387 sinks, arrival 319.0 to 353.4 ps, 1% 324.4, 99% 348.9
                    [INFO RSZ-0032] Inserted 4570 hold buffers.
                    worst slack max 12.7 / worst slack min 14.1
   4_2_shift_hold   worst slack min -15.9, [INFO RSZ-0032] Inserted 8 hold buffers, worst slack min 15.0
   5_1_grt.log      0 overflow, [INFO GRT-0018] Total wirelength: 529139 um
                    [INFO RSZ-0034] Found 152 slew violations.
                    setup -2.8 ps before repair at u_sequencer.u_gate_endpoint.u_gate/ENA,
                    0 violating endpoints after (2 cells resized);
                    [INFO RSZ-0032] Inserted 164 hold buffers.
   5_2_route.log    [INFO DRT-0199]   Number of violations = 0.
   sign-off         PASS  electrical   13 of 13 items passed
                    FAIL  slack        34 of 36 items passed
   timing/func/FF   hold -0.0090  u_tile_port.write_data_q[61] -> u_tile_bank0.u_macro/wd_in[61]
                    hold -0.0066  u_tile_port.write_data_q[33] -> u_tile_bank0.u_macro/wd_in[33]
                    hold -0.0057  u_tile_port.write_data_q[13] -> u_tile_bank0.u_macro/wd_in[13]
   timing/shift/FF  the same three paths

The test_mode repair closes the slew miss: every slew and capacitance item
passes at SS, TT and FF. The new miss is hold at FF, -9.0 ps at worst, on
write data pins of tile bank 0, in both modes. These SRAM write data pins
were the thinnest hold paths of runs 11 and 13 too (+1.5 to +2.2 ps and
+8.8 ps at FF): the flow repairs hold to a 15 ps margin on placement and
global-routing estimates, and the extracted FF delay into the macro's pins
came out lower than that. The fix that fits is a scripted ECO stage on the
routed database that reads the extracted FF parasitics, repairs hold on the
failing pins with delay cells and routes incrementally; not yet written.

Not run here: the rest of run 14's sign-off (its verdict), its own checks
and views.
