Run 23: first build with the SRAM clock gates
=============================================

Run 23 took commit 33ecd4f (the SRAM clock gates of commit 30d985c, the port
reference picked once by the hold step, and the tree builder on one thread)
through the flow in this checkout with ``make finish NUM_CORES=10``, from
00:22 to 01:44. It was stopped in the second pass of detailed routing to
free memory and cores for run 24, so it has no sign-off run and no power
figure. What it decided is the clock tree fix below.

Synthesis gave 151 clock gates (the 145 of release 1.2 and one for each
SRAM). Placement took 10 minutes and global routing 14, without overflow.
The tree stage hung each SRAM's clock gate on the register tree as
intended::

    SRAM clock gate u_pose_ram.u_clock_gate.u_gate/CLK on delaynet_3_clk_core, driver 34.4 um away, estimated arrival at the SRAM 291.6 ps
    SRAM clock gate u_tile_bank0.u_clock_gate.u_gate/CLK on clknet_1_0_0_clk_core_regs, driver 146.5 um away, estimated arrival at the SRAM 336.1 ps

Worst slack after the tree stage, at the placement estimate, was +24.8 ps
for setup and +14.7 ps for hold (run 22: +12.7 and +14.1 ps).

The late register tree
----------------------

The registers' balancing target came out 36 ps later than in run 22::

    run 22  Clock clk_core built: 8381 sinks, arrival 275.0 to 359.4 ps, 1% 278.7, 99% 347.1
    run 23  Clock clk_core built: 8381 sinks, arrival 277.4 to 385.8 ps, 1% 280.3, 99% 383.2

Balancing delays every branch up to that target, so the insertion delay at
sign-off would have come out near 365 ps, past its 350 ps budget. We dumped
the latest 150 registers of the built tree in a trial of the tree stage on
run 23's placement. They sit behind eleven clock gates (register file
configuration registers, the frame counter and a lane's control gate), each
hung by the tree builder at the end of a chain of five of its own delay
buffers, with two more buffer levels below the gate::

    385.8  u_regfile.config_register[8].value_q[11]: gate at 340.5 ps, fed by clkbuf_leaf_27 (310.2)
           <- delaybuf_76 (285.7) <- delaybuf_77 (261.4) <- delaybuf_78 (231.5) <- delaybuf_79 (201.7) <- delaybuf_80 (171.2)

The tree builder's own structure was the same as in run 22 (89 delay buffers
for ``clk_core`` in both, the same leaf counts), so the tail comes from this
placement. The fix (commit 229ffd6) moves a gate whose registers are more
than 5 ps later than 95% of all registers up its chain to the net that
arrives earlier by the difference, and measures again. Trials of the tree
stage on run 23's placement:

=========================================== ========= ========= =========
Move up past                                p97 (ps)  p98 (ps)  p99 (ps)
=========================================== ========= ========= =========
none (run 23)                               372.7     380.5     383.2
95% of registers, one round                 356.9     359.1     373.9
95% of registers, up to four rounds         359.5     360.2     361.2
90% of registers, up to four rounds         376.9     377.6     378.5
=========================================== ========= ========= =========

One round fell short because a gate's new net is longer or busier than the
estimate assumes (the score FIFO gates moved onto a delay buffer's net that
ten gates then shared). Moving past 90% of the registers moved 24 gates in
the first round and loaded the upper nets so much that the tail grew again.
Run 24 builds with 95% and up to four rounds.

The tree builder repeats
------------------------

Run 22's record found the tree builder ordering some buffers differently
from one build to the next, and run 23 gave it one thread. To test that, we
ran the tree builder alone six times on run 23's placement (the same hook
before it, single corner), twice each at 1, 4 and 12 threads. All six
wrote the same DEF (md5 ``c7a9bfd2a133b8eb7d5541c3b7bc17b1``). The tree
builder therefore repeats on one placement whatever its thread count, and
the single thread is taken out again for run 25. The difference between
runs 20 and 22 comes from earlier in those builds and was not traced
further.

Other checks on release 1.2's database
--------------------------------------

The new constraints were tried on run 22's final database before run 24,
with the reference file that ``flow/scripts/route_hold_reference.tcl`` wrote
for it (``gen_lane[1].u_lane.normal_y_10[8]`` for ``clk_core``,
``u_ring.u_node.buffer_head_q[10]`` for ``clk_ring``). ``signoff run
signoff/ele.toml --only timing`` passed every timing check (8 passed, setup
+46.411 ps, hold +10.052 ps against +10.675 ps with run 22's own pick), and
``make views`` with ``make check-views`` ended ``VIEWS CHECK PASS``, 697
items, the models within 0.56 ps of flat timing.
