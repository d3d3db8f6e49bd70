1.1 GHz trial (runs 27 to 36)
=============================

Release 1.3 is signed off at a ``clk_core`` period of 1000 ps. These runs
take the same block to the 1.1 GHz grade, 909 ps, and stop after the clock
tree stage, which is where the grade is judged before global routing. Every
class table below comes from ``scripts/setup_classes.tcl`` at SS in ``func``
with both corners loaded, so that the port budget reference is picked as the
flow picks it. The placed and tree databases use the flow's placement
estimate with the clock wires on M5. Run 26's routed database uses
sign-off's SS and FF parasitics and its own reference register
(``u_sequencer.endpoint_q[39]``).

========= ============================================== ==============================
Run       What                                           Command
========= ============================================== ==============================
26 at 909 release 1.3's routed database, constraints of  ``setup_classes.tcl`` only
          commit 6a73741 (909 ps, crossing fixed)
27        release 1.3 (c965b3c) with only the period     ``make cts NUM_CORES=8``
          and the bounds of one period set to 909 ps
28        commit 6a73741 with the tree stage fixes of    ``make cts NUM_CORES=4``
          7dce8a7 and 5b59297
29        run 28's placement, tile input leaves moved    ``make cts NUM_CORES=8``
          up their chains ahead of the hold repair
30        run 28 again (NUM_CORES=4), the shift hold     ``make cts NUM_CORES=4``
          repair naming the tree stage's references
31        run 30's tree, shift hold repair again with    shift hold step only
          hold into scan flops' D pins cut in ``shift``
32        run 30's tree, shift hold repair again with a  shift hold step only,
          6 ps margin in place of 15                     ``HOLD_SLACK_MARGIN=6``
33        run 28's placement, tile input leaves behind   ``make cts NUM_CORES=4``
          a buffer of their own beside them
34        run 33's tree, shift hold repair with a 6 ps   shift hold step only,
          margin                                         ``HOLD_SLACK_MARGIN=6``
35        run 33's tree, shift hold repair leaving the   shift hold step only
          stream and ring inputs' D pins out (f0e0e4d)
36        commit f0e0e4d from a clean build folder       ``make route NUM_CORES=10``
========= ============================================== ==============================

The crossing
------------

The bridge's bound on its held address and write data ended on
``all_registers -clock clk_core``, which holds no clock gate. The address
also decodes into the twelve configuration registers' clock gate enables, so
at 909 ps those paths were timed as ordinary ``clk_ring`` to ``clk_core``
paths between clocks that share no period (STA-1010). Both bounds on held
registers now end on every endpoint of the capturing clock. On run 26's
routed database every crossing path then sits in the ``path delay`` group,
that is under a bound, and none ends on an SRAM::

    clk_ring -> clk_core: 215 endpoints, all bounded (202 registers, 13 clock gate enables)
    clk_core -> clk_ring:  18 endpoints, all bounded (registers)

Placement repair had spent SLVT cells on the unmeetable enables in run 27
(``AND3x2_ASAP7_75t_SL`` and the like on ``held_address`` into the gates).

Classes
-------

Setup at SS in ``func``, endpoints below 0 ps:

============================ ========== ================== ================= ============== ==============
Class                        Run 26     Run 27, placement  Run 27, tree      Run 28, tree   Run 29, tree
                             at 909 ps  (1.3 constraints)  (1.3 constraints)
============================ ========== ================== ================= ============== ==============
crossing, gate enables       fixed      13, -178.7 ps      13, -258.3 ps     fixed          fixed
tile inputs                  123, -39.6 none               130, -40.6 ps     130, -46.0 ps  123, -57.4 ps
stall into u_seg_ram's gate  1, -30.8   none               none              none           none
transform products           2, -19.5   none               none              none           none
lanes                        13, -14.1  none               none              none           none
score_ready                  3, -8.2    none               none              none           none
score FIFO                   7, -6.6    none               none              none           none
============================ ========== ================== ================= ============== ==============

At placement, with ideal clocks, run 28 has no endpoint below +19.1 ps
(``u_scoring``), and run 27 none below +49 ps apart from the crossing. The
flow's own repair at 909 ps, which sizes and swaps threshold voltages at
placement and again after the tree, closes the stall, the transform, the
lanes and the score paths that run 26 leaves short when read at 909 ps. The
tile inputs are left.

Tile inputs
-----------

A tile input has 909 - 650 - 30 ps of uncertainty - 17 ps of setup, about
212 ps, from the reference register's late arrival at SS to the input
register's early one. Run 28's worst (``tile_data[57]``)::

    348.5 ps  reference register's clock, late at SS (u_reciprocal.side_2[32])
    650.0 ps  input external delay
    214.1 ps  port, six hold buffers (BUFx2_ASAP7_75t_R) and the input buffer
    304.0 ps  input register's clock, early at SS (clkbuf_leaf_0_clk_core_regs)
    -46.0 ps  slack

The six hold buffers are there for hold at FF, where the same budget counts
from the reference's early arrival and the input register's late one. The
5% derate works against the inputs at both corners, and at both the input
registers come out later than the mean (run 26 at sign-off: +14.1 ps at SS,
+19.8 ps at FF). Delay on the data path costs about 2.4 times as much at SS
as it gains at FF, while a clock leaf's buffers and wire cost less than
twice as much. Hastening the input registers' leaves before the hold repair
therefore gains more setup than it costs, as long as the registers stay
within 5% of the period of the mean arrival (sign-off's port skew limit,
45.5 ps at 909 ps).

Run 29 moved the seven leaves of the tile input registers up their chains
by 35 ps or more before the hold repair (five from
``clknet_1_0_0_clk_core_regs`` at 279 ps to ``clknet_0_clk_core_regs`` at
228 ps). The registers came out 29 ps earlier at SS, but the leaves now hang
on a long wire from the subtree's root in the middle of the core, 72.9 ps of
the worst path's clock, and wire gains little more at FF than it costs at
SS. The hold repair put the same six buffers on the inputs, and the tile
inputs fell to -57.4 ps (123 endpoints) with hold at FF between +19.1 and
+38.0 ps. The change was not kept and is not in the repository. A move that helps has to take out gate
delay near the registers and keep the leaves' wires short, or move the
registers' budget reference instead.

Where the tile inputs lose their setup
--------------------------------------

Run 30 repeated run 28 exactly (5,127 hold buffers in the tree stage's
repair, setup +4.0 and hold -2.0 ps in its own reading, 184 buffers in the
shift hold repair). Its shift hold repair read the budgets against the
register that the tree stage had picked, which is the one it had picked for
itself in run 28 as well, so a second pick was not the cause.

The tree stage's repair fixes hold only where setup stays above its 10 ps
margin, and it left the tile inputs short of hold at FF. Read in a session
of its own on the tree stage's database, with the functional constraints as
sign-off reads them, ``input_data_q[0]`` has -2.04 ps of hold at FF, the
same as in the shift constraints. The shift hold repair that follows is not
bound by the functional setup. It found 146 endpoints short of its 15 ps
margin, the worst a reset synchroniser's D pin (-36.4 ps) and tile inputs
such as ``input_data_q[0]`` (-2.04 ps), and put 184 buffers on them.

Run 31 cut hold into the scan flops' D pins in ``shift`` (with scan_en at 1
D does not reach the state) and ran the shift hold step again on run 30's
tree. Its repair then found 8 endpoints (SI and SRAM pins) and added no
buffer on a D pin, and the tile inputs came out at +7.6 ps of setup at SS,
with no class below 0. The shift repair's buffers on the tile inputs' D pins
had therefore cost them 54 ps of setup. Sign-off does not allow it: ``constrained`` failed
on run 26's layout with ``port_hold: 213 ports are timed against a clock for
setup, with hold cut``, since a clocked port keeps its hold check in every
mode. The cut was not kept.

Run 32 ran the shift hold step again on run 30's tree with a hold margin
of 6 ps in place of 15. It put 113 buffers on 110 endpoints, and the tile
inputs came out at -23.0 ps of setup at SS (106 endpoints) with +4.3 to
+20.0 ps of hold at FF. A smaller margin alone does not close them.

So at the tree stage the tile inputs have no window that meets both checks
with the flow's margins. Without the shift buffers they have +7.6 ps of
setup at SS and about -2 ps of hold at FF. The buffers that bring hold to
+15 ps cost them about 54 ps of setup, 2.4 ps at SS for each ps at FF.
The levers left are the ones that change that exchange rate or the window
itself: a smaller hold target on these inputs than the flow's 15 ps (sign-off
asks for +6), hold buffers of a lower threshold voltage (about 10% less SS
delay for the same FF delay), data wire in place of buffers, since wire
delay hardly changes between the corners, and input registers clocked
earlier at FF without being clocked earlier at SS.

Closing the tile inputs at the tree stage
-----------------------------------------

Run 33 gave the seven leaves of the tile input registers a buffer of their
own at their centre, 68.6 um from their parent ``clkbuf_1_0_0_clk_core_regs``.
The parent's wire then drives one input instead of spreading to every leaf,
and balancing fills the difference with cell delay, which scales between
the corners like the rest of the tree. The tile inputs came out at -25.7 ps
(122 endpoints) and their hold at FF rose to +18.5 to +32.5 ps, because the
shift hold repair still bought 15 ps of margin on them (148 buffers on 143
endpoints).

The tree stage's functional reading of the tile inputs' hold equals the
shift reading on the same database (-2.04 ps at ``input_data_q[0]`` in run
30 in both), since both read the same D pin arc against the same reference.
The shift repair therefore only buys again, free of the functional setup,
what the functional repair has left for setup's sake. Run 35 lets it leave
the stream and ring inputs' D pins out, in its own session. Sign-off still
times them in ``shift``. Run 34 tried a 6 ps margin for the whole shift
repair instead and came out the same for the tile inputs.

=== ================================================ ============================ ==========================
Run Change                                           Tile inputs, setup at SS     Tile inputs, hold at FF
=== ================================================ ============================ ==========================
28  none                                             -46.0 ps (130 endpoints)     +12.9 to +28.5 ps
29  leaves moved up their chains                     -57.4 ps (123)               +19.1 to +38.0 ps
31  hold into D cut in ``shift`` (refused)           +7.6 ps                      
32  shift repair margin 6 ps                         -23.0 ps (106)               +4.3 to +20.0 ps
33  leaves gathered behind a buffer                  -25.7 ps (122)               +18.5 to +32.5 ps
34  33, shift repair margin 6 ps                     +8.4 ps, no class below 0    +7.9 to +18.4 ps
35  33, shift repair leaving stream D pins out       +8.4 ps, no class below 0    +7.9 to +18.4 ps
=== ================================================ ============================ ==========================

Hold here is the functional reading at FF with the tree stage estimate.
Run 35's shift repair put 22 buffers on 17 endpoints, none of them a stream
input. Its worst setup at SS is +8.4 ps (``input_data_q[31]``), under the
+20 ps that the hold step after routing would want to spend on these
inputs.

Run 36 built commit f0e0e4d from an empty build folder on ten threads. Its
tree stage came out as run 35's to the digit (5,179 hold buffers, 22 in the
shift repair, tile inputs +8.4 ps). Global routing ended with no overflow
(``Total 4638386 709725 15.30% 0 / 0 / 0``). Its setup repair started at
-41.8 ps over 88 endpoints with the router's parasitics (lane and transform
stages, ``gen_lane[0].u_lane.normal_x_10``) and ended at +10.1 ps. Its hold
repair added 544 buffers and stopped at +6.2 ps (``input_data_q[37]``), short
of its 15 ps margin because setup binds on the tile inputs. The run was
stopped in detailed routing, and later resumed from its global route
database on the same ten threads; its
sign-off and the run after it are in ``grade_run_37.rst``.

Tree stage faults found on the way
----------------------------------

- Clock balancing stopped run 27's tree stage in its third round with
  ``[ERROR EST-0104] inconsistent parasitics state``: a threshold voltage
  step left the parasitics stale for the next delay cell's
  ``insert_buffer``. The parasitics are now estimated again before such an
  insertion (7dce8a7).
- The scan reorder stopped run 27's second attempt with ``scan chain 6: no
  buffer path from its last flop to scan_out[6] alone``: placement repair
  had buffered the last flop's output as one tree with its functional
  loads. The port buffer now leaves that tree (5b59297).

Not run
-------

Runs 27 to 35 stopped at the tree stage: run 28's tile inputs were just
outside the 5% (-45.5 ps) that the grade allows there, run 29's further
outside, run 31 rested on a cut that sign-off refuses, and runs 32 to 35 ran
single steps on earlier trees. Hold after routing, power at 1.1 GHz, the
insertion delay and the 1000 ps reading of a 909 ps build were measured
first on runs 36 and 37 (``grade_run_37.rst``).
