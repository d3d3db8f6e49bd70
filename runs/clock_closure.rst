Clock trees, shift hold and scan order (runs 8 and 9)
=====================================================

Run 7 failed sign-off on hold in ``shift`` at FF and on clock slew at TT,
and missed the specification's register skew and insertion delay. This
record covers what the tree report showed, the trials on run 7's placement,
run 8 (the new clock tree stage, stopped after global routing) and run 9
(``make release-check``, a clean checkout to GDS and sign-off).

Trials ran the clock tree stage alone on run 7's saved placement
(``3_place.odb`` of f99ea21), with the tree report of
``scripts/clock_tree_report.tcl`` after each, at SS with the placement
estimate. They ran from an earlier copy of the commands that
``scripts/cts_trial/`` now holds.

What run 7's tree report showed
-------------------------------

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_core" for macros has 139 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 243 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.

   ungated registers  n   243  min  302.8  median  321.1  max  338.7
   gated registers    n  8138  min  273.6  median  322.2  max  349.2
   buffer levels from port to register: 4 to 12
   clock gate CLK arrivals 152.9 (u_transform.u_gate_1, 450 registers, 3 levels below)
                        to 331.8 (gen_lane[0].u_read_buffer.u_gate_write, 1 register)

The builder puts the 139 clock gates of ``clk_core`` on a tree of their own
and hides the depth of each gate's own tree with delay buffers, coarsely:
registers behind a gate with three levels below it arrived 60 ps earlier
than those behind a gate with two. Inside that, the 243 ungated registers lie
all over the core and were clustered into leaves up to 140 um long (slew
106 ps with the estimate), and one leaf of the tile port carried a dummy load
60 um away. The SRAM clock pins hung on the leaf nearest by distance, which
was 4 levels deep for two of them and 12 for two others (194 to 400 ps
after routing). With the 25 ps hold margin, the tree stage inserted 12,143
hold buffers (9,080 on scan links, 2,838 functional, 225 at ports), because
neighbours by location, and so neighbours in a chain, sat behind different
gates and shared only the root of their clock path.

The hold miss in ``shift`` had a simpler cause: the flow repaired hold with
the ``func`` constraints only, where ``test_mode`` = 0 blocks the path from
``rst_ring_n`` into the bridge's ring reset synchroniser.

Trials
------

================================================ =========================== ==============
Clock tree stage on run 7's placement            Register arrivals (ps, SS)   Hold buffers
================================================ =========================== ==============
as run 7 (trial e1, reproduced run 7 exactly)    273.6 to 349.2
``-balance_levels``                              no change
gate clustering 50 um and 10, leaves 30 um       262.8 to 347.2
own balancing, first version (e4)                314.6 to 365.2
own balancing, delays measured per round (e6)    320.4 to 361.4
balancing with the finest cell (e11)             324.3 to 358.7
the same with repair at a 15 ps margin (e13)     324.3 to 358.7               9,489
and the chains reordered by clock leaf (e14)     324.3 to 358.7               5,255
================================================ =========================== ==============

The builder's own options did not help, so the tree is now finished by our
own script (``flow/scripts/clock_balance.tcl``, called from
``cts_post.tcl``). The registers' range from the 10th to the 90th percentile
went from 293 to 336 ps (run 7's tree) to 333 to 347 ps (e11). In
e14 the hold buffers were 1,641 on scan links (6,685 in e13), 2,834
functional and 780 at ports; the ports take more than in run 7 because the
flow now repairs input hold against 15 ps more than sign-off reads.

Fixes
-----

- Long leaves are halved until their registers span at most 30 um, every
  leaf buffer moves to the middle of its registers, and the builder's dummy
  loads move beside their leaf buffers.
- Each SRAM gets a BUFx12f beside its pin edge, fed by a tap buffer on the
  nearest ungated tree net that arrives at least 40 ps early. Taps that come
  out less than 15 ps early move to an earlier net, and delay cells of a late
  SRAM's own chain are taken out again.
- Every branch is delayed up to the arrival that 99% of the registers meet
  after the build: delay cells in front of the highest tree cell whose whole
  branch is early, threshold steps at the leaves for the rest, and SLVT for
  leaves later than the target. Each round measures the cells' delays again.
- Each ``clk_core`` chain is reordered inside its band so that the flops of
  one clock leaf follow each other (``flow/scripts/scan_reorder.tcl``):
  links across clock leaves fell from 6,029 to 1,581 in e14.
- Hold in ``shift`` is repaired after the tree stage in a session of its own
  with ``ele_shift.sdc`` (``flow/scripts/shift_hold.tcl``), and the
  functional slack is read again after it (``report_mode.tcl``).

Run 8: the new tree stage, stopped after global routing
--------------------------------------------------------

Run 8 (commit 7342f0a, run 7's placement, 8 threads) had the balancing but
not the chain order. It was stopped in detailed routing, to free the machine
for run 9, once global routing had shown what it was for.

.. code-block:: text

   4_2_shift_hold.log
   Shift mode before the hold repair
   worst slack min -34.3
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   Shift mode after the hold repair
   worst slack min 15.0

   4_3_func_slack.log (func after the shift repair, the same as before it)
   worst slack max -7.7
   worst slack min 14.5

   5_1_grt.log
   Total          4638512        729045           15.72%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 544392 um
   [INFO RSZ-0046] Found 448 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 470 hold buffers.
       final |      25 |      66 |       12 |      0 |    12 |    -0.0% |   -1.354 | ...

The worst ``shift`` hold endpoints before its repair were
``u_ring.u_bridge.u_ring_reset_sync.sync_q1/D`` (-34.3 ps),
``u_core_reset.u_sync.sync_q1/D`` (+2.8) and a scan input of the tile port
(+14.9). The worst functional setup after the tree stage was at the tile
port's input registers (``tile_data[29]`` to ``u_tile_port.input_data_q[29]``,
-7.7 ps): the port's hold repair against the flow's extra 15 ps put eight
BUFx2 on that input, 230 ps at SS. Global routing repair left -1.4 ps.

Run 9: clean checkout, cut off in detailed routing
---------------------------------------------------

Run 9 was ``make release-check`` at commit 078905d on eight threads, with
every fix above, the chain order included. Its logs were lost with the build
folder when the machine was shut down during detailed routing; the figures
below were read from them while it ran.

=========================================== ===================== =====================
Item (placement parasitics unless marked)   Run 7's tree           Run 9's tree
=========================================== ===================== =====================
register clock arrivals, SS                 273.6 to 349.2 ps      320.8 to 352.9 ps
the same, 1st to 99th percentile            not read               323.6 to 351.7 ps
SRAM clock pins, SS                         194 to 400 ps (routed) 327 to 344 ps
worst clock pin slew                        106 ps (a long leaf)   35.6 ps
hold buffers at the tree stage              12,143                 5,081
of them on scan links                       9,080                  1,641
functional                                  2,838                  2,792
at ports                                    225                    655
func after the tree stage, setup / hold     not read               +9.3 / +14.6 ps
shift hold before / after its repair        not repaired           -26.7 / +15.1 ps
global routing overflow                     0                      0
global routing wire length                  not read               544,102 um
hold buffers at global routing              4,405                  259
setup WNS after global routing repair       not read               -1.8 ps
=========================================== ===================== =====================

The counts by class are those of ``scripts/clock_tree_report.tcl`` on the
tree stage's database; the flow's own log counted 5,081 in all.

Run 10: two false starts, then the release run
-----------------------------------------------

Run 10 is ``make release-check`` on eight threads. Two changes went in
first, both for the hand-off views: each output port's buffer now stands at
its pin (``flow/scripts/port_buffers.tcl``, after global placement; the
worst distance from pin to buffer fell from 151 um to 4.8 um), and the scan
reorder follows the repair buffers that placement then puts on the wire from
a chain's last flop to its ``scan_out`` buffer.

The first start (commit 6d46dc3) stopped in the tree stage, since the
reorder did not yet find ``scan_out`` behind those buffers
(``scan chain 0: no scan_out driver on its last flop``). The second start
(commit f8484d9) was stopped after the tree stage:

.. code-block:: text

   4_1_cts.log
   Clock clk_core balanced: 8387 sinks, arrival 320.0 to 358.8 ps, 1% 325.5, 99% 357.6
   [INFO RSZ-0046] Found 3062 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -79.530 | -18303.781 | u_tile_port.input_data_q[113]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 5320 hold buffers.
   worst slack max -41.9
   worst slack min 14.7

The three worst setup endpoints were all tile port input registers:
``u_tile_port.input_data_q[112]`` -41.9 ps, ``[60]`` -36.8 ps and
``[29]`` -28.4 ps, each from its ``tile_data`` port. The path of bit 112
held nine ``BUFx2`` hold buffers (241 ps at SS). Its capture register hangs
on the ungated register tree, whose branch to that corner ends in a 27 ps
wire (slew 102 ps) into a leaf buffer: wire delay does not shrink at FF, so
at FF that register is clocked 51 ps after the port's reference register,
against 34 ps before it at SS with the derates. The hold repair filled that
gap plus the flow's 15 ps margin plus the 15 ps that the flow added on
inputs alone since run 7, and the setup window of the input, 350 ps at SS,
could not take it.

Two trials of the tree stage on that placement (``scripts/cts_trial``):

================================================ =================== ============== ==============
Trial                                            Registers (ps, SS)  Setup (ps)     Hold buffers
================================================ =================== ============== ==============
as the second start                              320.0 to 358.8      -41.9          5,320
tree builder buffering every 60 um               331.6 to 365.8      -3.5           5,225
inputs repaired at the flow's margin alone       320.0 to 358.8      +12.1          4,987
================================================ =================== ============== ==============

Buffering the tree's long wires shortened the gap but raised the insertion
delay above the specification's 350 ps, so the third start (commit
e524302) drops the inputs' extra 15 ps: ports are now repaired at the flow's
15 ps margin like every other path, and again at global routing with the
router's parasitics.
