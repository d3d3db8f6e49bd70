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
* Hold ``scan_en`` and ``test_mode`` low in functional operation.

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

Deliverables
------------

The block hands over its GDS, LEF abstract, gate-level netlist, SDC for the
``func`` and ``shift`` modes, and Liberty timing views at SS and FF, each
view written in a session with only its own corner loaded. None of these is
built yet; the flow ends at detailed placement.
