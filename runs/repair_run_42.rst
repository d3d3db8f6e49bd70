Run 42: hold pads under 12 ps
=============================

Run 42 is run 41 (``repair_run_41.rst``) with the hold pads' margin at
global routing raised from 8 to 12 ps (commit 40f0d15). Its stages up to the
clock tree are run 39's, as in run 41; global routing and detailed routing
ran on six threads beside run 41's sign-off run (17:36 to 19:13, the margin
given on the command line before it went into ``flow/config.mk``), and the
finish, ``signoff run --record`` and the rest of ``make signoff``'s steps
followed (19:13 to 19:42). It passes sign-off and keeps the 6 ps hold
margin, so main's four repairs have a layout that meets every bar that release 1.4 met.

Cause
-----

In run 41 two tile inputs that global routing's estimate put just over
8 ps got no pad, and extraction took 3 ps more from them (``tile_data[50]``
at +4.71 ps, ``tile_data[3]`` at +5.2 ps). Global routing's hold estimate
at the tile inputs differs from the extracted figure by up to 3 ps either
way (run 39: ``tile_data[32]`` +3.83 ps estimated, +5.5 ps extracted), so
an 8 ps margin leaves nothing for it. At 12 ps an input left without a pad
ends, by that error, at 9 ps or more, 3 ps above the 6 ps bar.

Fix
---

``ELE_PAD_HOLD_MARGIN`` is 12 ps. At global routing::

    Hold pads: 55 register inputs under 12 ps
    Hold pad: none at u_tile_port.input_data_q[122]$_DFF_P_/D (hold 9.3 ps, setup 25.1 ps without; SL 19.2/4.9, L 20.2/1.0, R 22.1/-6.2)
    Hold pad: hold_pad_3616888 BUFx2 SL at u_tile_port.input_last_q$_DFF_P_/D (hold 9.7 ps, setup 35.1 ps without; SL 19.0/16.0, L 20.1/11.9, R 22.0/4.6)
    Hold pads: 38 kept, 17 taken out

All 55 are tile port inputs. The 38 pads are 22 SLVT, 14 LVT and 2 RVT;
the 17 taken out are inputs for which no flavour scored better than no
pad, since even an SLVT pad would have left their setup near or under the
10 ps margin.

Sign-off
--------

``signoff run signoff/ele.toml --record`` in run 42's checkout::

    figures: bench_samples_per_cycle=1.95 synth_cells=78460 ... cell_area_um2=11923 wire_length_um=4.1876e+05 power_mw=58.676 period_ns=0.909 setup_slack_ns=0.010961 hold_slack_ns=0.010266 timed_endpoints=45060 exceptions=11 ...
    SIGNOFF PASS ele: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From the hold step's log::

    ECO extracted, before the threshold voltage swaps
      func slow: worst setup 14.71 ps, worst hold 26.28 ps
      func fast: worst setup 123.82 ps, worst hold 7.36 ps
    ECO all: 90 hold endpoints left under 15 ps
    ECO after the threshold voltage swaps
      func slow: worst setup 10.96 ps, worst hold 27.90 ps
      func fast: worst setup 123.05 ps, worst hold 10.27 ps
    ECO: 452 data path cells one threshold voltage step slower, 0 SRAM clock cells one step faster, 0 register clock leaf steps faster

Worst paths from sign-off's ``sta.tsv``::

     func  SS setup     11.0  tile_data[49] -> u_tile_port.input_data_q[49]$_DFF_P_/D
     func  SS setup     11.3  tile_data[67] -> u_tile_port.input_data_q[67]$_DFF_P_/D
     func  FF hold      10.3  tile_data[89] -> u_tile_port.input_data_q[89]$_DFF_P_/D
     func  FF hold      11.3  tile_data[7] -> u_tile_port.input_data_q[7]$_DFF_P_/D
     shift SS setup    200.8  u_ring.u_bridge.held_address[1]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[2]$_SDFF_PP0_/D

The worst hold, ``tile_data[89]``, is one of the 17 inputs left without a
pad (+11.6 ps in global routing's estimate, where an SLVT pad would have
left +5.5 ps of setup); it ended 1.3 ps lower once routed and extracted. The
worst setup is again ``tile_data[49]``, padded (LVT), 0.8 ps better than in
run 41.

Before and after
----------------

Own checks and views on run 42's final database, from the steps of ``make
signoff`` run one by one after the sign-off run: scan shift through all
sixteen chains and scan capture pass (8,522 scan flops), the reset
simulation passes on the RTL and both netlists, ``MACRO CLOCK CHECK PASS 6
of 6``, the block figures meet every bound (SLVT 7.85%, ``clk_core`` skew
15.5 ps at SS and 22.4 ps at FF, unshared variation 11.0 and 5.2 ps,
insertion delay 328.7 ps), ``SCAN SRAM TIMING PASS`` (``scan_en`` to 8,674
of 8,674 test enables, +30.0 ps of hold at FF and +4,148 ps of setup; SRAM
pins +38.8 ps of hold and +120.0 ps of setup) and ``make
test-scan-sram-timing`` pass, the hold step's correlation passes 80 of 80,
``VIEWS CHECK PASS`` (713 items, models within 0.5 ps) and ``make test-check-views`` pass, and read at 1000 ps setup at SS is +101.9 ps (``tile_data[49]``)
and the workload takes 55.026 mW (``make power-1000``). ``layout.png`` is
``make picture`` on run 42's final database.

======================================= ================= ================= =================
Figure                                  Release 1.4       Run 41            Run 42
======================================= ================= ================= =================
Placed cells                            85,667            86,443            86,454
Hold pads                               none              27                38
Setup at SS, ``func``                   +11.6 ps          +10.1 ps          +11.0 ps
Setup at SS, ``func``, at 1000 ps       +102.6 ps         +101.1 ps         +101.9 ps
Setup at SS, ``shift``                  +244.2 ps         +193.0 ps         +200.8 ps
Hold at FF, both modes                  +6.3 ps           +4.7 ps           +10.3 ps
Hold at TT / SS                         +19.3 / +21.7 ps  +17.1 / +26.7 ps  +21.2 / +27.9 ps
Workload power at 1.1 GHz               58.54 mW          58.67 mW          58.68 mW
Workload power at 1.0 GHz               54.90 mW          55.03 mW          55.03 mW
``clk_core`` insertion delay at SS      337.6 ps          329.3 ps          328.7 ps
Register skew at SS / FF                23.1 / 23.2 ps    15.4 / 21.9 ps    15.5 / 22.4 ps
Wire length                             412,046 um        418,523 um        418,760 um
======================================= ================= ================= =================

Not done: a clean-clone build of main (``make release-check
NUM_CORES=6``); run 42's stages up to the tree are run 39's and its global
and detailed routing ran on six threads, so a rebuild repeats it only at
that thread count.
