Run 11: clean checkout to sign-off, with the test-mode memory fix
=================================================================

Run 11 is ``make release-check`` on twelve threads: a clean clone beside the
working checkout, an empty build folder under ``/var/cache``, the flow to
GDS, ``signoff run signoff/ele.toml``, our own checks and the hand-off views.
It carries the one RTL change after the freeze (commit 17c92fe: the
memories' chip enables held off while ``test_mode`` is high), which answers
run 10's gate-level failure (``release_run_10.rst``).

First start (commit 17c92fe)
----------------------------

The first start stopped in the tree stage:

.. code-block:: text

   Scan chain 9: 559 flops, links across clock leaves 400 before, 97 after
   Error: cts.tcl, 90 scan chain 10: no buffer path from its last flop to scan_out[10] alone

Diagnosis, on that start's ``3_place.odb``: the walk along chain 10 ended
280 flops in, at ``u_tile_port.write_data_q[111]``, whose scan output
reaches the next flop's SI only through two buffers that placement repair
had put on the long link (``load_slew8746``, ``wire8744``). The reorder
took that flop for the chain's last and found no path from it to
``scan_out[10]``. The same database also held 341 buffers whose outputs
drove nothing: trees that the timing-driven global placement had built on
each ``scan_in`` while every SI hung on it, left without a load once the
chains were stitched (run 10's final netlist still held 369 such buffers).

Fix (commit 16065ff): the reorder follows a scan link through buffers and
removes those that drive nothing once the chain is stitched again; the
stitching removes the unloaded buffer trees, 482 buffers with their roots.
Both were tried on the first start's ``3_place.odb`` before the second start:
every chain walked whole (8,507 flops), chain 10's three link buffers were
removed, and no buffer was left without a load.

Second start (commit 16065ff)
-----------------------------

Stage times (the flow's own log, twelve threads): synthesis 7 minutes,
floorplan 2, placement 12, clock tree stage 11, global routing with repair
8, detailed routing 61, fill and final report 5. Sign-off took 21 minutes.
A CI dry run shared the machine during synthesis and placement.

.. code-block:: text

   3_3_place_gp     Scan stitching: 482 buffers that drove only scan inputs removed
   4_1_cts.log      Clock clk_core built: 8381 sinks, arrival 281.1 to 395.0 ps, 1% 282.8, 99% 384.2
                    Clock clk_core balanced: 8387 sinks, arrival 355.8 to 397.1 ps, 1% 358.7, 99% 384.1
                    Scan chain 10: 559 flops, links across clock leaves 372 before, 88 after,
                                   3 buffers on the old links, 3 of them removed
                    [INFO RSZ-0032] Inserted 4992 hold buffers.
                    worst slack max 17.5 / worst slack min 12.8
   4_2_shift_hold   worst slack min -82.8, [INFO RSZ-0032] Inserted 12 hold buffers, worst slack min 15.0
   5_1_grt.log      0 overflow, [INFO GRT-0018] Total wirelength: 527373 um
                    setup -35.1 before repair, 0 violating endpoints after (6 cells resized),
                    [INFO RSZ-0032] Inserted 244 hold buffers.
   5_2_route.log    [INFO DRT-0199] Number of violations = 0 after the last iteration

Sign-off (``build/signoff/ele/report.json`` of the run):

.. code-block:: text

   SIGNOFF FAIL ele (not signed off): 26 passed; failed: electrical, goals, record;
   not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  gatesim      22 of 22 items passed
   FAIL  electrical   fail slew/func/SS: 8 pins over; worst _080838_/A1 0.379 ns (at most 0.32)
                      fail slew/shift/SS: the same 8 pins
   FAIL  goals        fail die_area_um2: 38021 (at most 37987)
   FAIL  record       fail setup_slack_ns: 0.051049, recorded as 0.019858 (within 0.02)
                      fail wire_length_um: 4.0401e+05, recorded as 4.207e+05 (within 8.41e+03)

Gate-level simulation passes every run on both netlists: the memory fix
closes run 10's only open check.

Three classes are new:

- **Slew at SS**, 8 pins on three nets, 324 to 379 ps against 320 ps. Each
  net is an SRAM read data bit of tile bank 1 (``read_data[77]``, ``[81]``
  and one more): the macro pin drives an INVx1 placed about 24 um east of
  it, and the inverter drives two OA211 gates 75 to 90 um further east, in
  the lanes. With placement parasitics on the global-routed database the
  three nets read 230 to 266 ps, so repair design, which works from such
  estimates with no margin, left them; extracted after routing they are up
  to 1.47 times the estimate. Fix for the next run: ``SLEW_MARGIN = 35``
  (repair design holds every estimated slew 35% under the limit). Not yet
  run.
- **Die area**, 38,021 um2 against at most 37,987. The flow sized the core
  from each netlist at 54%, and the changed netlist (77,753 cells, 147 more)
  came out one 0.216 um column wider. Fix: the outline frozen with the RTL
  is set in the flow's settings (``ELE_CORE_WIDTH``, ``ELE_CORE_HEIGHT``)
  and kept; the sizing is only printed beside it, and gives 54.0% for this
  netlist. Seen on this run's synthesised database to give the frozen
  233.334 x 155.520 um core and 237.654 x 159.840 um die; not yet run
  through the flow.
- **Record**: setup slack +51.0 ps against run 10's +19.9 ps, and wire
  length 404,014 um against 420,703 um (-4.0%). Both moved the right way;
  a second sign-off run on the same layout, with the slew and die area
  items in ``signoff/pending`` and ``--record``, renewed
  ``runs/signoff.csv`` and ended ``SIGNOFF OPEN ele (not signed off): 26
  passed; open: electrical, goals``.

The tree stage built a later tree than run 10's: the builder's own tree
reached 99% of the registers by 384.2 ps (run 10: 349.8 ps), and balancing
lifts every register to that percentile, so the gate inputs sit about 37 ps
later (median 289.6 ps against 252.9 ps) and every register path has two
more buffers (9 to 16 against 7 to 14). The latest registers are again the
243 on the ungated register tree (369.6 to 397.1 ps after balancing). Our
figures then miss the insertion delay, 360.9 ps at SS against 350 ps (run
10: 337.9 ps, a pass), and the skew rises to 61.0 ps at SS without derates
(run 10: 40.8 ps). The cause is the same ungated register tree that
``clock_closure.rst`` names; an own trunk for those registers is the next
step, not yet written.

========================== ====================== ======================
Item                       Run 10 (e524302)       Run 11 (16065ff)
========================== ====================== ======================
setup, func, SS            +19.9 ps               +51.0 ps
setup, shift, SS           +288.4 ps              +233.0 ps
hold, func, FF             +6.1 ps                +1.5 ps
hold, shift, FF            +3.1 ps                +1.3 ps
clock slew, worst          31.0 ps                33.1 ps
port skew, clk_core        25.7 ps                19.7 ps
signal slew at SS          pass                   8 pins over (fail)
gate-level simulation      2 of 22 runs fail      pass
die area                   37,987 um2             38,021 um2 (fail)
synthesised cells          77,606                 77,753
placed cells               84,500                 83,763
cell area                  11,698 um2             11,621 um2
utilisation                56.3%                  56.0%
wire length                420,700 um             404,014 um
hold buffers, tree stage   4,989                  5,004
of them on scan links      1,625                  1,656
functional                 2,716                  2,715
at ports                   648                    633
hold buffers, shift repair 2                      12
power, workload            67.2 mW                67.2 mW
static IR drop             1.93%                  1.94%
SLVT share                 3.85%                  6.64%
clk_core insertion, SS     337.9 ps (pass)        360.9 ps (miss)
skew, no derates, SS / FF  40.8 / 29.4 ps         61.0 / 27.1 ps
unshared variation SS / FF 28.0 / 17.3 ps         31.2 / 19.0 ps
========================== ====================== ======================

The hold buffer counts by class are those of
``scripts/clock_tree_report.tcl`` on the run's ``4_cts.odb``.

Worst paths in sign-off's reports (slack in ns; setup sorted over the paths
that each report lists, hold as listed; the summary's worst hold is
``rst_core_n`` to ``u_core_reset.u_sync.sync_q1`` in shift at FF, +1.3 ps):

.. code-block:: text

   func SS setup   0.0510  gen_lane[0].u_lane.address_21[1] -> u_sequencer.u_gate_endpoint.u_gate (ENA)
                   0.0516  tile_data[53] -> u_tile_port.input_data_q[53]
                   0.0523  gen_lane[0].u_lane.z_1[22] -> gen_lane[0].u_lane.u_reciprocal.mantissa_1[4]
   func FF setup   0.1973  tile_data[53] -> u_tile_port.input_data_q[53]
                   0.1982  tile_data[45] -> u_tile_port.input_data_q[45]
                   0.1992  tile_data[26] -> u_tile_port.input_data_q[26]
   shift SS setup  0.2347  u_ring.u_bridge.held_address[6] -> u_ring.u_bridge.held_read_data[10]
                   0.2366  u_ring.u_bridge.held_address[6] -> u_ring.u_bridge.held_read_data[7]
                   0.2375  u_ring.u_bridge.held_address[6] -> u_ring.u_bridge.held_read_data[13]
   shift FF setup  0.6308  u_ring.u_bridge.held_address[6] -> u_ring.u_bridge.held_read_data[7]
                   0.6309  u_ring.u_bridge.held_address[6] -> u_ring.u_bridge.held_read_data[15]
                   0.6354  u_ring.u_bridge.held_address[6] -> u_ring.u_bridge.held_read_data[13]
   func SS hold    0.0229  gen_lane[0].u_lane.u_reciprocal.refined_carry_5[6] -> gen_lane[1].u_lane.gen_offset.step_0[72]
                   0.0280  gen_lane[0].u_lane.radius_limit[6] -> gen_lane[0].u_lane.tag_15[8]
                   0.0300  scan_in[3] -> u_pair_queue.gen_entry[0].entry[59]
   func FF hold    0.0020  gen_lane[0].u_lane.pixel_x_carry_19[26] -> u_tile_port.input_data_q[23] (SI)
                   0.0022  u_tile_port.write_data_q[57] -> u_tile_bank1.u_macro
                   0.0077  u_sequencer.code_q[1] -> u_transform.step_4[30]
   shift SS hold   0.0220  rst_core_n -> u_core_reset.u_sync.sync_q1
                   0.0229  gen_lane[0].u_lane.u_reciprocal.refined_carry_5[6] -> gen_lane[1].u_lane.gen_offset.step_0[72]
                   0.0280  gen_lane[0].u_lane.radius_limit[6] -> gen_lane[0].u_lane.tag_15[8]
   shift FF hold   0.0015  u_tile_port.write_data_q[43] -> u_tile_bank1.u_macro
                   0.0020  gen_lane[0].u_lane.pixel_x_carry_19[26] -> u_tile_port.input_data_q[23] (SI)
                   0.0022  u_tile_port.write_data_q[57] -> u_tile_bank1.u_macro

Our own checks on the final netlist: ``SCAN SHIFT PASS`` (sixteen chains,
8,507 scan flops), ``SCAN CAPTURE PASS``, ``RESET XSIM PASS`` on the RTL,
the synthesised and the final netlist. ``make figures`` failed on the five
clock figures above (``block_figures.txt``, ``stall_broadcast.txt``, written
from this run's SS and FF parasitics); SLVT share 6.64% passes; stall nets
+51 ps and broadcast nets +146 ps at SS. ``make views`` and
``make check-views`` ended ``VIEWS CHECK PASS``; the largest difference
between the timing models and flat timing is 0.80 ps at SS and 0.75 ps at
FF, against 5 ps. ``layout.png`` is ``make picture`` on this run's final
database.

Check of the fixes to global routing (run 12)
---------------------------------------------

Run 12 is the flow of commit 733e435, the two fixes in, to global routing
in the working checkout's build folder on eight threads (``make grt``):

.. code-block:: text

   core_size        Core size: 233.334 x 155.520 um at 54.0% utilization (the netlist alone
                    would give 233.550 x 155.520 um), die 237.654 x 159.840 um
   3_3_place_gp     Scan stitching: 487 buffers that drove only scan inputs removed
   3_4_resized      repair_design -verbose -slew_margin 35: Found 126 slew violations,
                    Inserted 277 buffers in 107 nets
   4_1_cts.log      Clock clk_core built: 8381 sinks, arrival 276.2 to 358.9 ps, 99% 347.4
                    Clock clk_core balanced: 8387 sinks, arrival 321.2 to 351.6 ps, 1% 326.5, 99% 348.7
                    [INFO RSZ-0032] Inserted 4433 hold buffers. worst slack max 20.8 / min 14.8
   4_2_shift_hold   worst slack min -16.1, Inserted 9 hold buffers, worst slack min 15.0
   5_1_grt.log      0 overflow, Total wirelength: 529119 um
                    repair_design -slew_margin 35: 161 slew violations, 290 buffers in 158 nets
                    setup -19.2 ps before repair, 0 violating endpoints after;
                    [INFO RSZ-0032] Inserted 539 hold buffers.

The die is the frozen outline again. The three read data nets of run 11's
slew miss (same cell names, the synthesised netlist being the same) now
read 21 to 107 ps with placement parasitics on the global-routed database,
against 230 to 266 ps in run 11. The tree came out as in run 10 (99% of the
registers by 348.7 ps after balancing, against 384.1 ps in run 11): the
later tree of run 11 followed from its placement, not from a change of the
tree scripts. Run 12 was not routed in detail and has no sign-off run; the
slew and die area rows stay in ``signoff/pending`` until a full run shows
them closed.

The CI command ran apart from the run, from a clean clone of commit 733e435
with an empty HOME, and passed (47 minutes, beside run 11's second sign-off
run and run 12; 13 minutes on an idle machine at an earlier commit).

Not run here: the two fixes above through detailed routing and sign-off.

