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
1.6 um wide and 2 um apart, every 21.6 um. The SoC must land its supply on these straps with pads of about
16 um, and the block's static drop (limit 3% on each rail) is judged from
those landing points, not from the whole length of every strap. The
landing pattern that sign-off uses will be stated here with the first
routed run. The estimated workload power is 40 to 70 mW, with the six SRAM
macros counted at 3 mW each.

Deliverables
------------

The block hands over its GDS, LEF abstract, gate-level netlist, SDC for the
``func`` and ``shift`` modes, and Liberty timing views at SS and FF, each
view written in a session with only its own corner loaded. None of these is
built yet; the flow ends at detailed placement.
