Run 38: release 1.4
===================

Run 38 is ``make release-check NUM_CORES=10`` at commit 133de77, a clean
clone beside this checkout with its build folder under ``/var/cache``, from
08:32 to 10:50 (2 hours 18 minutes), views, the hold step's correlation and the
1.0 GHz reading included. It makes the 1.1 GHz grade of run 37 release 1.4.
The design, the constraints and the flow are those of commit 8d93a88, which
run 37 signed off; the commits after it change the README and the run
records only. Run 37 took its stages up to global routing from run 36's
build; run 38 built every stage from an empty folder.

Every stage repeated run 37. Global routing ended with the same cell count
(85,667), detailed routing went through the same violation counts on ten
threads (16,653, 1,704, 873, 10, 1, 1, 0), and the hold step made the same
407 threshold voltage swaps and took back the same two clock leaves.

Tools: signoff 1.6d, OpenROAD 26Q2, Yosys 0.69, and the flow scripts as
installed in ``$FLOW_HOME``.

Sign-off
--------

The sign-off run of ``make signoff`` passed every check, the record
included, against ``runs/signoff.csv`` as run 37 wrote it::

    PASS  power        4 of 4 items passed, 1190 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=58.541 period_ns=0.909 setup_slack_ns=0.011592 hold_slack_ns=0.006267 ...
    SIGNOFF PASS ele: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/ele.toml --release`` in the same clone, with its own
output folder, also ended ``SIGNOFF PASS ele: 29 passed`` (record 16 of 16).
Each figure of the record came out as run 37's to the last digit that the
record keeps: 77,880 synthesised cells, 11,841.5 um2 of cells, 412,046 um
of wire, 58.541 mW on the workload, setup +11.592 ps and hold +6.267 ps.

Hold step
---------

From ``5_2_route_hold.log``::

    ECO extracted, before the threshold voltage swaps
      func fast: worst setup 125.26 ps, worst hold 4.04 ps
    ECO all: 136 hold endpoints left under 15 ps
    ECO leaves round 1, together, 2 leaves taken back: setup 11.6 to 9.4 ps, hold 6.3 to 8.2 ps, endpoints under 8 ps 4 to 0
    ECO after the threshold voltage swaps
      func slow: worst setup 11.59 ps, worst hold 21.73 ps
      func fast: worst setup 122.51 ps, worst hold 6.27 ps
    ECO: 407 data path cells one threshold voltage step slower, 0 SRAM clock cells one step faster, 0 register clock leaf steps faster

Timing
------

Worst three paths per mode and corner at SS and FF, from sign-off's
``sta.tsv``::

     func  SS setup     11.6  tile_data[19] -> u_tile_port.input_data_q[19]$_DFF_P_/D
     func  SS setup     11.9  tile_data[97] -> u_tile_port.input_data_q[97]$_DFF_P_/D
     func  SS setup     12.3  tile_data[36] -> u_tile_port.input_data_q[36]$_DFF_P_/D
     func  SS hold      21.7  u_tile_port.write_address_q[6]$_SDFF_PP0_/QN -> gen_lane[1].u_lane.centre_y[4]$_DFF_P_/SI
     func  FF hold       6.3  tile_data[31] -> u_tile_port.input_data_q[31]$_DFF_P_/D
     func  FF hold       7.0  tile_data[126] -> u_tile_port.input_data_q[126]$_DFF_P_/D
     func  FF hold       8.2  tile_data[37] -> u_tile_port.input_data_q[37]$_DFF_P_/D
     shift SS setup    244.2  u_ring.u_bridge.held_address[0]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[14]$_SDFF_PP0_/D
     shift FF hold       6.3  tile_data[31] -> u_tile_port.input_data_q[31]$_DFF_P_/D

Own checks, views and the 1.0 GHz reading
-----------------------------------------

From the same ``make signoff`` log, in order::

    SCAN SHIFT PASS
    SCAN CAPTURE PASS
    RESET XSIM PASS                      (RTL, synthesised and final netlists)
    SLVT share 7.30%, bound 32%: PASS
    clk_core setup skew at slow without derates 23.1 ps, bound 25 ps: PASS
    clk_core unshared clock variation at slow 7.3 ps, bound 15 ps: PASS
    clk_core setup skew at fast without derates 23.2 ps, bound 25 ps: PASS
    clk_core insertion delay at slow 337.6 ps, bound 350 ps: PASS
    MACRO CLOCK CHECK PASS 6 of 6
    VIEWS CHECK PASS                     (713 passed, model FF largest difference 0.56 ps)
    TEST PASS                            (make test-check-views)
    PASS 80 of 80 endpoints within 1.0 ps of sign-off
    worst setup slack 102.6 ps at u_tile_port.input_data_q[19]$_DFF_P_/D   (make timing-1000)
    POWER AT 1000 PS 54.904 mW

``runs/block_figures.txt`` and ``runs/stall_broadcast.txt`` came out equal
to the committed files, written from run 37, and ``make picture`` on the
final database gives ``runs/layout.png`` unchanged. The hand-off SDCs name
the same reference registers with the same arrivals, and ``make
check-views`` reads the same slacks from them as on run 37.

Before and after
----------------

======================================= ================= =================
Figure                                  Release 1.3       Release 1.4
======================================= ================= =================
Commit, run                             e71e42e, run 26   133de77, run 38
``clk_core`` period                     1000 ps           909 ps
Setup at SS, ``func``                   +51.4 ps          +11.6 ps
Setup at SS, ``func``, read at 1000 ps  +51.4 ps          +102.6 ps
Hold at FF                              +8.2 ps           +6.3 ps
Workload power at 1.0 GHz               54.901 mW         54.904 mW
Workload power at 1.1 GHz                                 58.541 mW
Placed cells                            85,355            85,667
``clk_core`` insertion delay at SS      342.7 ps          337.6 ps
Register skew at SS                     20.0 ps           23.1 ps
======================================= ================= =================

Nothing failed. Not run here: the CI test command, which ran on its own
from clean clones (README).
