Run 41: hold pads on the tile port inputs
==========================================

Run 41 lays out main's four repairs (``repair_run_39.rst``) again, with one
change to the flow: a register input that the hold repair at global routing
leaves under 8 ps of hold gets a buffer in front of it (a hold pad), placed
and routed with the rest before detailed routing. It was built from a
checkout of commit 6202238, whose ``rtl/``, ``tb/``, ``scripts/``,
``design.json`` and sign-off configuration equal run 39's (65ce913) and
whose flow differs only in the pads. Its stages up to the clock tree are
run 39's, taken over as they were (four threads; run 40 repeated them
exactly on ten); global routing, detailed routing and everything after ran
on ten threads, 16:27 to 17:36, and ``make signoff``'s steps after the
finish from 17:36 to 18:03. It passes sign-off, and its record was
``signoff.csv`` until run 42's. Hold at FF comes out at +4.71 ps on ``tile_data[50]``,
better than run 39's +3.53 ps but still under the 6 ps margin, on two tile
inputs that the pads did not take.

Cause
-----

Run 39 missed the 6 ps hold margin at FF on the tile port's input
registers (``tile_data[100]`` at +3.53 ps). Each of those paths is the
port, two or three hold buffers and the input buffer, every one a BUFx2 at
RVT already, so the post-route hold step, which only slows cells by one
threshold voltage step, had nothing left to slow. Its other remedy, a faster
clock leaf, took setup on other bits of the same leaves under its 10 ps
floor. Yet the bits short of hold were not short of setup: read from run
39's sign-off run, each bit's own pair was

::

    tile_data[100]  hold +3.5 ps at FF, setup +45.2 ps at SS
    tile_data[13]   hold +4.4 ps,        setup +42.4 ps
    tile_data[3]    hold +5.5 ps,        setup +39.7 ps
    tile_data[98]   hold +19.3 ps,       setup +10.6 ps  (the worst setup)

so another buffer fits on each of them. Global routing's repair had stopped
one buffer short on them: it works endpoint by endpoint towards its 15 ps
margin and gives up on one whose next BUFx2 at RVT (about 12 ps at FF and
30 ps at SS once routed) would take setup under its 10 ps margin. Release
1.4 had the same step size and came out 2.4 ps better at the same place
(+6.25 against +3.83 ps at global routing), so its margin there was as much
luck as design. A capture register one threshold voltage step slower (LVT
to RVT) was tried on run 39's final database and gains only 1.3 to 2.8 ps
of hold (``tile_data[100]``: +3.52 to +4.86 ps), so it was not taken.

Fix
---

``flow/scripts/grt_hold_pad.tcl``, sourced at the end of global routing
(``grt_post.tcl``), puts a BUFx2 in front of every register input still
under 8 ps of hold (``ELE_PAD_HOLD_MARGIN``, the hold step's leaf margin),
beside the register, legalises and routes it, and then gives each pad the
flavour (SLVT, LVT or RVT, one footprint) that makes the smaller of its
endpoint's hold excess over 8 ps and setup excess over 10 ps largest; a pad
that no flavour improves would be taken out again. Four tries went into it:

1. Pads after detailed routing, in the hold step, followed by an incremental
   detailed route. The router's first pass on the routed and swapped
   database found 650 violations (500 M2 and 93 M1 spacing), its second
   597, and its third stopped on a pin without an access point on a net it
   had not touched::

       [ERROR DRT-1231] Pin u_broadcast.point\[40\]$_DFF_P_/SE does not have access point

   Each pass took 11 to 12 minutes on ten threads, so the pads moved to
   global routing, where the flow legalises and routes them before detailed
   routing.
2. Pads at global routing, each flavour chosen before the pads were routed
   and read on the cell alone: RVT on 25 of the 27 inputs, which once
   routed came out 6 to 9 ps slower at FF and 12 to 19 ps slower at SS than
   read, down to +2.3 ps of setup (``tile_data[65]``). Stopped before
   detailed routing.
3. Pads routed first and each flavour read on them one pad at a time. A
   swapped cell's nets lose their parasitics until they are estimated
   again, so the readings left the wire out (``tile_data[112]`` with an
   RVT pad: 12.2/22.4 ps against 20.3/6.1 ps estimated) and again chose
   RVT for 25 inputs. Stopped before detailed routing.
4. As the third, but every pad takes one flavour at a time together and the
   parasitics are estimated before the slacks are read. This is the layout
   below.

From the global routing log of the fourth try::

    Hold pads: 27 register inputs under 8 ps
    Hold pad: hold_pad_016852 BUFx2 L at u_tile_port.input_data_q[32]$_DFF_P_/D (hold 3.8 ps, setup 40.5 ps without; SL 13.0/22.6, L 14.2/18.3, R 16.4/10.7)
    ...
    Hold pads: 27 kept, 0 taken out

All 27 are tile port inputs: 22 SLVT and 5 LVT pads, which leave them at
+14.2 to +17.9 ps of hold and +14.8 to +21.3 ps of setup in global routing's
estimate. Global routing's hold repair itself repeated run 40's (870 hold
buffers, stopped at +3.831 ps on ``tile_data[32]``).

Sign-off
--------

``signoff run signoff/ele.toml --record`` in run 41's checkout::

    PASS  slack        36 of 36 items passed, 258 s
    PASS  crossings    11 of 11 items passed, 213 s
    PASS  drc          3 of 3 items passed, 756 s
    figures: bench_samples_per_cycle=1.95 synth_cells=78460 ... cell_area_um2=11922 wire_length_um=4.1852e+05 power_mw=58.674 period_ns=0.909 setup_slack_ns=0.010148 hold_slack_ns=0.00471 timed_endpoints=45060 exceptions=11 ...
    SIGNOFF PASS ele: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv`` (``record`` is not applicable to the run
that writes it). The timed endpoints and exceptions are run 39's, the two
figures that failed against release 1.4's record. From the hold step's
log, before and after its threshold voltage swaps::

    ECO extracted, before the threshold voltage swaps
      func fast: worst setup 125.89 ps, worst hold 2.62 ps
    ECO all: 128 hold endpoints left under 15 ps
      4.71 ps  u_tile_port.input_data_q[50]$_DFF_P_/D
      5.19 ps  u_tile_port.input_data_q[3]$_DFF_P_/D
      7.99 ps  u_tile_port.input_last_q$_DFF_P_/D
      10.21 ps  u_tile_port.input_data_q[7]$_DFF_P_/D
    ECO leaves round 1, together, 2 leaves taken back: setup 10.2 to 6.8 ps, hold 4.7 to 6.8 ps, endpoints under 8 ps 6 to 4
    ECO after the threshold voltage swaps
      func slow: worst setup 10.16 ps, worst hold 26.73 ps
      func fast: worst setup 121.96 ps, worst hold 4.71 ps
    ECO: 484 data path cells one threshold voltage step slower, 0 SRAM clock cells one step faster, 0 register clock leaf steps faster

Worst paths from sign-off's ``sta.tsv``::

     func  SS setup     10.1  tile_data[49] -> u_tile_port.input_data_q[49]$_DFF_P_/D
     func  SS setup     10.4  tile_data[118] -> u_tile_port.input_data_q[118]$_DFF_P_/D
     func  FF hold       4.7  tile_data[50] -> u_tile_port.input_data_q[50]$_DFF_P_/D
     func  FF hold       5.2  tile_data[3] -> u_tile_port.input_data_q[3]$_DFF_P_/D
     func  FF hold       8.0  tile_last -> u_tile_port.input_last_q$_DFF_P_/D
     shift SS setup    193.0  u_ring.u_bridge.held_address[1]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[2]$_SDFF_PP0_/D

The 27 padded inputs end at +14.1 to +19.0 ps of hold at FF and +10.1 to
+27.9 ps of setup at SS; the worst setup of the block, ``tile_data[49]``,
is one of them (an LVT pad, +17.1 ps in global routing's estimate). The
two inputs under the margin had no pad: global routing's estimate, read
again on the final global route database, puts ``tile_data[50]`` at
+7.78 ps and ``tile_data[3]`` at +7.96 ps, under 8 ps, but they were just
over it when the candidates were read, before the pads went in, and
extraction then took 3 ps more from them. Their setup is +45.0 and
+43.4 ps, so a pad would fit. The miss stood in ``signoff/pending``
(``hold-margin``) until run 42.

A pad margin wider than 8 ps was tried in run 42, below.

Before and after
----------------

Own checks and views on run 41's final database, from the steps of ``make
signoff`` run one by one after the sign-off run: scan shift through all
sixteen chains and scan capture pass (8,522 scan flops), the reset
simulation passes on the RTL and both netlists, ``MACRO CLOCK CHECK PASS 6
of 6``, the block figures meet every bound (SLVT 7.84%, ``clk_core`` skew
15.4 ps at SS and 21.9 ps at FF, unshared variation 11.0 and 5.2 ps,
insertion delay 329.3 ps), ``SCAN SRAM TIMING PASS`` and ``make
test-scan-sram-timing`` pass, the hold step's correlation passes 80 of 80,
``VIEWS CHECK PASS`` (713 items) and ``make test-check-views`` pass, and read at 1000 ps setup at SS is +101.1 ps
(``tile_data[49]``) and the workload takes 55.025 mW (``make
power-1000``). ``layout.png`` is ``make picture`` on run 41's final
database.

::

    func   SS     sram_setup         pass   115.77 ps at u_seg_ram.u_macro/ce_in
    func   FF     sram_hold          pass   38.78 ps at u_tile_bank0.u_macro/addr_in[4], 6 ps margin
    shift  SS     scan_en_reach      pass   8674 of 8674 test enables timed from scan_en
    shift  SS     scan_en_setup      pass   4129.10 ps at gen_lane[0].u_lane.normal_x_14[9]$_DFF_P_/SE
    shift  FF     scan_en_hold       pass   29.53 ps at u_transform.gen_row[2].gen_column[0].product_sum_1[15]$_DFF_P_/SE, 6 ps margin

======================================= ================= ================= =================
Figure                                  Release 1.4       Run 39            Run 41
======================================= ================= ================= =================
Synthesised cells                       77,880            78,460            78,460
Placed cells                            85,667            86,416            86,443
Hold pads                               none              none              27
Setup at SS, ``func``                   +11.6 ps          +10.6 ps          +10.1 ps
Setup at SS, ``func``, at 1000 ps       +102.6 ps         +101.6 ps         +101.1 ps
Setup at SS, ``shift``                  +244.2 ps         +193.9 ps         +193.0 ps
Hold at FF, both modes                  +6.3 ps           +3.5 ps           +4.7 ps (margin 6)
Hold at TT / SS                         +19.3 / +21.7 ps  +16.2 / +23.0 ps  +17.1 / +26.7 ps
Workload power at 1.1 GHz               58.54 mW          58.67 mW          58.67 mW
Workload power at 1.0 GHz               54.90 mW          55.03 mW          55.03 mW
``clk_core`` insertion delay at SS      337.6 ps          329.5 ps          329.3 ps
Register skew at SS / FF                23.1 / 23.2 ps    15.4 / 22.4 ps    15.4 / 21.9 ps
Wire length                             412,046 um        418,472 um        418,523 um
Timed endpoints (sign-off)              36,324            45,060            45,060
======================================= ================= ================= =================

Run 42
------

Run 42 raised the pad margin to 12 ps from the same tree stage and keeps
the 6 ps margin (``repair_run_42.rst``).
