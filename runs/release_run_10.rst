Run 10: clean checkout to sign-off, release 1.0
===============================================

Run 10 is ``make release-check`` at commit e524302 on eight threads: a
clean clone beside the working checkout, an empty build folder under
``/var/cache``, the flow to GDS, ``signoff run signoff/ele.toml``, our own
checks and the hand-off views. The RTL is the frozen RTL of commit 37b28bf.
Its tree stage, the two false starts before it and the fix that they led
to are in ``clock_closure.rst``.

Stage times (the flow's own log): synthesis 8 minutes, floorplan 2,
placement 12, clock tree stage 9, global routing with repair 15, detailed
routing 125 (a CI dry run shared the machine for its first 40 minutes), fill
and final report 7. Sign-off took 20 minutes.

.. code-block:: text

   4_1_cts.log      Clock clk_core balanced: 8387 sinks, arrival 320.0 to 358.8 ps, 1% 325.5, 99% 357.6
                    [INFO RSZ-0032] Inserted 4987 hold buffers.
                    worst slack max 12.1 / worst slack min 14.7
   4_2_shift_hold   worst slack min -16.7, [INFO RSZ-0032] Inserted 2 hold buffers, worst slack min 15.1
   4_3_func_slack   worst slack max 12.1 / worst slack min 14.7 (func unchanged by the shift repair)
   5_1_grt.log      0 overflow, [INFO GRT-0018] Total wirelength: 543109 um
                    setup -6.200 after repair, [INFO RSZ-0032] Inserted 263 hold buffers.
   5_2_route.log    [INFO DRT-0199] Number of violations = 0 after the last iteration

Sign-off (``build/signoff/ele/report.json`` of the run):

.. code-block:: text

   SIGNOFF FAIL ele (not signed off): 25 passed; failed: gatesim, slack, clocks, record;
   not applicable: frozen, antenna, rebuilt, levels, faults
   slack   fail pending/hold/shift/FF: nothing fails under the pending row ele:slack:hold/shift/FF: remove the row
   clocks  fail pending/slew/func/TT and pending/slew/shift/TT: nothing fails under the pending row
   gatesim fail final/test=reset_both,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL,
           ERROR at 30878.000 ns in reset_both: particle 1 scored 211408, expected 200816
   gatesim fail final/test=reset_both,seed=2: the same, particle 0 scored 896000, expected 8000
   record  fail cell_area_um2: 11698, recorded as 12480 (within 250)
           fail wire_length_um: 4.207e+05, recorded as 4.3047e+05 (within 8.61e+03)

The slack and clock failures are the closed rows of ``signoff/pending``,
which this run shows closed; the rows are now removed. The record failures
are run 7's figures, moved by this run's fewer hold buffers (cell area -6%)
and shorter wiring (-2.3%); the second sign-off run on the same layout, with those
rows removed and ``--record``, renewed ``runs/signoff.csv`` and ended
``SIGNOFF OPEN ele (not signed off): 27 passed; open: gatesim``. The
gate-level failure is new and open (below).

========================== ====================== ======================
Item                       Run 7 (f99ea21)        Run 10 (e524302)
========================== ====================== ======================
setup, func, SS            +28.5 ps               +19.9 ps
setup, shift, SS           +285 ps                +288.4 ps
hold, func, FF             +5.8 ps                +6.1 ps
hold, shift, FF            -11.8 ps               +3.1 ps
hold, worst                -11.8 ps               +3.1 ps (shift, FF)
clock slew, worst          72.7 ps (TT)           31.0 ps
clock latency, clk_core SS not recorded           287.1 ps (sign-off's figure)
port skew                  not recorded           25.7 ps
placed cells               95,523                 84,500
cell area                  12,480 um2             11,698 um2
utilisation                58.4%                  56.3%
wire length                430,472 um             420,700 um
hold buffers, tree stage   12,143                 4,989
of them on scan links      9,080                  1,625
functional                 2,838                  2,716
at ports                   225                    648
power, workload            67.5 mW                67.2 mW
static IR drop             1.93%                  1.93%
gate-level simulation      pass                   2 of 22 runs fail (final netlist)
========================== ====================== ======================

The hold buffer counts by class are those of ``scripts/clock_tree_report.tcl``
on the run's ``4_cts.odb``; the flow's log counted 4,987 and the shift
repair 2 more. Run 7's setup margin at SS fell by 8.6 ps; the tile inputs,
which the tree stage had left at -41.9 ps in the second start, are no longer
among the worst paths.

Open at the end of the run: the final netlist fails the bench run
``reset_both`` from every start, at the last frame, which follows a scan
shift in the middle of the run. The synthesised netlist passes it, and so did
run 7's final netlist, whose chains were in location order.

Diagnosis after the run: the same two gate-level runs were repeated from
sign-off's own command lines, with copies of the two memory models that print
every write, on the final and on the synthesised netlist, and the writes
compared. They agree up to the scan shift. On the first ``clk_core`` edge
after ``scan_en`` falls (27,580.5 ns in seed 1), the final netlist writes
pose word 63 with shifted data, and a tile word one cycle later; the
synthesised netlist writes nothing there. The chip enables were held off only
while ``scan_en`` was high, and the memories' write enables come from
registers that hold shifted values on those first edges: the bench asserts
both resets before ``scan_en`` falls, but the load port takes the reset one
cycle after the domain, so its write enable register is cleared only on the
second capture edge (the tile bank's write on the next edge was not traced
to its register). Which
value a write enable receives depends on its neighbour in the chain; the
reorder by clock leaf gave it a 1. The bench's frame after the shift then
scores with the overwritten pose. The cause is in the design, not in the
chain order: the chip enables are now held off for the whole scan test, while
``test_mode`` is high (commit 17c92fe, the memory wrappers), so no capture
cycle from a shifted state writes a memory.

Worst paths in sign-off's reports (slack in ns; setup sorted over the paths
that each report lists, hold as listed):

.. code-block:: text

   func SS setup   0.0199  gen_lane[1].u_lane.square_x_carry_11[8] -> gen_lane[1].u_lane.radius_12[16]
                   0.0214  tile_data[58] -> u_tile_port.input_data_q[58]
                   0.0231  tile_data[122] -> u_tile_port.input_data_q[122]
   func FF setup   0.1849  tile_data[58] -> u_tile_port.input_data_q[58]
                   0.1850  tile_data[54] -> u_tile_port.input_data_q[54]
                   0.1861  tile_data[65] -> u_tile_port.input_data_q[65]
   shift SS setup  0.2884  u_ring.u_bridge.held_address[5] -> u_ring.u_bridge.held_read_data[10]
                   0.3069  u_ring.u_bridge.held_address[7] -> u_ring.u_bridge.held_read_data[5]
                   0.3288  u_ring.u_bridge.held_address[0] -> u_ring.u_bridge.held_read_data[3]
   shift FF setup  0.6445  u_ring.u_bridge.held_address[1] -> u_ring.u_bridge.held_read_data[10]
                   0.6479  u_ring.u_bridge.held_address[1] -> u_ring.u_bridge.held_read_data[12]
                   0.6523  u_ring.u_bridge.held_address[7] -> u_ring.u_bridge.held_read_data[5]
   func SS hold    0.0156  scan_in[1] -> u_sequencer.segment_word[19]
                   0.0167  scan_in[3] -> u_pair_queue.gen_entry[0].entry[73]
                   0.0194  scan_in[2] -> u_sequencer.segment_word[32]
   func FF hold    0.0061  gen_lane[1].u_lane.u_reciprocal.side_5[19] -> side_6[19]
                   0.0078  u_load_port.payload_slot[0].value_q[12] -> u_seg_ram.u_macro
                   0.0079  gen_lane[1].u_lane.u_reciprocal.side_5[17] -> side_6[17]
   shift SS hold   0.0121  rst_core_n -> u_core_reset.u_sync.sync_q1
                   0.0156  scan_in[1] -> u_sequencer.segment_word[19]
                   0.0167  scan_in[3] -> u_pair_queue.gen_entry[0].entry[73]
   shift FF hold   0.0031  rst_core_n -> u_core_reset.u_sync.sync_q1
                   0.0061  gen_lane[1].u_lane.u_reciprocal.side_5[19] -> side_6[19]
                   0.0078  u_load_port.payload_slot[0].value_q[12] -> u_seg_ram.u_macro

Our own checks on the final netlist: ``SCAN SHIFT PASS`` (sixteen chains,
8,507 scan flops), ``SCAN CAPTURE PASS``, ``RESET XSIM PASS`` on the RTL, the
synthesised and the final netlist. The block figures (``block_figures.txt``,
``stall_broadcast.txt``, from the run's SS and FF parasitics): SLVT 3.85%;
``clk_core`` insertion 337.9 ps at SS (pass, run 7: 399.5 ps); register skew
without derates 40.8 ps at SS and 29.4 ps at FF, and unshared variation
28.0 and 17.3 ps, all four over the stage budget; stall nets +35 ps and
broadcast nets +105 ps at SS.

Views: ``make views`` built every view of the integration notes from the
final database and ``make check-views`` ended ``VIEWS CHECK PASS`` (693
items). With the output buffers at their pins, every output's
clock-to-output in the models is within 0.4 ps of flat timing at both
corners (``scan_out[0]`` at SS: 550.3 against 550.7 ps), where run 7's missed
by up to 14.3 ps. ``layout.png`` is ``make picture`` on this run's final
database.

Not run here: the CI command itself (it ran apart, from a clean clone, and
passed).
