Run 26: release 1.3
===================

Run 26 is ``make release-check NUM_CORES=12`` at commit e71e42e, a clean
clone beside this checkout with its build folder under ``/var/cache``, from
07:01 to 10:04 (3 hours 3 minutes), views and the hold step's correlation
included. It replaces run 25 (commit 54daf68) as release 1.3. Against run
25 it carries one change, in the hold step after detailed routing: the
clock leaf buffers of registers that stay under 8 ps of hold, or whose
clock arrives after 345 ps at SS, go one threshold voltage step faster, all
of a round together (``flow/scripts/route_hold_eco.tcl``, specification,
Clock trees). Run 25 had missed two release 1.2 bars with the same
registers, the ``tile_data`` input registers of the tile port: hold at FF
(+5.1 ps against +6) and the ``clk_core`` insertion delay (354.1 ps against
350). The bench under ``tb/`` is as released in 1.2.

The step's worst slacks now come from a path search. On run 25's database
the kept worst slack (``sta::worst_slack_cmd``) was not renewed after a
clock buffer's master changed: it read +5.68 ps of hold at FF where the
paths, and a second session that read everything again, gave +8.85 ps.
With the kept figure, each leaf tried alone was judged against a stale
worst slack. Tried alone with the path search, no leaf raised the worst hold
and some lowered it by 0.2 ps, since a faster leaf's input load also moves
its neighbours; all of them together took it from +5.1 to +8.9 ps.

Sign-off
--------

The sign-off run of ``make signoff`` passed every check, the record
included, against ``runs/signoff.csv`` as run 25 wrote it::

    PASS  power        4 of 4 items passed, 1171 s
    PASS  ir           2 of 2 items passed, 1410 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=54.901 period_ns=1 setup_slack_ns=0.051433 hold_slack_ns=0.008172 ...
    SIGNOFF PASS ele: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/ele.toml --release`` in the same clone, with its own
output folder, also ended ``SIGNOFF PASS ele: 29 passed`` (record 16 of
16). ``make signoff`` ended without an error, which it did not in runs 22 and
25, because ``make figures`` passes now that the insertion delay is within
its budget.

Hold step
---------

From ``5_2_route_hold.log``::

    ECO extracted, before the threshold voltage swaps
      func fast: worst setup 207.40 ps, worst hold 2.75 ps
    ECO all: 228 hold endpoints left under 15 ps
    ECO leaves round 1: 8 leaves, 117 register clock pins after 345 ps
    ECO leaves round 1, together, 8 leaves one step faster: setup 60.2 to 51.4 ps, hold 4.7 to 8.2 ps, endpoints under 8 ps 56 to 0
    ECO leaves round 2: 0 leaves, 0 register clock pins after 345 ps
    ECO after the threshold voltage swaps
      func slow: worst setup 51.43 ps, worst hold 22.12 ps
      func fast: worst setup 200.33 ps, worst hold 8.17 ps
    ECO: 451 data path cells one threshold voltage step slower, 0 SRAM clock cells one step faster, 8 register clock leaf steps faster

Seven of the eight leaves feed the tile port's input registers and went
from RVT to LVT, five for hold and two (``clkbuf_leaf_17`` and
``clkbuf_leaf_3``) because their registers arrived at 347.4 and 347.1 ps at
SS. The eighth, under the sequencer's endpoint clock gate, went from LVT to
SLVT for a scan input at 8.0 ps. The
step's figures equal sign-off's to the hundredth of a picosecond.

Timing
------

Worst three paths per mode and corner, from sign-off's ``sta.tsv``:

::

     func  SS setup     51.4  tile_data[117] -> u_tile_port.input_data_q[117]$_DFF_P_/D
     func  SS setup     51.4  tile_data[108] -> u_tile_port.input_data_q[108]$_DFF_P_/D
     func  SS setup     51.9  tile_data[1] -> u_tile_port.input_data_q[1]$_DFF_P_/D
     func  SS hold      22.1  u_tile_port.beat_count_q[9]$_SDFF_PP0_/QN -> gen_lane[1].u_lane.address_21[1]$_DFF_P_/SI
     func  SS hold      22.6  u_tile_port.input_data_q[52]$_DFF_P_/QN -> u_tile_port.write_data_q[52]$_SDFF_PP0_/D
     func  SS hold      24.4  scan_in[0] -> gen_lane[0].u_lane.ratio_x_sum_8[14]$_DFF_P_/SI
     func  TT setup    150.6  tile_data[108] -> u_tile_port.input_data_q[108]$_DFF_P_/D
     func  TT setup    150.9  tile_data[14] -> u_tile_port.input_data_q[14]$_DFF_P_/D
     func  TT setup    151.2  tile_data[1] -> u_tile_port.input_data_q[1]$_DFF_P_/D
     func  TT hold      16.2  scan_in[9] -> u_sequencer.endpoint_q[18]$_DFF_P_/SI
     func  TT hold      18.7  u_tile_port.beat_count_q[9]$_SDFF_PP0_/QN -> gen_lane[1].u_lane.address_21[1]$_DFF_P_/SI
     func  TT hold      20.0  scan_in[0] -> gen_lane[0].u_lane.ratio_x_sum_8[14]$_DFF_P_/SI
     func  FF setup    200.3  tile_data[117] -> u_tile_port.input_data_q[117]$_DFF_P_/D
     func  FF setup    200.4  tile_data[1] -> u_tile_port.input_data_q[1]$_DFF_P_/D
     func  FF setup    200.6  tile_data[14] -> u_tile_port.input_data_q[14]$_DFF_P_/D
     func  FF hold       8.2  scan_in[9] -> u_sequencer.endpoint_q[18]$_DFF_P_/SI
     func  FF hold       8.3  load_data[11] -> u_load_port.input_data_q[11]$_DFF_P_/D
     func  FF hold      10.0  scan_in[8] -> u_sequencer.endpoint_q[21]$_DFF_P_/SI
     shift SS setup    313.9  u_ring.u_bridge.held_address[0]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[12]$_SDFF_PP0_/D
     shift SS setup    318.5  u_ring.u_bridge.held_address[0]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[15]$_SDFF_PP0_/D
     shift SS setup    325.8  u_ring.u_bridge.held_address[0]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[11]$_SDFF_PP0_/D
     shift SS hold      22.1  u_tile_port.beat_count_q[9]$_SDFF_PP0_/QN -> gen_lane[1].u_lane.address_21[1]$_DFF_P_/SI
     shift SS hold      22.6  u_tile_port.input_data_q[52]$_DFF_P_/QN -> u_tile_port.write_data_q[52]$_SDFF_PP0_/D
     shift SS hold      24.4  scan_in[0] -> gen_lane[0].u_lane.ratio_x_sum_8[14]$_DFF_P_/SI
     shift TT setup    539.1  u_ring.u_bridge.held_address[0]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[12]$_SDFF_PP0_/D
     shift TT setup    542.2  u_ring.u_bridge.held_address[0]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[15]$_SDFF_PP0_/D
     shift TT setup    542.9  u_ring.u_bridge.held_address[0]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[11]$_SDFF_PP0_/D
     shift TT hold      16.2  scan_in[9] -> u_sequencer.endpoint_q[18]$_DFF_P_/SI
     shift TT hold      18.7  u_tile_port.beat_count_q[9]$_SDFF_PP0_/QN -> gen_lane[1].u_lane.address_21[1]$_DFF_P_/SI
     shift TT hold      20.0  scan_in[0] -> gen_lane[0].u_lane.ratio_x_sum_8[14]$_DFF_P_/SI
     shift FF setup    652.4  u_ring.u_bridge.held_address[1]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[12]$_SDFF_PP0_/D
     shift FF setup    652.8  u_ring.u_bridge.held_address[1]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[11]$_SDFF_PP0_/D
     shift FF setup    654.6  u_ring.u_bridge.held_address[1]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[15]$_SDFF_PP0_/D
     shift FF hold       8.2  scan_in[9] -> u_sequencer.endpoint_q[18]$_DFF_P_/SI
     shift FF hold       8.3  load_data[11] -> u_load_port.input_data_q[11]$_DFF_P_/D
     shift FF hold      10.0  scan_in[8] -> u_sequencer.endpoint_q[21]$_DFF_P_/SI

The worst setup path at SS in ``func`` is now a ``tile_data`` input into
its first register, +51.4 ps against the +41 ps bar: the faster leaves
clock those registers earlier, which takes from the inputs' setup what
they give to hold. The segment buffer's clock gate enable, run 25's worst
at +60.0 ps, is at +60 ps again (``runs/stall_broadcast.txt``). Hold at FF
is +8.2 ps in both modes, on a scan input and a ``load_data`` input, 2.2 ps
above the 6 ps that flat timing at a top may take from a block. TT hold
fell from +17.6 to +16.2 ps on a scan input.

Clock tree
----------

The tree stage wrote the same tree as run 25 (built 277.4 to 385.8 ps,
balanced 338.3 to 369.7 ps at the placement estimate, 181 delay cells and
302 threshold steps toward 360.3 ps, as in ``release_run_25.rst``). At
sign-off the registers arrive at 308.5 to 342.7 ps at SS with the 5% derate
and the SRAMs at 295.3 to 333.1 ps, so the insertion delay is 342.7 ps,
within its 350 ps budget (run 25: 354.1 ps). The register skew without
derates is 20.0 ps at SS and the unshared variation 9.7 ps, against 25 and
15 ps (``runs/block_figures.txt``). Sign-off's port skew fell from 27.8 to
19.8 ps, since the tile port's input registers are no longer the latest.

Port budget reference
---------------------

The hold step picked ``u_sequencer.endpoint_q[39]`` for ``clk_core`` (mean
arrival 300.10 ps at SS and 181.24 ps at FF) and again
``u_ring_reset.u_sync.sync_q1`` for ``clk_ring``. Detailed routing took a
slightly different path from run 25's (17,300 violations after the first
pass against 17,331), and with it the register nearest the mean. ``make
hold-step-correlation`` ended ``PASS 80 of 80 endpoints within 1.0 ps of
sign-off``.

Own checks and views
--------------------

``make own-checks`` ended ``SCAN SHIFT PASS`` (8,507 scan flops in sixteen
chains), ``SCAN CAPTURE PASS``, ``RESET XSIM PASS`` on the RTL and on the
synthesised and final netlists, ``MACRO CLOCK CHECK PASS 6 of 6`` and the
block figures, all of which pass: SLVT share 7.31%, insertion delay
342.7 ps, skew 20.0 ps and variation 9.7 ps at SS. ``make views`` and
``make check-views`` ended ``VIEWS CHECK PASS``, 697 items, the timing
models within 0.59 ps of flat timing, and ``make test-check-views`` ended
``TEST PASS``. ``make power-breakdown`` reproduced sign-off's instance
power for all 203,211 instances, and ``make shift-power`` estimated scan
shift at 11.7 to 25.1 mW (29.7 to 43.1 mW with the 18 mW SRAM allowance),
as on run 25.

Power
-----

================================ ============== ============== ==============
Class (``make power-breakdown``)   Run 22 (mW)    Run 25 (mW)    Run 26 (mW)
================================ ============== ============== ==============
SRAM clock pins                          16.140          3.887          3.887
SRAM, other pins and leakage              0.984          0.849          0.849
SRAM allowance added by sign-off         18.000         18.000         18.000
clock tree above the gates                2.355          2.140          2.154
clock tree below the gates                7.701          7.867          7.867
clock gates                               0.204          0.228          0.228
register clock pins                       6.158          6.159          6.160
register data                             2.843          2.816          2.817
combinational logic                      10.662         10.652         10.652
repair and port buffers                   2.212          2.288          2.288
total (sign-off's ``power_mw``)          67.260         54.886         54.901
================================ ============== ============== ==============

Seven of the eight leaves that the hold step made faster sit on the
ungated tree, which the breakdown counts as the tree above the gates; that
class gained 0.014 mW, and every other class moved by 0.001 mW or less. The saving against release 1.2 is that of
the SRAM clock gates, 12.25 mW in the SRAM clock pins and 0.14 mW in their
other pins (``release_run_25.rst``).

Before and after
----------------

================================== ========================= ========================= =========================
Figure                             Run 22 (release 1.2)      Run 25                    Run 26 (release 1.3)
================================== ========================= ========================= =========================
Workload power (``power_mw``)      67.26 mW                  54.89 mW                  54.90 mW
SRAMs, allowance included          35.12 mW                  22.74 mW                  22.74 mW
Clock trees and gates              10.26 mW                  10.23 mW                  10.25 mW
Sequential / combinational         9.00 / 12.87 mW           8.98 / 12.94 mW           8.98 / 12.94 mW
Setup at SS, func / shift          +46.4 / +244.6 ps         +60.0 / +313.0 ps         +51.4 / +313.9 ps
Hold at FF / TT / SS               +10.7 / +21.9 / +31.7 ps  +5.1 / +17.6 / +22.1 ps   +8.2 / +16.2 / +22.1 ps
Hold step, worst before its swaps  +7.55 ps                  +3.18 ps                  +2.75 ps
Cells swapped by the hold step     442                       467                       451, and 8 clock leaves
Placed cells                       84,097                    85,355                    85,355
Cell area                          11,711 um2                11,823 um2                11,823 um2
Utilisation after routing          56.3%                     56.6%                     56.6%
Wire length                        407,965 um                420,848 um                420,792 um
IR drop                            1.92%                     1.53%                     1.53%
Clock slew                         24.6 ps                   29.4 ps                   29.4 ps
Port skew                          16.9 ps                   27.8 ps                   19.8 ps
SLVT share                         6.61%                     7.31%                     7.31%
clk_core insertion at SS           330.5 ps                  354.1 ps                  342.7 ps
Register skew at SS, no derates    34.3 ps                   19.8 ps                   20.0 ps
Unshared clock variation at SS     28.2 ps                   9.7 ps                    9.7 ps
Mutants caught                     29 of 30, 18 of 20        28 of 30, 18 of 20        28 of 30, 18 of 20
Detailed routing                   63.7 min                  66.8 min                  70.3 min
================================== ========================= ========================= =========================


Stage times
-----------

Synthesis 5.3 minutes, floorplan 1.7, placement 8.8, tree stage with shift
hold 11.2, global routing 14.3, detailed routing 70.3 (17,300
violations after the first pass, then 1,807, 1,133, 27 and 0), hold step
9.9, fill and final report 6.8, sign-off 24 (to 09:35), own checks and
views 29 minutes (to 10:04). A CI dry run at e71e42e from a clean clone with an empty home
folder passed in 26 minutes beside run 26's first stages.

Not checked
-----------

The locked bench no longer sees a read of stale SRAM data (design review
P2). Mutants 19, 25, 91 and 105 survive and are listed. The scan shift
power is an estimate between two bounds, not a simulation.
