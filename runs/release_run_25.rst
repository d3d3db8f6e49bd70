Run 25: release 1.3
===================

Run 25 is ``make release-check NUM_CORES=12`` at commit 54daf68, a clean
clone beside this checkout with its build folder under ``/var/cache``, from
02:24 to 05:13 (2 hours 49 minutes). Against release 1.2 (run 22, commit 9c9ed06) it
carries three changes. Each SRAM is clocked through a clock gate of its own
in its wrapper, enabled by the macro's chip enable or the core reset (commit
30d985c), after the power breakdown of release 1.2 found 16.1 of its 67.3 mW
in the SRAM clock pins (``power_breakdown_run_22.rst``). The port budgets'
reference registers are picked once by the hold step, with both corners
loaded, and named in every later session. And the clock tree stage moves up
the gates that the tree builder leaves late (``gating_run_23.rst``), then
takes out the tree buffers that drive nothing afterwards. The bench under
``tb/`` is as released in 1.2.

Run 24, the first attempt at commit 229ffd6, was stopped in the tree stage
after about 15 minutes of balancing. Moving the late gates up had left seven tree
buffers with no register below them. Their latest arrival read as -1e9 ps, so
balancing kept inserting delay cells in front of them. Commit 54daf68 takes
such buffers out with their dummy loads and gives no delay to a cell without
registers below it. A trial of the tree stage on the same placement then
finished with +18.1 ps of setup and +14.6 ps of hold at the placement
estimate.

Sign-off
--------

The sign-off run of ``make signoff`` passed every check but the record::

    PASS  power        4 of 4 items passed, 1051 s
    PASS  ir           2 of 2 items passed, 1244 s
    FAIL  record       14 of 16 items passed, 0 s
            fail wire_length_um: 4.2085e+05, recorded as 4.0796e+05 (within 8.16e+03)
    figures: ... power_mw=54.886 period_ns=1 setup_slack_ns=0.06001 hold_slack_ns=0.005139 ...
    SIGNOFF FAIL ele (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` held release 1.2's figures, and two of them moved by
more than 2%: the workload power (67.26 to 54.89 mW, the purpose of this
release) and the wire length (407,965 to 420,848 um, +3.2%). As the
sign-off command asks after such a change, ``signoff run signoff/ele.toml
--record`` (own output folder) wrote the file anew from this build, ending
``SIGNOFF PASS ele: 28 passed`` with the record not applicable as it writes it,
and ``signoff run signoff/ele.toml --release`` then ended ``SIGNOFF PASS ele: 29 passed`` (record 16 of 16).

Power
-----

=================================== ============== ==============
Class (``make power-breakdown``)      Run 22 (mW)    Run 25 (mW)
=================================== ============== ==============
SRAM clock pins                             16.140          3.887
SRAM, other pins and leakage                 0.984          0.849
SRAM allowance added by sign-off            18.000         18.000
clock tree above the gates                   2.355          2.140
clock tree below the gates                   7.701          7.867
clock gates                                  0.204          0.228
register clock pins                          6.158          6.159
register data                                2.843          2.816
combinational logic                         10.662         10.652
repair and port buffers                      2.212          2.288
total (sign-off's ``power_mw``)             67.260         54.886
=================================== ============== ==============

Sign-off's own split agrees: macros 35.12 to 22.74 mW (the 18 mW allowance
included), clock 10.26 to 10.23, sequential 9.00 to 8.98 and combinational
12.87 to 12.94 mW. The SRAMs' own power fell by 12.39 mW, as estimated
before the RTL change (12.25 mW net of the gates). Everything outside the
SRAMs moved by +0.02 mW in all (32.14 to 32.15 mW): the tree above the gates
lost 0.22 mW and the tree below them gained 0.17 mW, since the tree stage
made 23 gate moves and the later tree took 181 delay cells and 302 threshold
steps against 168 and 159, and the six new gates take 0.02 mW.

Timing
------

Worst three paths per mode and corner, from sign-off's ``sta.tsv``:

::

     func  SS setup     60.0  gen_lane[1].u_lane.address_21[0]$_DFF_P_/QN -> u_seg_ram.u_clock_gate.u_gate/ENA
     func  SS setup     65.9  tile_data[117] -> u_tile_port.input_data_q[117]$_DFF_P_/D
     func  SS setup     66.3  tile_data[42] -> u_tile_port.input_data_q[42]$_DFF_P_/D
     func  SS hold      22.1  u_tile_port.beat_count_q[9]$_SDFF_PP0_/QN -> gen_lane[1].u_lane.address_21[1]$_DFF_P_/SI
     func  SS hold      26.4  scan_in[0] -> gen_lane[0].u_lane.ratio_x_sum_8[14]$_DFF_P_/SI
     func  SS hold      29.4  u_tile_port.beat_count_q[3]$_SDFF_PP0_/QN -> gen_lane[1].u_lane.address_21[5]$_DFF_P_/SI
     func  TT setup    161.1  tile_data[42] -> u_tile_port.input_data_q[42]$_DFF_P_/D
     func  TT setup    161.4  tile_data[14] -> u_tile_port.input_data_q[14]$_DFF_P_/D
     func  TT setup    161.4  tile_data[67] -> u_tile_port.input_data_q[67]$_DFF_P_/D
     func  TT hold      17.6  scan_in[8] -> u_sequencer.endpoint_q[21]$_DFF_P_/SI
     func  TT hold      17.9  scan_in[9] -> u_sequencer.endpoint_q[18]$_DFF_P_/SI
     func  TT hold      18.7  u_tile_port.beat_count_q[9]$_SDFF_PP0_/QN -> gen_lane[1].u_lane.address_21[1]$_DFF_P_/SI
     func  FF setup    206.9  tile_data[117] -> u_tile_port.input_data_q[117]$_DFF_P_/D
     func  FF setup    207.0  tile_data[1] -> u_tile_port.input_data_q[1]$_DFF_P_/D
     func  FF setup    207.2  tile_data[14] -> u_tile_port.input_data_q[14]$_DFF_P_/D
     func  FF hold       5.1  tile_data[64] -> u_tile_port.input_data_q[64]$_DFF_P_/D
     func  FF hold       5.6  tile_data[84] -> u_tile_port.input_data_q[84]$_DFF_P_/D
     func  FF hold       5.7  tile_data[75] -> u_tile_port.input_data_q[75]$_DFF_P_/D
     shift SS setup    313.0  u_ring.u_bridge.held_address[0]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[12]$_SDFF_PP0_/D
     shift SS setup    318.0  u_ring.u_bridge.held_address[0]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[15]$_SDFF_PP0_/D
     shift SS setup    324.2  u_ring.u_bridge.held_address[0]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[11]$_SDFF_PP0_/D
     shift SS hold      22.1  u_tile_port.beat_count_q[9]$_SDFF_PP0_/QN -> gen_lane[1].u_lane.address_21[1]$_DFF_P_/SI
     shift SS hold      26.4  scan_in[0] -> gen_lane[0].u_lane.ratio_x_sum_8[14]$_DFF_P_/SI
     shift SS hold      29.4  u_tile_port.beat_count_q[3]$_SDFF_PP0_/QN -> gen_lane[1].u_lane.address_21[5]$_DFF_P_/SI
     shift TT setup    536.0  u_ring.u_bridge.held_address[1]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[12]$_SDFF_PP0_/D
     shift TT setup    539.2  u_ring.u_bridge.held_address[1]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[11]$_SDFF_PP0_/D
     shift TT setup    539.5  u_ring.u_bridge.held_address[1]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[15]$_SDFF_PP0_/D
     shift TT hold      17.6  scan_in[8] -> u_sequencer.endpoint_q[21]$_DFF_P_/SI
     shift TT hold      17.9  scan_in[9] -> u_sequencer.endpoint_q[18]$_DFF_P_/SI
     shift TT hold      18.7  u_tile_port.beat_count_q[9]$_SDFF_PP0_/QN -> gen_lane[1].u_lane.address_21[1]$_DFF_P_/SI
     shift FF setup    647.2  u_ring.u_bridge.held_address[1]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[12]$_SDFF_PP0_/D
     shift FF setup    647.4  u_ring.u_bridge.held_address[1]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[11]$_SDFF_PP0_/D
     shift FF setup    649.8  u_ring.u_bridge.held_address[1]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[15]$_SDFF_PP0_/D
     shift FF hold       5.1  tile_data[64] -> u_tile_port.input_data_q[64]$_DFF_P_/D
     shift FF hold       5.6  tile_data[84] -> u_tile_port.input_data_q[84]$_DFF_P_/D
     shift FF hold       5.7  tile_data[75] -> u_tile_port.input_data_q[75]$_DFF_P_/D

The worst setup path at SS in ``func`` now ends at the segment buffer's new
clock gate, whose enable comes from lane 1's registered bank request through
the stall to the sequencer's segment read. It has +60.0 ps, above the +41 ps
bar, and the clock gate check passes with it.

Hold at FF is +5.1 ps in both modes, at five ``tile_data`` inputs into
their first registers, 0.9 ps under the 6 ps that flat timing at a top may
take from a block. The hold step had left them there::

    ECO extracted, before the threshold voltage swaps
      func fast: worst setup 208.53 ps, worst hold 3.18 ps
    ECO after the threshold voltage swaps
      func fast: worst setup 206.93 ps, worst hold 5.12 ps
    ECO all: 232 hold endpoints left under 15 ps

Their input paths were already at the slowest threshold voltage, and the
step does not add cells. The register tree is about 16 ps later than in
release 1.2 (mean ``clk_core`` arrival at SS 300.1 against 284.2 ps), and
the 5% derates widen the gap between the reference register's early arrival
and the port registers' late one with it. A trial on run 25's routed database
(the hold step's four scenes, not applied to the release) stepped the four
clock leaf buffers of those registers from RVT to LVT: hold at FF rose to
+6.81 ps and setup at SS fell to +52.2 ps. That is the next step, as part of
the hold step. It is listed in the README as open.

Clock tree
----------

::

    Clock clk_core built: 8381 sinks, arrival 277.4 to 385.8 ps, 1% 280.3, 99% 383.2
    Clock gates moved up their chains: 18
    Idle clock tree cells removed: 7
    Clock clk_core gates moved up: 8381 sinks, arrival 277.4 to 368.0 ps, 1% 280.3, 99% 360.3
    Clock balance clk_core: 181 delay cells and 302 threshold steps toward 360.3 ps
    Clock clk_core balanced: 8387 sinks, arrival 338.3 to 369.7 ps, 1% 341.3, 99% 367.3

The SRAM taps came out later than their estimate, which allows 25 ps for
the gate, and were moved up to earlier tree nets, those of tile banks 0 to 3
and the pose buffer up to the root net. Tile banks 0 and 1 found no earlier
net there. At sign-off the registers arrive at 308.4 to 354.1 ps at SS with the 5%
derate and the SRAMs at 295.3 to 333.0 ps, so the insertion delay is
354.1 ps, 4.1 ps over its 350 ps budget (release 1.2: 330.5 ps, at an SRAM).
The register skew without derates, 19.8 ps at SS, and the unshared clock
variation, 9.7 ps, meet the stage budget of 25 and 15 ps, which no earlier
release did (``runs/block_figures.txt``).

The tree builder wrote the same tree in runs 23 and 25 (the same built
spread, to the tenth of a picosecond), as it did in six builds of run 23's
placement at 1, 4 and 12 threads.

Port budget reference
---------------------

The hold step picked ``gen_lane[0].u_lane.u_reciprocal.side_6[19]`` for
``clk_core`` (mean arrival 300.07 ps at SS and 181.17 ps at FF) and
``u_ring_reset.u_sync.sync_q1`` for ``clk_ring``, and its four scenes,
sign-off and the views named them. ``make hold-step-correlation`` ends ``PASS 80 of 80 endpoints
within 1.0 ps of sign-off`` (release 1.2: 77 of 80, from another register
picked in each session).

Own checks and views
--------------------

``make own-checks`` ended ``SCAN SHIFT PASS`` (8,507 scan flops in sixteen
chains), ``SCAN CAPTURE PASS``, ``RESET XSIM PASS`` on the RTL and on the
synthesised and final netlists, ``MACRO CLOCK CHECK PASS 6 of 6`` and the
block figures above, which miss on the insertion delay alone. ``make views``
and ``make check-views`` ended ``VIEWS CHECK PASS``, 697 items, the timing
models within 0.59 ps of flat timing, and ``make test-check-views`` ended
``TEST PASS``. ``make power-breakdown`` reproduced sign-off's instance power
for all 203,211 instances, and ``make shift-power`` estimated scan shift at
11.7 to 25.1 mW (29.7 to 43.1 mW with the 18 mW SRAM allowance).

Before and after
----------------

================================== ========================= =========================
Figure                             Run 22 (release 1.2)      Run 25 (release 1.3)
================================== ========================= =========================
Workload power (``power_mw``)      67.26 mW                  54.89 mW
SRAMs, allowance included          35.12 mW                  22.74 mW
Clock trees and gates              10.26 mW                  10.23 mW
Setup at SS, func / shift          +46.4 / +244.6 ps         +60.0 / +313.0 ps
Hold at FF / TT / SS               +10.7 / +21.9 / +31.7 ps  +5.1 / +17.6 / +22.1 ps
Hold step, worst before its swaps  +7.55 ps                  +3.18 ps
Cells swapped by the hold step     442                       467
Placed cells                       84,097                    85,355
Cell area                          11,711 um2                11,823 um2
Utilisation after routing          56.3%                     56.6%
Wire length                        407,965 um                420,848 um
IR drop                            1.92%                     1.53%
Clock slew                         24.6 ps                   29.4 ps
Port skew                          16.9 ps                   27.8 ps
SLVT share                         6.61%                     7.31%
clk_core insertion at SS           330.5 ps                  354.1 ps
Register skew at SS, no derates    34.3 ps                   19.8 ps
Unshared clock variation at SS     28.2 ps                   9.7 ps
Mean clk_core arrival at SS        284.2 ps                  300.1 ps
Mutants caught                     29 of 30, 18 of 20        28 of 30, 18 of 20
Detailed routing                   63.7 min                  66.8 min
================================== ========================= =========================

Stage times
-----------

Synthesis 5.2 minutes, floorplan 1.7, placement 8.2, tree stage with shift
hold 10.0, global routing 13.7, detailed routing 66.8 (17,331 violations
after the first pass, then 1,809, 1,133, 30, 2, 2 and 0), hold step 8.9,
fill and final report 7.0, sign-off 21, own checks and views 27 minutes.
A CI dry run at d59b505 from a clean clone with an empty home folder
passed in 24 minutes beside run 25's global and detailed routing.

Not checked
-----------

The locked bench no longer sees a read of stale SRAM data (design review
P2). Mutant 19 survives and is listed. The scan shift power is an estimate
between two bounds, not a simulation.
