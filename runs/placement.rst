Trial netlist through placement
===============================

The full RTL with two lanes was taken through synthesis, the designed
floorplan, the power grid, the scan flop swap and global and detailed
placement at the real 1.0 GHz clock (``make ci-place``, ``NUM_CORES=4``).
The placement gate and the floorplan check passed, and ``signoff run
--early`` on the placed database passed lock, placement (taps), sdc,
constrained and exceptions.

.. image:: placement.png

The picture was generated from the placed database of run 3 by a KLayout
picture script of the time, since replaced by ``make picture``, with the
layers above M4 hidden.

The four tile banks stand along the north edge from the west corner with
their pins facing east, the pose buffer at the north-east corner and the
segment buffer at the south-east corner, both facing west. Cells gather
between the tile banks and the east macros, so the south-west corner keeps
spare room for the clock tree and hold buffers.

Figures
-------

================================== =================== ===================
Figure                             Run 2 (4fba72c)     Run 3 (37b28bf)
================================== =================== ===================
cells after synthesis              77,538              77,612
cells on rows (taps included)      76,855              not recorded
placed cells (taps aside)          not recorded        77,109
standard cell area (um2)           not recorded        10,866
core (um)                          233.6 x 155.5       233.3 x 155.5
utilization at the floorplan       53.86%              53.85%
setup WNS, SS, func (ps)           +30.5               +6.8
setup TNS (ps)                     0                   0
hold WNS, FF, before the tree (ps) -18.5               -18.7
SLVT share of placed cells                             3.5%
================================== =================== ===================

From ``check_place.log`` of run 3::

    Placed timing, func: setup WNS 6.8 ps, TNS 0.0 ps at the slow corner, hold WNS -18.7 ps at the fast corner
    Stall copies: 5 in the RTL, 5 in the netlist
    Placement gate: passed

From ``check_floorplan.log``::

    pass  utilization at the floorplan 53.86% (54 +-1)
    pass  core outline 233.6 x 155.5 um, 1.502 wide (3:2 +-1%)
    pass  304 signal ports each on their edge
    pass  every flop is a scan flop (8447 scan flops, 0 others)

Between the two runs the sequencer gained an endpoint register and the step
shift moved a stage later, both for synthesis timing of single stages. The
placed slack fell from +30.5 to +6.8 ps, within the run-to-run spread of
timing-driven placement, and both runs are well inside the target of about
-50 ps.

Causes and fixes met on the way
-------------------------------

The scan flop swap first rebuilt each flop under its own name, which dropped
the flops out of the bridge's timing exceptions, and the written SDC then held
a bare ``set_max_delay`` and ``set_false_path -hold``. The swap now clears the
timer and reads the synthesis SDC again, so the SDC is the same before and
after the swap. Constraining ``scan_en`` and ``test_mode`` on both clocks
paired a ``clk_ring`` launch with a ``clk_core`` capture (-1,255 ps and 213 s
of floorplan repair); they now take ``clk_core`` alone. The first gate run
found 6,166 supply pins of placement buffers on no net, which a
``global_connect`` after detailed placement cured. Routability-driven
placement ran four inflation rounds with no gain, so it is off until global
routing shows congestion.

Not checked yet
---------------

Congestion and overflow (global routing is the next stage), hold repair, the
clock tree, DRC of the power grid's vias and IR drop. The flow took about 23
minutes to detailed placement on four threads, over the 15 minutes we aimed
for in CI.

The floorplan check also traces every clock gate's test enable back to
``scan_en`` (145 gates at commit 37b28bf). It was seen to fail on a copy of
the placed database with one gate's test enable moved to ``test_mode``::

    FAIL  every clock gate's test enable comes from scan_en (145 gates, 1 otherwise {gen_lane\[0\].u_lane.u_gate_0.u_gate/SE from 'test_mode'})
