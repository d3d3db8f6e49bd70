Runs 18 and 19: hold step correlation and hold margin, trials on release 1.1
==========================================================================

Release 1.1 (run 17) is signed off with little hold margin: +3.2 ps in
``shift`` at FF on the ``rst_core_n`` synchroniser and +8.0 ps in ``func``
at FF on tile bank 0's write data. The SoC top times the block flat, where
hold inside a block has read 4 to 6 ps worse than in the block alone, so we
want at least +6 ps in every mode and corner of the block's own sign-off. We
also found that the post-route hold step did not read what sign-off reads.
Both trials below ran on saved databases of run 17 with the code of commit
ebffbc3 (the views at a327b8a), and decided what went into run 20.

Run 18: the hold step against sign-off, on run 17's routed database
-------------------------------------------------------------------

Run 17's hold step left the ``shift`` ``rst_core_n`` path alone, since it
read it above its 15 ps margin (its worst ``shift`` hold at FF was +14.0 ps,
on another endpoint), and it read ``shift`` setup at SS at +861.8 ps. Sign-off
read +3.2 and +247.2 ps. We found three causes.

The kit's clock gate (ICGx1) gives its GCLK falling arc the condition
``(ENA) + (!ENA * SE)``. In ``shift`` the test controls hold SE at 1, and
OpenSTA then passes no rising edge through any gate, so every gated register
is left without a clock. Sign-off reads a copy of the Liberty without that
condition. Our flow now does the same with run-time copies
(``flow/scripts/icg_liberty.py``, named in the corner library lists of
``flow/config.mk``). The copies are identical to sign-off's.

The port budgets take the register nearest the mean clock arrival as their
reference, when the SDC is read. The step read the SDC before the
parasitics, so the arrivals were those of bare cells. It also loaded both
corners in one session, where the helper chooses the register nearest the
mean at both corners together, while sign-off chooses one at each corner.

The step now reads each mode at each corner in a session of its own, loaded
as sign-off loads it, and writes the SDC with the reference pins that the
port budgets chose (``flow/scripts/route_hold_constraints.tcl``). The four
SDCs then go into one scene each in the routing session, so a swap is judged
in both modes and both corners at once. The four sessions run side by side.

.. code-block:: text

   ECO func_fast: reference clk_core,gen_lane[0].u_lane.u_reciprocal.side_1[8]$_DFF_P_/CLK; ... worst min 8.00 ps; worst max 203.03 ps
   ECO shift_fast: reference clk_core,gen_lane[0].u_lane.u_reciprocal.side_1[8]$_DFF_P_/CLK; ... worst min 3.19 ps; worst max 624.53 ps
   ECO shift_slow: reference clk_core,gen_lane[0].u_lane.distorted_y_sum_17[23]$_DFF_P_/CLK; ... worst min 25.53 ps; worst max 247.23 ps
   ECO extracted, before the threshold voltage swaps
     func slow: worst setup 46.02 ps, worst hold 25.53 ps
     func fast: worst setup 203.03 ps, worst hold 8.00 ps
     shift slow: worst setup 247.23 ps, worst hold 25.53 ps
     shift fast: worst setup 624.53 ps, worst hold 3.19 ps
   ECO all round 1: 159 hold endpoints under 15 ps, 27 cells one step slower
   ECO all round 2: 107 hold endpoints under 15 ps, 0 cells one step slower
   ECO after the threshold voltage swaps
     shift fast: worst setup 624.53 ps, worst hold 6.57 ps

The reference registers are sign-off's (its ``timing/<mode>/<corner>/sta.tsv``
of run 17), and so are the worst slacks: ``func`` setup at SS +46.024 ps,
hold at FF +7.996 ps, ``shift`` hold at FF +3.191 ps, ``shift`` setup at SS
+247.235 ps. ``scripts/hold_step_correlation.py`` holds the step's worst 20
endpoints of each mode (hold at FF, setup at SS) against sign-off's slack at
the same endpoints.

.. code-block:: text

   mode   corner check    step ps signoff ps   diff  endpoint
   shift  FF     hold        3.19       3.19  -0.00  u_core_reset.u_sync.sync_q1$_DFF_P_/D
   func   FF     hold        8.00       8.00   0.00  u_tile_bank0.u_macro/wd_in[61]
   func   FF     hold       10.13      10.13  -0.00  u_tile_bank0.u_macro/wd_in[33]
   func   FF     hold       11.91      11.91   0.00  u_tile_port.input_data_q[126]$_DFF_P_/D
   ...
   PASS 80 of 80 endpoints within 1.0 ps of sign-off

The script was seen to fail on a bad input. Given the step's figures after
its swaps against run 17's sign-off, which read the database before them, it
reports ``FAIL 175 of 200`` (``u_core_reset.u_sync.sync_q1$_DFF_P_/D`` 6.57
against 3.19 ps). That run used an earlier listing of the step, whose
endpoints came by path group, so the same endpoint could appear with a path
that was not its worst (``u_regfile.start_pending_q$_SDFF_PP0_/D``, 474.74
against 425.91 ps). The step now keeps each endpoint's worst over the
groups, and the comparison above is from that version.

With the correlated reading, the step slowed 27 cells on this database
(``input122`` on the ``rst_core_n`` path from LVT to RVT among them) and
took the ``shift`` synchroniser from +3.19 to +6.57 ps. It found no cell to
slow on the remaining 107 endpoints under 15 ps: tile bank 0's write data
(its launching registers and the inverter are RVT already) and the tile and
load port registers' D pins behind their input buffers.

The views were written from run 17's final database with the FF model's
clock-to-output from the earliest path (``make views``, ``make check-views``
into a build folder of their own). Flat timing's earliest clock-to-output at
FF was more than 5 ps below release 1.1's FF model on 130 of 132 output
edges.

.. code-block:: text

   output                        release 1.1 FF model less flat timing's earliest
   scan_out[1]                   20.4 ps (fall, 311.4 against 291.0 ps), 19.6 ps (rise)
   scan_out[12], scan_out[13]    15.0 to 16.1 ps
   other scan_out                10.3 to 13.7 ps
   score_data[*]                 9.7 to 10.8 ps
   score_valid, tile_ready,
   load_ready                    8.2 to 9.6 ps
   ring_out_data[*]              6.2 to 6.8 ps
   ring_out_valid                5.0 to 5.2 ps

Even where both paths start at the same register, the earliest is faster
under min analysis, since every stage is (score_valid: 248.4 ps latest,
238.5 ps earliest). The new FF model passed the check within 0.56 ps of the
earliest figures (``VIEWS CHECK PASS``, 697 items), and the check's new
test saw the unmoved model fail (``2 passed, 67 failed``).

Run 19: the tree and global routing stages from run 17's placement
------------------------------------------------------------------

Run 19 took run 17's placed database through the clock tree stage, the shift
hold repair and global routing at commit bfa5370, on eight threads. The tree
stage itself came out as in run 17 (4,570 hold buffers). The shift repair,
now with the gated registers clocked and the clock nets estimated before the
port budgets were read, saw the ``rst_core_n`` synchroniser 9.3 ps worse than
run 17's repair did, and repaired it with the rest.

.. code-block:: text

   run 17  4_2_shift_hold.log  u_core_reset.u_sync.sync_q1$_DFF_P_/D ...  6.59 (MET)
                               [INFO RSZ-0032] Inserted 8 hold buffers.
   run 19  4_2_shift_hold.log  u_core_reset.u_sync.sync_q1$_DFF_P_/D ... -2.73 (VIOLATED)
                               u_ring.u_bridge.u_ring_reset_sync.sync_q1$_DFF_P_/D ... -20.10 (VIOLATED)
                               [INFO RSZ-0032] Inserted 25 hold buffers.

Tile bank 0's write data had come out 24 ps worse once extracted than the
global route estimate (at least +15 ps before routing, -9.0 ps extracted in
run 17). The cause is the SRAM's own clock wire from its tap (158 um for
bank 0), whose extracted delay the estimate misses. The repair at global
routing now sees each SRAM clock pin's hold uncertainty raised by 0.15 ps a
micron of that wire (``flow/scripts/grt_pre.tcl``), and the margin is taken
out again before the SDC is written (``grt_post.tcl``).

.. code-block:: text

   SRAM clock pin u_tile_bank0.u_macro/clk: wire 157.6 um, hold uncertainty 31.6 ps
   SRAM clock pin u_tile_bank1.u_macro/clk: wire 147.6 um, hold uncertainty 30.1 ps
   SRAM clock pin u_tile_bank2.u_macro/clk: wire 104.5 um, hold uncertainty 23.7 ps
   SRAM clock pin u_tile_bank3.u_macro/clk: wire 76.1 um, hold uncertainty 19.4 ps
   SRAM clock pin u_pose_ram.u_macro/clk: wire 31.2 um, hold uncertainty 12.7 ps
   SRAM clock pin u_seg_ram.u_macro/clk: wire 25.4 um, hold uncertainty 11.8 ps
   [INFO RSZ-0046] Found 400 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 478 hold buffers.

Hold cells in the global-routed database, by the SRAM that their output
reaches through at most four buffers or inverters:

.. list-table::
   :header-rows: 1

   * - Hold cells
     - Run 17
     - Run 19
   * - tile bank 0
     - 66
     - 147
   * - tile bank 1
     - 109
     - 243
   * - pose buffer
     - 792
     - 808
   * - segment buffer, tile bank 3
     - 11
     - 11
   * - no SRAM
     - 3,764
     - 3,864
   * - all
     - 4,742
     - 5,073

Setup at global routing was unchanged (repair's last line +11.5 ps, run 17
+11.3 ps), and global routing had no overflow. Run 19 did not go on to
detailed routing, so its effect on extracted hold is judged in run 20.

Summary against run 17
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Trials
   * - Hold step's reading, shift FF hold
     - +14.0 ps on another endpoint, ``rst_core_n`` above 15 ps (sign-off +3.2)
     - +3.19 ps (sign-off +3.19), run 18
   * - Hold step's reading, shift SS setup
     - +861.8 ps (sign-off +247.2)
     - +247.23 ps (sign-off +247.23), run 18
   * - Step's worst 20 endpoints within 1 ps of sign-off
     - not compared
     - 80 of 80, run 18
   * - shift FF hold after the step, same database
     - +3.19 ps
     - +6.57 ps, run 18
   * - Shift repair's reading of ``rst_core_n`` before repair
     - +6.59 ps
     - -2.73 ps, run 19
   * - Hold cells at global routing
     - 4,742
     - 5,073, run 19
   * - FF model clock-to-output against flat timing's earliest
     - up to 20.4 ps later
     - within 0.56 ps, run 18

Not checked in these trials: detailed routing and sign-off of the changed
tree and global-routed databases (run 20 does both), the TT corner in the
step (it loads SS and FF only), and whether the SRAM margin is more than the
extracted delay needs.
