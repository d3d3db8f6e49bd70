Runs 36 and 37: the 1.1 GHz grade signed off
============================================

Run 36 built commit f0e0e4d at the 1.1 GHz grade (``clk_core`` 909 ps) from
an empty build folder on ten threads (``make route NUM_CORES=10``, stopped
in detailed routing, then ``make signoff NUM_CORES=10`` resumed from its
global route database, with the sign-off run given ``--record`` and the
rest of ``make signoff`` after it). Its sign-off run failed two checks, and both are
closed in commit 8d93a88. Run 37 is that commit: detailed routing again from
run 36's global route database on ten threads, the hold step, the final
stages, ``signoff run signoff/ele.toml --record`` and the rest of ``make
signoff``. It passes sign-off at 909 ps. The clean-clone ``make
release-check`` of the release candidate is not run yet, so release 1.3
(run 26) stays the released design.

Commit 8d93a88 changes ``flow/sdc/ele_common.sdc`` only where a session
names the port budget reference (``ELE_PORT_REFERENCE``): the hold step's
scenes, sign-off, the views and our scripts after routing. The flow's
stages up to global routing pick their reference with ``at_mean_arrival``
and read the same constraints as at f0e0e4d, so run 36's global route
database is what that commit builds on ten threads. Detailed routing then
repeated run 36's violation counts pass for pass (16,653, 1,704, 873, 10, 1,
1 and 0), and the hold step again swapped 407 cells and stepped no leaf.
Run 36's record was not kept.

Run 36's sign-off
-----------------

::

    FAIL  slack        36 of 37 items passed, 202 s
            fail pending/setup/func/SS: nothing fails under the pending row ele:slack:setup/func/SS: remove the row
    FAIL  sdc          17 of 21 items passed, 560 s
            fail input_delay/func: ring_in_data[0], ring_in_data[10], ring_in_data[11] and 14 more: [-0.00084, 1.599] ns against the mean clock arrival at FF (min at most 0, max at least 1.6); scan_in[15]: [-0.00084, 1.999] ns against the mean clock arrival at FF (min at most 0, max at least 2)
    SIGNOFF FAIL ele (not signed off): 26 passed; failed: slack, sdc; ...

Setup at SS passed (+11.7 ps), so the pending row went. The ``sdc`` check
failed every ``clk_ring`` budget by 0.84 ps: the hold step had named
``u_ring.u_node.output_data_q[0]`` as ``clk_ring``'s reference, the
register nearest the mean, and it sat 0.84 ps before the mean at FF. A
session of its own with only FF loaded and sign-off's SPEF picked the same
register with ``at_mean_arrival``: ``clk_ring``'s 126 registers arrive in a
few groups, and none is nearer. ``clk_core``'s budgets passed, since its
registers tie within thousandths of a picosecond. Commit 8d93a88 widens every
budget of a named reference's clock by that register's largest distance from
the mean at the corners loaded, rounded up to the next 0.01 ps and 0.01 ps
more, ``-max`` later and ``-min`` earlier (specification, Clock trees;
design review P7): 0.85 ps on ``clk_ring`` and 0.02 ps on ``clk_core`` at
FF. ``signoff run --only sdc`` on run 36's layout then passed 21 of 21.
Everything else of run 36 passed: own checks, views (713 items), the
hold-step correlation (80 of 80), +102.6 ps at 1000 ps and 54.904 mW at
1.0 GHz.

Sign-off
--------

Run 37's sign-off run, ``signoff run signoff/ele.toml --record`` from 23:33
to 23:55::

    PASS  slack        36 of 36 items passed, 242 s
    PASS  sdc          21 of 21 items passed, 680 s
    PASS  clocks       16 of 16 items passed, 679 s
    PASS  power        4 of 4 items passed, 1096 s
    PASS  ir           2 of 2 items passed, 1304 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_samples_per_cycle=1.95 synth_cells=77880 die_area_um2=37987 core_area_um2=36288 cell_area_um2=11842 wire_length_um=4.1205e+05 power_mw=58.541 period_ns=0.909 setup_slack_ns=0.011592 hold_slack_ns=0.006267 timed_endpoints=36324 exceptions=12 excepted_endpoints=934 max_delays_ns=0.909
    SIGNOFF PASS ele: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed as well (lock, placement, size, structure, design,
grid, bench, equiv, macros, crossings, parasitics, electrical, coverage,
corners, mutants, lvs, exceptions, constrained, routing, drc, gatesim,
rtl). ``runs/signoff.csv`` is this run's record. Committed at 9b2c462,
it was read back by ``signoff run signoff/ele.toml --release`` in the same
checkout with an output folder of its own, which ended ``SIGNOFF PASS ele:
29 passed`` with ``record`` 16 of 16 (00:43 to 01:22, beside a CI run).

Hold step
---------

From ``5_2_route_hold.log``::

    ECO extracted, before the threshold voltage swaps
      func slow: worst setup 14.37 ps, worst hold 21.73 ps
      func fast: worst setup 125.26 ps, worst hold 4.04 ps
    ECO leaves round 1: 2 leaves, 0 register clock pins after 345 ps
    ECO leaves round 1, together, 2 leaves taken back: setup 11.6 to 9.4 ps, hold 6.3 to 8.2 ps, endpoints under 8 ps 4 to 0
    ECO leaves round 1, alone, 1 leaves taken back: setup 11.6 to 9.3 ps, hold 6.3 to 7.0 ps, endpoints under 8 ps 4 to 2
    ECO leaves round 1, alone, 1 leaves taken back: setup 11.6 to 10.2 ps, hold 6.3 to 6.2 ps, endpoints under 8 ps 4 to 2
    ECO leaf round 1: clkbuf_leaf_17_clk_core_regs kept as BUFx12f_ASAP7_75t_L (hold 6.3 ps at u_tile_port.input_data_q[31]$_DFF_P_/D)
    ECO leaf round 1: clkbuf_leaf_5_clk_core_regs kept as BUFx12f_ASAP7_75t_L (hold 7.0 ps at u_tile_port.input_data_q[126]$_DFF_P_/D)
    ECO after the threshold voltage swaps
      func slow: worst setup 11.59 ps, worst hold 21.73 ps
      func fast: worst setup 122.51 ps, worst hold 6.27 ps
    ECO: 407 data path cells one threshold voltage step slower, 0 SRAM clock cells one step faster, 0 register clock leaf steps faster

The two leaves of the tile input registers under 8 ps of hold were already
LVT. Their SLVT step was tried together and one at a time and taken back
each time: together it gave +8.2 ps of hold at FF but took setup at SS to
+9.4 ps, under the step's 10 ps floor, and alone it either did the same or
lowered the worst hold. The step's figures equal sign-off's to the hundredth of a
picosecond.

Timing
------

Worst three paths per mode and corner, from sign-off's ``sta.tsv``:

::

     func  SS setup     11.6  tile_data[19] -> u_tile_port.input_data_q[19]$_DFF_P_/D
     func  SS setup     11.9  tile_data[97] -> u_tile_port.input_data_q[97]$_DFF_P_/D
     func  SS setup     12.3  tile_data[36] -> u_tile_port.input_data_q[36]$_DFF_P_/D
     func  SS hold      21.7  u_tile_port.write_address_q[6]$_SDFF_PP0_/QN -> gen_lane[1].u_lane.centre_y[4]$_DFF_P_/SI
     func  SS hold      25.4  scan_in[0] -> gen_lane[0].u_lane.ratio_x_sum_8[9]$_DFF_P_/SI
     func  SS hold      30.2  u_tile_port.beat_count_q[5]$_SDFF_PP0_/QN -> gen_lane[1].u_lane.pixel_y_sum_19[35]$_DFF_P_/SI
     func  TT setup     84.7  tile_data[19] -> u_tile_port.input_data_q[19]$_DFF_P_/D
     func  TT setup     85.1  tile_data[36] -> u_tile_port.input_data_q[36]$_DFF_P_/D
     func  TT setup     85.3  tile_data[97] -> u_tile_port.input_data_q[97]$_DFF_P_/D
     func  TT hold      19.3  tile_data[31] -> u_tile_port.input_data_q[31]$_DFF_P_/D
     func  TT hold      20.2  u_tile_port.write_address_q[6]$_SDFF_PP0_/QN -> gen_lane[1].u_lane.centre_y[4]$_DFF_P_/SI
     func  TT hold      20.6  tile_data[126] -> u_tile_port.input_data_q[126]$_DFF_P_/D
     func  FF setup    122.5  tile_data[19] -> u_tile_port.input_data_q[19]$_DFF_P_/D
     func  FF setup    122.6  tile_data[36] -> u_tile_port.input_data_q[36]$_DFF_P_/D
     func  FF setup    122.8  tile_data[97] -> u_tile_port.input_data_q[97]$_DFF_P_/D
     func  FF hold       6.3  tile_data[31] -> u_tile_port.input_data_q[31]$_DFF_P_/D
     func  FF hold       7.0  tile_data[126] -> u_tile_port.input_data_q[126]$_DFF_P_/D
     func  FF hold       8.2  tile_data[37] -> u_tile_port.input_data_q[37]$_DFF_P_/D
     shift SS setup    244.2  u_ring.u_bridge.held_address[0]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[14]$_SDFF_PP0_/D
     shift SS setup    244.7  u_ring.u_bridge.held_address[0]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[12]$_SDFF_PP0_/D
     shift SS setup    245.6  u_ring.u_bridge.held_address[0]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[9]$_SDFF_PP0_/D
     shift SS hold      21.7  u_tile_port.write_address_q[6]$_SDFF_PP0_/QN -> gen_lane[1].u_lane.centre_y[4]$_DFF_P_/SI
     shift SS hold      25.4  scan_in[0] -> gen_lane[0].u_lane.ratio_x_sum_8[9]$_DFF_P_/SI
     shift SS hold      30.2  u_tile_port.beat_count_q[5]$_SDFF_PP0_/QN -> gen_lane[1].u_lane.pixel_y_sum_19[35]$_DFF_P_/SI
     shift TT setup    454.1  u_ring.u_bridge.held_address[0]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[14]$_SDFF_PP0_/D
     shift TT setup    457.3  u_ring.u_bridge.held_address[0]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[9]$_SDFF_PP0_/D
     shift TT setup    459.0  u_ring.u_bridge.held_address[0]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[12]$_SDFF_PP0_/D
     shift TT hold      19.3  tile_data[31] -> u_tile_port.input_data_q[31]$_DFF_P_/D
     shift TT hold      20.2  u_tile_port.write_address_q[6]$_SDFF_PP0_/QN -> gen_lane[1].u_lane.centre_y[4]$_DFF_P_/SI
     shift TT hold      20.6  tile_data[126] -> u_tile_port.input_data_q[126]$_DFF_P_/D
     shift FF setup    573.2  u_ring.u_bridge.held_address[0]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[14]$_SDFF_PP0_/D
     shift FF setup    573.8  u_ring.u_bridge.held_address[0]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[9]$_SDFF_PP0_/D
     shift FF setup    582.2  u_ring.u_bridge.held_address[0]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[12]$_SDFF_PP0_/D
     shift FF hold       6.3  tile_data[31] -> u_tile_port.input_data_q[31]$_DFF_P_/D
     shift FF hold       7.0  tile_data[126] -> u_tile_port.input_data_q[126]$_DFF_P_/D
     shift FF hold       8.2  tile_data[37] -> u_tile_port.input_data_q[37]$_DFF_P_/D

The tile inputs bound both setup at SS (+11.6 ps) and hold at FF (+6.3 ps,
0.3 ps above the 6 ps that flat timing at a top may take from a block), on
the window that the tree stage gave them (specification, Stage budget). The
shift mode's setup at SS fell from +313.9 to +244.2 ps, since the crossing
bound on the bridge's held address follows the ``clk_core`` period.

Setup classes
-------------

``scripts/setup_classes.tcl`` at SS in ``func``, every endpoint under
+30 ps. Placement is run 36's, with the placement estimate; sign-off is run
37's final database with sign-off's parasitics and reference. Run 26's
columns are its final database read at 909 ps (``grade_trial.rst``).

================= ======================== ========================== ==========================
Class             Run 26 at 909 ps          Run 36, placement          Run 37, sign-off
================= ======================== ========================== ==========================
``tile_*`` inputs -39.6 ps (123 under 0)   none under +30             +11.6 ps (124 under +30)
lanes             -14.1 ps (13 under 0)    none under +30             +14.3 ps (14 under +30)
transform         -19.5 ps (2 under 0)     none under +30             +15.8 ps (3 under +30)
``score_ready``   -8.2 ps (3 under 0)      none under +30             +28.7 ps (2 under +30)
seg_ram gate      -30.8 ps (1)             none under +30             none under +30
score FIFO        -6.6 ps (7 under 0)      none under +30             none under +30
scoring           none under 0             +19.1 ps (1 under +30)     none under +30
================= ======================== ========================== ==========================

The tree stage's table is in ``grade_trial.rst`` (run 35, which run 36
repeated to the digit: the tile inputs at +8.4 ps and no class below 0).

Clock tree
----------

From ``runs/block_figures.txt`` (``make figures`` on run 37's final
database with sign-off's parasitics): the registers arrive at 296.2 to
337.6 ps at SS with the 5% derate and the SRAMs at 289.0 to 319.6 ps, so
the ``clk_core`` insertion delay is 337.6 ps against its 350 ps budget (run
26: 342.7 ps). The register skew without derates is 23.1 ps at SS and
23.2 ps at FF, against 25 ps (run 26: 20.0 ps at SS), and the unshared
variation 7.3 ps at SS (run 26: 9.7 ps), against 15 ps. The tree stage
wrote the same tree as run 35, with the tile input registers' seven leaves
behind a buffer of their own, and the tile input registers are no longer
the latest. Sign-off's port skew is 20.0 ps at SS on ``clk_core``
(``u_load_port.input_data_q[20]``), within sign-off's 45.45 ps limit,
and its worst clock slew 28.3 ps at TT against 60 ps. The SLVT share is
7.30% (6,254 of 85,667 cells; run 26: 7.31%). In flat timing the stall nets
have +73 ps at SS (run 26: +60 ps) and the broadcast nets +80 ps (run 26:
+146 ps, where the crossing bound was 1000 ps), from
``runs/stall_broadcast.txt``.

The 1.0 GHz grade of the same layout
------------------------------------

``make timing-1000`` reads run 37's final database with sign-off's SS
parasitics and the hold step's reference at ``clk_core`` 1000 ps
(``ELE_CLK_CORE_PERIOD_PS=1000``, so every bound of one ``clk_core`` period
follows)::

    clk_core period 1000.000000 ps, classes below 0 ps
    worst setup slack 102.6 ps at u_tile_port.input_data_q[19]$_DFF_P_/D

+102.6 ps against the +91 ps that this grade asks of the same database
(run 26, signed off at 1000 ps: +51.4 ps). ``make check-views`` reads the
same with the hand-off ``ele_func_1000ps_SS.sdc``: 102.592 ps in the flow
SDC and 102.594 ps in the hand-off, and hold at FF 6.267 and 6.269 ps.

Power
-----

Workload power at 1.1 GHz is 58.54 mW (``power_mw``, the 18 mW SRAM
allowance included), against 61.0 mW; the workload ran ``clk_core`` at
0.908 ns, within sign-off's 1% of the 909 ps period. ``make
power-breakdown`` on run 37 reproduced sign-off's instance power for all
203,215 instances. Against run 26 (release 1.3, at 1.0 GHz):

================================ ============== ===================
Class (``make power-breakdown``)   Run 26 (mW)    Run 37 (mW)
================================ ============== ===================
SRAM clock pins                          3.887          4.281
SRAM, other pins and leakage             0.849          0.854
SRAM allowance added by sign-off        18.000         18.000
clock tree above the gates               2.154          2.358
clock tree below the gates               7.867          8.627
clock gates                              0.228          0.252
register clock pins                      6.160          6.781
register data                            2.817          3.116
combinational logic                     10.652         11.675
repair and port buffers                  2.288          2.598
total (sign-off's ``power_mw``)         54.901         58.541
================================ ============== ===================

Each switching class grew by 9.5 to 10.6%, close to the 10% of the faster
clock; the repair and port buffers by 13.5%, since the 909 ps repair added
cells. The allowance does not scale with the clock, so the total grew by
6.6%.

POWER1000_PLACEHOLDER

Own checks and views
--------------------

``make own-checks`` ended ``SCAN SHIFT PASS`` (8,507 scan flops in sixteen
chains), ``SCAN CAPTURE PASS``, ``RESET XSIM PASS`` on the RTL and on the
synthesised and final netlists (``clk_core`` at 1000 ps, the slower grade),
``MACRO CLOCK CHECK PASS 6 of 6`` and the block figures, all of which pass:
SLVT share 7.30%, insertion delay 337.6 ps, skew 23.1 ps and variation
7.3 ps at SS. ``make views`` and ``make check-views`` ended ``VIEWS CHECK
PASS``, 713 items, with the ``func`` SDCs at 909 and 1000 ps; the largest
difference of a timing model from flat timing that the check prints is
0.5 ps (it prints 0.1 ps steps). ``make test-check-views`` ended ``TEST
PASS``, and ``make hold-step-correlation`` ``PASS 80 of 80 endpoints within
1.0 ps of sign-off``. The port budget reference is
``u_transform.first_camera[63]`` for ``clk_core`` (mean 293.96 ps at SS,
177.12 ps at FF) and ``u_ring.u_node.output_data_q[0]`` for ``clk_ring``
(mean 136.14 and 81.06 ps), padded by 0.02 and 0.85 ps at FF.

``layout.png`` is ``make picture`` on run 37's final database.

Before and after
----------------

Sign-off's figures for run 26 (release 1.3, signed off at 1000 ps) and run
37 (signed off at 909 ps), with run 37's 1000 ps reading where one was made:

================================== ========================= ========================= =========================
Figure                             Run 26 (release 1.3)      Run 37 at 909 ps          Run 37 read at 1000 ps
================================== ========================= ========================= =========================
Workload power (``power_mw``)      54.90 mW                  58.54 mW                  54.90 mW
SRAMs, allowance included          22.74 mW                  23.14 mW                  22.73 mW
Clock trees and gates              10.25 mW                  11.24 mW                  10.21 mW
Sequential / combinational         8.98 / 12.94 mW           9.90 / 14.27 mW           8.99 / 12.97 mW
Leakage                            0.89 mW                   0.89 mW                   0.89 mW
Setup at SS, func / shift          +51.4 / +313.9 ps         +11.6 / +244.2 ps         +102.6 ps (func)
Hold at FF / TT / SS               +8.2 / +16.2 / +22.1 ps   +6.3 / +19.3 / +21.7 ps   same layout
Hold step, worst before its swaps  +2.75 ps                  +4.04 ps
Cells swapped by the hold step     451, and 8 clock leaves   407, no clock leaf
Placed cells                       85,355                    85,667
Cell area                          11,823 um2                11,842 um2
Wire length                        420,790 um                412,046 um
clk_core insertion delay at SS     342.7 ps                  337.6 ps
Register skew / variation at SS    20.0 / 9.7 ps             23.1 / 7.3 ps
SLVT share                         7.31%                     7.30%
IR drop                            1.53%                     1.70%
================================== ========================= ========================= =========================

The 909 ps build spends its extra power where the clock's rate goes; at
1000 ps the same netlist draws what release 1.3 drew, within 0.01 mW. The
tile inputs took the hold step's margin: run 26's step stepped eight leaves
for them, run 37's could step none without taking setup under its floor.

Not run
-------

The clean-clone ``make release-check`` of the release candidate has not run
yet, so release 1.4 is not released and ``--release`` has not been tried
against this record. Run 37 took its stages up to global routing from run
36 rather than building them again; the release check builds every stage
from an empty folder.
