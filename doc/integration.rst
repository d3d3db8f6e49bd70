Wismar-ELE integration notes
============================

Wismar-ELE is delivered as one flat hard macro on ASAP7. These notes give
what the SoC top must provide around it. Port behaviour is in
*Wismar-ELE interface* and is not repeated here.

Outline and pins
----------------

The block is a 3:2 rectangle (currently a 233.3 x 155.5 um core in a
237.7 x 159.8 um die; the outline is frozen with the RTL). Signal pins sit on
M4 and M5 by interface:

=================================== ====== ==========================================
Ports                               Edge   Place
=================================== ====== ==========================================
tile_*                              west   below the tile banks
clk_core, rst_core_n                south  centre
score_*, load_*                     south  from the centre to the east corner
ring_*, clk_ring, rst_ring_n        north  between the tile banks and the pose buffer
scan_*, test_mode                   east   between the segment and pose buffers
=================================== ====== ==========================================

Signals inside the block use M2 to M7. M8 and M9 carry power only, so the top
may route over the block on M8 and above only where it leaves the block's
straps alone.

Timing at the boundary
----------------------

Port budgets count from the mean clock arrival at the block's registers, so
the top must balance its clock to the block's insertion delay, which the
block's timing views give. Each stream leaves the SoC a fixed share of the
period outside the block:

============== ============= ==================================
Interface      Clock         Outside delay, in and out
============== ============= ==================================
tile stream    clk_core      650 ps (it crosses the die)
load stream    clk_core      450 ps
score stream   clk_core      500 ps
register ring  clk_ring      1.6 ns
============== ============= ==================================

``score_ready`` is used in the cycle it arrives, so the sink must present it
500 ps before the clock edge. The two clocks are asynchronous, and the block
needs no timing relation between them. Both resets are asynchronous inputs
and are synchronised inside.

Speed grades
~~~~~~~~~~~~

One layout serves two grades of ``clk_core``: 1.1 GHz (909 ps), at which
the block is signed off, and 1.0 GHz (1000 ps), read from the same final
database. The outside delays above are times on the SoC's wires and are the
same at both grades, so the time left inside the block is what changes: the
tile stream has 259 ps inside at 909 ps and 350 ps at 1000 ps. The port
requirements and insertion delays below are properties of the layout and
are the same numbers at both grades; the top checks them against its own
period. ``clk_ring`` stays at 4 ns in both.

Release 1.4 (commit 133de77) is the 1.1 GHz grade. Run 37 (commit 8d93a88,
``runs/grade_run_37.rst``) signed it off at 909 ps with setup at SS
+11.6 ps in ``func``, and read at 1000 ps its setup at SS is +102.6 ps. Run
38 (``runs/release_run_38.rst``) built release 1.4 again from a clean clone
and repeated run 37 in every stage and every figure, the views included, so
the figures marked r37 below are release 1.4's. Release 1.3 (run 26, commit
e71e42e) is signed off at 1.0 GHz only. Against release 1.3, release 1.4
changes the layout (a new build at 909 ps), the constraints (the crossing
bound ends on every endpoint of the capturing clock, so the configuration
registers' clock gate enables carry it; a named reference register widens
the budgets by its distance from the mean), and the views (``func`` SDCs at
909 and at 1000 ps). The RTL and the ports are unchanged.

Main after release 1.4 carries four repairs (commits 5f57d50 and 65ce913):
the sequencer copies the frame size at the start, the ring node keeps every
message whole at a ring reset, ``shift`` times ``scan_en`` as data, and the
SRAMs' setup and hold checks are derated by 10%. Their layout, run 42
(commit 40f0d15, ``runs/repair_run_42.rst``), passes sign-off and keeps the
hold margin below, but has not been built from a clean clone, so it is not
released. The tables here are release 1.4's, except the hold table's last
column and the table of main's port requirements. Run 42 keeps +30.0 ps of
hold at FF from ``scan_en`` to every test enable and +38.8 ps at the SRAM
pins, whose worst setup at SS is +120.0 ps (``make scan-sram-timing``).

Hold margin inside the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing at a top has read hold inside a block 4 to 6 ps worse than the
block's own sign-off, so the block keeps at least 6 ps of hold in every mode
and corner. The table gives the worst hold slack of the block's sign-off
(register and input paths; outputs are judged at the top's receivers):

====== ====== ===================== ===================== ===================== ===================== =====================
Mode   Corner Release 1.1 (run 17)  Release 1.2 (run 22)  Release 1.3 (run 26)  Release 1.4 (run 37)  Main (run 42)
====== ====== ===================== ===================== ===================== ===================== =====================
func   SS     +25.5 ps              +31.7 ps              +22.1 ps              +21.7 ps              +27.9 ps
func   TT     +20.1 ps              +21.9 ps              +16.2 ps              +19.3 ps              +21.2 ps
func   FF     +8.0 ps               +10.7 ps              +8.2 ps               +6.3 ps               +10.3 ps
shift  SS     +25.5 ps              +31.7 ps              +22.1 ps              +21.7 ps              +27.9 ps
shift  TT     +14.4 ps              +21.9 ps              +16.2 ps              +19.3 ps              +21.2 ps
shift  FF     +3.2 ps               +10.7 ps              +8.2 ps               +6.3 ps               +10.3 ps
====== ====== ===================== ===================== ===================== ===================== =====================

Main's layout (run 42) leaves at least 10.3 ps everywhere; its worst
paths at FF are ``tile_data`` inputs into their first registers
(``tile_data[89]`` at 10.27 ps, ``tile_data[7]`` at 11.3 ps).
Release 1.4 (run 37) leaves at least 6.3 ps everywhere, 0.3 ps above
the margin; its worst paths at FF are ``tile_data`` inputs into their first
registers (``tile_data[31]`` at 6.27 ps, ``tile_data[126]`` at 7.0 ps), whose
setup at SS binds at the same time (+11.6 ps). A top that times it flat
should expect its hold there to be the first to go.
Release 1.3 (commit e71e42e) leaves at least 8.2 ps everywhere; its worst
paths at FF are a scan input and a load input into their first registers
(``scan_in[9]`` at 8.2 ps, ``load_data[11]`` at 8.3 ps). Release
1.2 (commit 9c9ed06) leaves at least 10.7 ps everywhere; its worst paths at
FF are the load and tile input ports into their first registers
(``load_data[36]`` at 10.7 ps). Release 1.1 leaves only 3.2 ps on
``rst_core_n`` into its synchroniser in ``shift`` at FF, so a top that times
that release flat should expect a hold miss there unless its own reset path
adds delay.

Main's layout (run 42) is not released, but a top that takes it can read
its port requirements here, from flat timing of run 42's final database as
``make check-views`` reads it, beside release 1.4's (run 37). Its tile
inputs need 13.8 ps less hold at SS, its ``load_*`` and ``scan_in`` inputs
37.6 and 30.6 ps less, and ``rst_ring_n`` asks 91.6 ps more setup at SS
(111.1 ps). Its views pass ``make check-views`` (713 items).

=========== ================== ======= ======= ======= ======= ======= =======
Requirement Ports              SS r37  SS r42  change  FF r37  FF r42  change
=========== ================== ======= ======= ======= ======= ======= =======
hold        ``tile_*``         174.1   160.3   -13.8   129.1   122.1   -7.0   
hold        ``load_*``         158.6   121.0   -37.6   119.1   106.1   -12.9  
hold        ``score_ready``    174.8   155.2   -19.6   119.4   110.1   -9.3   
hold        ``ring_in_*``      30.9    28.8    -2.0    35.5    32.8    -2.8   
hold        ``scan_in``        194.6   164.0   -30.6   121.4   109.8   -11.6  
setup       ``tile_*``         -105.4  -99.5   +5.9    -89.5   -86.6   +2.9   
setup       ``load_*``         -76.3   -43.0   +33.3   -79.7   -70.9   +8.8   
setup       ``score_ready``    20.1    21.9    +1.8    -21.0   -19.1   +1.8   
setup       ``ring_in_*``      29.9    15.5    -14.4   -5.9    -6.5    -0.6   
setup       ``scan_in``        -12.7   -25.6   -12.9   -3.7    -11.8   -8.1   
setup       ``rst_core_n``     -134.0  -95.6   +38.3   -93.4   -69.6   +23.8  
setup       ``rst_ring_n``     19.4    111.1   +91.6   -5.6    36.5    +42.1  
latest      ``tile_ready``     416.2   409.1   -7.1    243.6   239.7   -3.9   
latest      ``load_ready``     475.0   457.8   -17.2   283.8   275.7   -8.1   
latest      ``score_*``        464.9   419.8   -45.1   263.8   240.0   -23.8  
latest      ``ring_out_*``     327.9   311.2   -16.7   170.8   164.7   -6.1   
latest      ``scan_out``       544.2   538.4   -5.7    317.7   316.8   -0.9   
earliest    ``tile_ready``     391.4   385.0   -6.4    233.2   229.4   -3.8   
earliest    ``load_ready``     447.3   432.2   -15.1   270.4   262.6   -7.8   
earliest    ``score_*``        369.9   356.5   -13.4   219.0   211.9   -7.1   
earliest    ``ring_out_*``     230.9   247.1   +16.2   131.7   137.3   +5.6   
earliest    ``scan_out``       286.5   310.0   +23.5   163.4   176.9   +13.6  
=========== ================== ======= ======= ======= ======= ======= =======

All figures in ps.

Against release 1.3, the models of release 1.4 (run 37) move the
latest ``clk_core`` insertion delay from 301.0 to 294.5 ps at SS and from
194.8 to 188.2 ps at FF, and the earliest from 249.3 to 238.9 ps at SS and
from 151.8 to 144.4 ps at FF. The table gives the worst requirement of each
interface from flat timing of run 37's final database, as ``make
check-views`` reads it, beside release 1.3's (run 26). They hold at both
grades. The tile inputs carry the largest change:
their data paths gained the hold buffers and their registers' clock leaves
moved behind a buffer of their own, so the top must hold ``tile_*`` 17.3 ps
longer at SS and may bring it 42.1 ps later. ``scan_out`` leaves up to
51.2 ps later at SS, which the scan budgets (half the period in ``func``)
still cover at both grades.

=========== ================== ======= ======= ======= ======= ======= =======
Requirement Ports              SS 1.3  SS r37  change  FF 1.3  FF r37  change
=========== ================== ======= ======= ======= ======= ======= =======
hold        ``tile_*``         156.8   174.1   +17.3   125.9   129.1   +3.2
hold        ``load_*``         182.9   158.6   -24.3   131.3   119.1   -12.2
hold        ``score_ready``    171.2   174.8   +3.6    121.0   119.4   -1.6
hold        ``ring_in_*``      32.3    30.9    -1.4    36.1    35.5    -0.6
hold        ``scan_in``        200.8   194.6   -6.2    131.3   121.4   -9.9
setup       ``tile_*``         -63.3   -105.4  -42.1   -83.0   -89.5   -6.5
setup       ``load_*``         -96.1   -76.3   +19.8   -88.9   -79.7   +9.2
setup       ``score_ready``    45.4    20.1    -25.3   -10.8   -21.0   -10.2
setup       ``ring_in_*``      31.9    29.9    -2.0    -1.9    -5.9    -4.0
setup       ``scan_in``        -44.5   -12.7   +31.8   -26.8   -3.7    +23.1
setup       ``rst_core_n``     -133.7  -134.0  -0.3    -94.0   -93.4   +0.6
setup       ``rst_ring_n``     21.3    19.4    -1.9    -3.8    -5.6    -1.8
latest      ``tile_ready``     452.2   416.2   -36.0   267.7   243.6   -24.1
latest      ``load_ready``     475.8   475.0   -0.8    281.3   283.8   +2.5
latest      ``score_*``        464.4   464.9   +0.5    266.4   263.8   -2.6
latest      ``ring_out_*``     335.2   327.9   -7.3    179.2   170.8   -8.4
latest      ``scan_out``       493.0   544.2   +51.2   291.1   317.7   +26.6
earliest    ``tile_ready``     421.4   391.4   -30.0   255.0   233.2   -21.8
earliest    ``load_ready``     450.7   447.3   -3.4    268.9   270.4   +1.5
earliest    ``score_*``        396.9   369.9   -27.0   238.0   219.0   -19.0
earliest    ``ring_out_*``     228.4   230.9   +2.5    130.2   131.7   +1.5
earliest    ``scan_out``       294.3   286.5   -7.8    167.2   163.4   -3.8
=========== ================== ======= ======= ======= ======= ======= =======

All figures in ps.

Against release 1.2, the models of release 1.3 move the latest ``clk_core``
insertion delay from 290.0 to 301.0 ps at SS and from 192.0 to 194.8 ps at
FF, and the earliest from 234.8 to 249.3 ps at SS (tile bank 1's clock pin,
behind its new clock gate). The register tree came out later on this
placement, and the port requirements move with it. The table gives the
worst requirement of each interface from flat timing of the final
database, as ``make check-views`` reads it, for release 1.2 (run 22) and
release 1.3 (run 26); a positive change asks more of the top, except on
the earliest clock-to-output, where a negative one does. Hold and
setup are what the top must give at the pin after the clock edge and
before it, output the latest and earliest the clock-to-output delay. The
SRAMs' clock gates add no arc at the ports.

=========== ================== ======= ======= ======= ======= ======= =======
Requirement Ports              SS 1.2  SS 1.3  change  FF 1.2  FF 1.3  change
=========== ================== ======= ======= ======= ======= ======= =======
hold        ``tile_*``         137.6   156.8   +19.2   118.2   125.9   +7.7
hold        ``load_*``         176.5   182.9   +6.4    120.1   131.3   +11.2
hold        ``score_ready``    142.4   171.2   +28.8   108.5   121.0   +12.5
hold        ``ring_in_*``      50.6    32.3    -18.3   39.3    36.1    -3.2
hold        ``scan_in``        161.2   200.8   +39.6   113.6   131.3   +17.7
setup       ``tile_*``         -63.0   -63.3   -0.3    -74.1   -83.0   -8.9
setup       ``load_*``         -84.6   -96.1   -11.5   -82.3   -88.9   -6.6
setup       ``score_ready``    35.0    45.4    +10.4   -9.9    -10.8   -0.9
setup       ``ring_in_*``      25.9    31.9    +6.0    -5.0    -1.9    +3.1
setup       ``scan_in``        -38.2   -44.5   -6.3    -23.4   -26.8   -3.4
setup       ``rst_core_n``     -109.9  -133.7  -23.8   -90.0   -94.0   -4.0
setup       ``rst_ring_n``     5.9     21.3    +15.4   -8.8    -3.8    +5.0
latest      ``tile_ready``     465.8   452.2   -13.6   268.4   267.7   -0.7
latest      ``load_ready``     461.5   475.8   +14.3   271.6   281.3   +9.7
latest      ``score_*``        481.0   464.4   -16.6   271.6   266.4   -5.2
latest      ``ring_out_*``     330.1   335.2   +5.1    177.2   179.2   +2.0
latest      ``scan_out``       517.7   493.0   -24.7   310.9   291.1   -19.8
earliest    ``tile_ready``     446.4   421.4   -25.0   258.8   255.0   -3.8
earliest    ``load_ready``     435.5   450.7   +15.2   259.2   268.9   +9.7
earliest    ``score_*``        376.8   396.9   +20.1   222.7   238.0   +15.3
earliest    ``ring_out_*``     260.8   228.4   -32.4   148.0   130.2   -17.8
earliest    ``scan_out``       298.4   294.3   -4.1    173.5   167.2   -6.3
=========== ================== ======= ======= ======= ======= ======= =======

All figures in ps. Against release 1.3's first build (run 25, commit
54daf68, replaced by run 26), the hold step's faster clock leaves at the tile
port's input registers lower the ``tile_*`` hold requirement by 3.6 ps at
SS and 5.9 ps at FF and raise its setup requirement by 13.8 and 5.7 ps.

Against release 1.1, the models of release 1.2 move the latest ``clk_core``
insertion delay from 286.8 to 290.0 ps at SS and from 185.5 to 192.0 ps at
FF (now at tile bank 0's clock pin), and the worst port requirement of each
interface by 2.3 ps or less, except these (a positive change asks more of
the top): at SS the hold requirement of ``ring_in_*`` by +9.2 ps (41.4 to
50.6 ps), of ``load_*`` by -8.9 ps and of ``tile_*`` by -6.4 ps, and the
``rst_core_n`` setup requirement from -145.6 to -109.9 ps at SS and from
-104.6 to -90.0 ps at FF.

Rules for the SoC
-----------------

* Send a frame's tile before its start, and the next tile only after the
  frame's last score has transferred.
* Offer the next frame's load records only after the current frame's first
  score has transferred.
* Start no ring message while ``rst_ring_n`` is low or in the first three
  ``clk_ring`` cycles after it rises, and let no traffic pass the block from
  two ``clk_ring`` cycles before a ring reset of the block alone.
* Keep both clocks running during either reset, and hold both resets low
  together for at least 8 ``clk_ring`` cycles at power-up.
* Hold ``scan_en`` and ``test_mode`` low in functional operation. The
  memories' chip enables are held off while ``test_mode`` is high, so the
  pose, segment and tile buffers keep their contents through a scan test;
  hold both resets low from before ``scan_en`` falls for the last time until
  at least 8 ``clk_ring`` cycles after ``test_mode`` falls, so that every
  register is reset before functional operation resumes.

Power
-----

VDD and VSS enter on the block's M9 straps: a VDD and a VSS strap, each
1.6 um wide and 2 um apart, every 21.6 um. The SoC must land its supply on
these straps with pads of about 16 um, and the block's static drop (limit 3%
on each rail) is judged from those landing points, not from the whole length
of every strap. Sign-off assumes this landing pattern, with the die's lower
left corner at the origin:

====== ======================================================= ================
Rail   Straps (centre x, um)                                   Pad centres y
====== ======================================================= ================
VDD    11.16, 54.36, 97.56, 140.76, 183.96, 227.16             20, 60, 100, 140
VSS    29.16, 72.36, 115.56, 158.76, 201.96                    20, 60, 100, 140
====== ======================================================= ================

That is a pad on every second strap of each rail, 43.2 um apart across the
straps and 40 um along them, each touching 16 um of its strap (sign-off feeds
the strap at the pad's centre and 7 um either side). M9 is thin, so the
pitch along the straps matters: pads 80 um apart, fed at one point each, gave
4.4% on VDD and 6.9% on VSS, against 1.6% and 1.9% with this pattern
(workload power 66.8 mW, the six SRAM macros counted at 3 mW each).

On the workload, release 1.3 takes 54.9 mW at TT (run 26, commit e71e42e),
22.7 mW of it in the SRAMs (the 18 mW that sign-off adds for them included)
and 10.2 mW in the clock trees and gates, with a static drop of 1.53%.
Release 1.2 took 67.3 mW, 35.1 mW of it in the SRAMs. Each SRAM is now
clocked through a clock gate of its own, so its clock pin toggles only in
the cycles that read or write it, in reset and in scan shift. In scan shift
at 100 MHz, with every gate open and random shift data, an OpenSTA estimate
gives between 29.7 and 43.1 mW, 20.4 mW of it in the SRAMs with the same
allowance (``make shift-power``, not simulated).

Deliverables
------------

The block is handed over as the views below. ``make views`` writes each of
them from the final database of the routed block into ``build/views``, in
about two minutes on four threads, and ``make check-views`` holds them
against the database, the flow's constraints and flat timing in about three
more. Nothing under ``build/views`` is committed.

===================== ================================== ===============================================
View                  Files                              Written by
===================== ================================== ===============================================
Layout                ``ele.gds``                        the flow's final GDS, copied unchanged
Abstract              ``ele.lef``                        OpenROAD ``write_abstract_lef``, completed in Python
Gate-level netlist    ``ele.v``                          ``write_verilog``, taps, fill and decaps left out
LVS netlist           ``ele_lvs.v``                      ``write_verilog -include_pwr_gnd``, every cell
Parasitics            ``ele_SS.spef``, ``ele_FF.spef``   OpenRCX with the platform's rule set
Constraints           ``ele_func_SS.sdc``,               the flow SDC of each mode, resolved at each
                      ``ele_func_FF.sdc``,               corner, functional mode also at 1000 ps
                      ``ele_func_1000ps_SS.sdc``,
                      ``ele_func_1000ps_FF.sdc``,
                      ``ele_shift_SS.sdc``,
                      ``ele_shift_FF.sdc``
Timing models         ``ele_SS.lib``, ``ele_FF.lib``     OpenSTA ``write_timing_model``, functional mode
===================== ================================== ===============================================

Abstract
~~~~~~~~

The abstract gives the 237.654 x 159.84 um outline and the 304 signal pins
exactly as the layout places them, on M4 at the west and east edges and on
M5 at the south and north edges. OpenROAD's abstract writer offers VDD and
VSS as the whole length of every M9 strap, and obstructs only the drawn
shapes, implant layers included. We complete its LEF text in Python, so
that:

* VDD and VSS are the 16 um landing pads of the Power section, 24 on VDD
  and 20 on VSS, and the SoC can connect the supply only where sign-off
  assumed it lands.
* M1 to M7 are obstructed over the whole outline except the signal pins,
  because the block routes there everywhere.
* M8 and M9 are obstructed on the straps alone, with the pads left open, so
  the top can route over the block between the straps.
* The implant layers are left out.

Netlists
~~~~~~~~

``ele.v`` is the final gate-level netlist with its 85,361 logic cells and
macros (release 1.3, run 26), for timing and equivalence. ``ele_lvs.v`` adds
4,694 taps, 48,417 fillers and 64,739 decaps, and connects every one of its
203,211 instances to VDD and VSS, which are ports of the module.

Parasitics
~~~~~~~~~~

The ASAP7 platform ships one OpenRCX rule set, with nominal RC and no
corners, so there is no minimum or maximum RC to extract with. Both SPEF
files come from one extraction with that rule set and are identical. Their
names only say which libraries they go with. Sign-off reads the same single
extraction at every corner.

Constraints
~~~~~~~~~~~

Each hand-off SDC stands alone. It holds the clocks, uncertainties, derates,
case analysis, drive and load, every exception with its reason, and the
port budgets as numbers. ``ele_func_SS.sdc`` and ``ele_func_FF.sdc`` are
sign-off's functional mode at the speed grade's ``clk_core`` period, with
``scan_en`` held low. ``ele_shift_SS.sdc`` and ``ele_shift_FF.sdc`` are
the shift mode at 100 MHz, with ``test_mode`` held high. From commit 65ce913
on they time ``scan_en`` as data to the test enable of every scan flop and
clock gate; those of release 1.4 hold it at 1.
``ele_func_1000ps_*.sdc`` are the functional constraints with
``clk_core`` at 1000 ps, for the 1.0 GHz grade of the same layout, and every
bound of one ``clk_core`` period follows the period in both. The views of
release 1.3 (run 26) were written before the grades and carry the 1000 ps
files only; those of run 37 carry both. The flow's own ``ELE_SCAN_FREE`` switch plays no
part in it.

The flow counts each port budget from the clock's arrival at a reference
register near the mean of its registers. The hold step picks that register
once, on the routed design with both corners loaded, and sign-off and the
views name it, since registers near the mean tie within thousandths of a
picosecond and each session would otherwise pick its own. The named
register is near the mean but not at it, so each budget of its clock is
widened by the register's distance from the mean at the corner, rounded up
to the next 0.01 ps and 0.01 ps more: ``-max`` later and ``-min`` earlier.
In run 37 that is 0.85 ps on ``clk_ring`` and 0.02 ps on ``clk_core`` at FF,
and it is already in the hand-off SDCs' numbers. That arrival differs between the
corners by about 110 ps on ``clk_core``, so no single number serves both,
and each mode comes as an SS and an FF file. Input delays are the budget
plus the reference pin's late arrival (``-max``) or early arrival
(``-min``), and output delays are the budget less it. Read at FF, for example, the SS
numbers of release 1.0 (run 10) gave a hold slack of -61.1 ps at ``score_data`` and ``scan_out``
instead of 5.8 ps, and a setup slack of 76.3 ps instead of 191.3 ps.

====== ====== ========= ==================== ==================== ====================
Mode   Corner Clock     Mean (ps), 1.3 / r37 Late (ps), 1.3 / r37 Early (ps), 1.3 / r37
====== ====== ========= ==================== ==================== ====================
func   SS     clk_core  300.10 / 293.96      327.13 / 319.37      273.63 / 268.74
func   SS     clk_ring  132.91 / 136.14      142.35 / 147.34      122.47 / 122.53
func   FF     clk_core  181.24 / 177.12      196.14 / 190.89      166.73 / 163.37
func   FF     clk_ring  79.60 / 81.06        85.64 / 86.83        74.52 / 73.62
shift  SS     clk_core  300.10 / 293.96      327.13 / 319.37      273.63 / 268.74
shift  SS     clk_ring  132.91 / 136.14      142.35 / 147.34      122.47 / 122.53
shift  FF     clk_core  181.24 / 177.12      196.14 / 190.89      166.73 / 163.37
shift  FF     clk_ring  79.60 / 81.06        85.64 / 86.83        74.52 / 73.62
====== ====== ========= ==================== ==================== ====================

Read by OpenSTA on ``ele.v`` with the corner's SPEF, each hand-off SDC gives
the same worst slack as the flow SDC, and leaves no endpoint unconstrained
that the flow SDC constrains:

====== ====== ============ ================ ================ ================ ================
Views  Period Mode, corner Setup, flow (ps) Setup, hand-off  Hold, flow (ps)  Hold, hand-off
====== ====== ============ ================ ================ ================ ================
1.3    1000   func SS      51.433           51.432           22.125           22.125
1.3    1000   func FF      200.328          200.325          8.172            8.176
1.3    1000   shift SS     313.906          313.906          22.125           22.125
1.3    1000   shift FF     652.429          652.429          8.172            8.176
r37    909    func SS      11.592           11.594           21.729           21.729
r37    909    func FF      122.510          122.506          6.267            6.269
r37    909    shift SS     244.155          244.155          21.729           21.729
r37    909    shift FF     573.239          573.239          6.267            6.269
r37    1000   func SS      102.592          102.594          21.729           21.729
r37    1000   func FF      213.510          213.506          6.267            6.269
====== ====== ============ ================ ================ ================ ================

These sessions read the sequential libraries as the flow and sign-off do,
with the clock gate's falling arc mended, so that a gate whose test enable
is held high still passes the clock. In release 1.1 they read the kit's
files unchanged, with ``scan_en`` held high in ``shift``: 15,741
endpoints behind the gates were untimed in ``shift``, its reference arrival
was that of the ungated registers alone (293.59 ps at SS against 284.11 ps
in ``func``), and its figures were not sign-off's. The tables above are from
the views of release 1.3 (run 26, commit e71e42e) and of run 37 (commit
8d93a88): the reference pins' arrivals from the comments of the hand-off
SDCs, the slacks from ``make check-views``. These slacks are read on the
views' own SPEF; sign-off reads hold at FF at 8.172 ps on run 26 and
6.267 ps on run 37, and setup at SS in ``func`` at 11.592 ps on run 37.

Timing models
~~~~~~~~~~~~~

Each model is written in a session with only its own corner loaded, from the
functional SDC of that corner with propagated clocks and the corner's SPEF.
The SDCs put a ``BUFx4`` driver on every input, the clock ports included,
and ``write_timing_model`` would count that driver's delay (about 25 ps) into
every arc, so the model is written from a copy without
``set_driving_cell``.

The clock pins carry the block's insertion delay as ``min_clock_tree_path``
and ``max_clock_tree_path``. The top balances its clock to these figures,
rising edge, from the models of release 1.3 (run 26, commit e71e42e) and of
release 1.4 (run 37, commit 8d93a88), in ps, the same at both grades:

========= ====== ============== ============== ============== ==============
Clock     Corner Earliest, 1.3  Latest, 1.3    Earliest, r37  Latest, r37
========= ====== ============== ============== ============== ==============
clk_core  SS     249.3          301.0          238.9          294.5
clk_core  FF     151.8          194.8          144.4          188.2
clk_ring  SS     105.8          125.6          106.3          127.2
clk_ring  FF     66.9           82.0           67.6           80.3
========= ====== ============== ============== ============== ==============

Release 1.2's models gave 234.8 to 290.0 ps and 146.1 to 192.0 ps for
``clk_core``, and 107.8 to 124.2 ps and 69.2 to 78.5 ps for ``clk_ring``.
Release 1.1's gave 234.5 to 286.8 ps and 146.0 to 185.5 ps for
``clk_core``, and 107.6 to 124.3 ps and 69.0 to 78.6 ps for ``clk_ring``.

``write_timing_model`` sets the SDC's derates aside, so the arcs carry no
OCV and the top applies its own. Each output has one clock-to-output delay.
In the SS model it is the latest path's, for setup at the top. In the FF
model of release 1.2 it is the earliest path's, for hold at
the top's receivers. The FF model of release 1.1 still carries the latest
path's, which is up to 20.4 ps later than flat timing's earliest
(``scan_out[1]``, falling), 9.7 to 10.8 ps on ``score_data`` and 6.2 to
6.8 ps on ``ring_out_data``. A top that reads hold from release 1.1's FF
model must allow for that difference at its receivers.
``write_timing_model`` gives only the latest, so the FF model's
``cell_rise`` and ``cell_fall`` tables are moved by earliest less latest of
their output and edge, timed at the SDC's 5 fF load, and its transition
tables are left as written. The FF model is therefore optimistic for setup,
which the top reads from the SS model. Even an output launched by one
register leaves the block earlier under min analysis than under max, since
every stage is faster: ``score_valid`` takes 248.4 ps on its latest path and
238.5 ps on its earliest at FF (release 1.1's final database). Every data port meets a register before any SRAM, so no
setup, hold or clock-to-output arc runs through an SRAM. The insertion
delays include the SRAM clock pins, whose views are typical only, so the
models are estimates where they rest on them, as each model's header
states.

Check of the views
~~~~~~~~~~~~~~~~~~

``make check-views`` prints one line for each item and ends with
``VIEWS CHECK PASS`` or ``VIEWS CHECK FAIL``. A missing file, a line it
cannot read, a tool that fails or a session past 15 minutes fails the check.

=================== ===========================================================
Item                Held against
=================== ===========================================================
GDS                 the flow's final GDS, byte for byte
Abstract            the database: outline, every signal pin's layer and
                    rectangle, supply pads on their own M9 straps at the
                    landing points, obstructions covering M1 to M7 less the
                    pins and every M8 and M9 strap, signal wiring on M7 and
                    below
Netlists            the database's counts of taps, fillers and decaps, none
                    of them in ``ele.v``, every instance of ``ele_lvs.v`` on
                    both supplies, the same ports in both
SPEF                design name and net count
SDC                 the flow SDC's worst setup and hold within 1 ps, and its
                    unconstrained endpoints
Timing models       flat timing at the same corner with the same SDC and no
                    derate, as in the model, for every port's setup and hold
                    requirement, every clock-to-output delay with the SDC's
                    5 fF and with no load (the latest path at SS, the
                    earliest at FF), and the insertion delays, each within
                    5 ps. The pins must equal the abstract's and the
                    netlist's, and the nominal voltage and temperature the
                    corner's.
=================== ===========================================================

The 5 ps tolerance is 0.5% of the ``clk_core`` period and a sixth of its
setup uncertainty. It still shows the 25 ps of a clock port's driver, or a
model written at the wrong corner. The check fails, as it should, on a model
with one setup arc moved by 30 ps, and on an abstract with one pin removed.
``make test-check-views`` feeds the clock-to-output items of the FF model a
model as ``write_timing_model`` leaves it (the latest path), one output moved
20 ps later, and flat figures with an earliest line missing or unreadable,
and sees each fail.

On release 1.0 (run 10, commit e524302) the check passed all 693 items,
on release 1.1 (run 17, commit 38a1a0c) all 693 again, the largest
difference of a model from flat timing 0.56 ps, and on release 1.2 (run 22,
commit 9c9ed06) all 697, with the FF model's clock-to-output compared with
the earliest path, the largest difference again 0.56 ps. Release 1.2's FF
model has its clock-to-output tables moved by up to 20.8 ps
(``scan_out[1]``, falling), and ``make test-check-views`` passed on its
views. On release 1.3 (run 26, commit e71e42e) all 697 pass again, the
largest difference of a model from flat timing 0.59 ps, and ``make
test-check-views`` passes. On run 37 (commit 8d93a88) all 713 pass, with
the ``func`` SDCs at 909 and 1000 ps, the largest difference of a model from
flat timing that the check prints 0.5 ps (it prints 0.1 ps steps), and
``make test-check-views`` passes.
On run 7 eleven outputs had missed by up to 14.3 ps, because their last
buffers sat 60 to 150 um from their pins and ``write_timing_model`` builds
an output's load table from its driving cell alone. The flow now places each
output port buffer at its pin (``flow/scripts/port_buffers.tcl``), and every
output's clock-to-output in the models of release 1.0 was within 0.4 ps of
flat timing (not broken out for release 1.1, whose models are within 0.56 ps
of flat timing on every item).

The check does not compare the SPEF with the layout beyond its net count,
and runs no LVS or DRC on the views. The abstract is read by OpenROAD, but no top has been built
on it yet.

