First pass to GDS
=================

Runs 5 and 6 took the trial netlist through every stage: scan swap, stitching
by location after global placement, our clock tree hooks, repair at both
corners, global and detailed routing on M2 to M7, fill, the final report and
the GDS, on eight threads. Run 6 then went through one whole ``signoff run``.

Run 5: constraints after the tree
---------------------------------

Run 5 (the flow files of commit c913dd0, with the constraints of the time)
was stopped in global routing. After the tree, with the port budgets read
again, the worst setup paths all started at ``test_mode`` or ``scan_en``::

    u_ring.u_node.u_buffer_head_gate.u_gate/ENA   3926.38 4190.76 -264.38 (VIOLATED)
    u_seg_ram.u_macro/ce_in (fakeram_256x128)     1097.06 1314.31 -217.25 (VIOLATED)
    gen_lane[0].u_lane.u_gate_11.u_gate/SE        1068.82 1190.86 -122.04 (VIOLATED)

The flow read ``ele_func.sdc`` with both test controls free, so that hold
repair would also see the shift paths. That left paths from ``test_mode``
through the reset muxes and gate enables, and from ``scan_en`` to every
``SE`` pin, timed at 1 GHz with a 500 ps input budget. Neither happens in
operation: ``test_mode`` is held for the whole test, and ``scan_en`` only
changes with the clocks stopped or at the 100 MHz shift rate, which the
``shift`` mode times. The flow now holds ``test_mode`` at 0 and cuts only the
setup of ``scan_en``, so the shift paths keep their hold checks. With that,
the same database read -21.7 ps of functional setup (three lane endpoints)
before any repair.

Run 6: to GDS
-------------

Run 6 is the flow of commit 27d979f from synthesis on. Stage times on eight
threads: placement 5 minutes, clock tree 3.4, global routing with repair 10.5,
detailed routing 63 (16,511 violations after the first pass, 0 after the
sixth), final report and GDS 4. Peak memory was 29.7 GB in detailed routing.

================================== =============================
Stage                              Result
================================== =============================
scan chains                        15 of 558 or 559 flops, 1 of 126
clock tree, after our repair       worst setup +11.4 ps, hold +7.4 ps (flow estimate)
global routing                     no overflow, 15.6% usage, M2 31.9%
repair at global routing           setup +10.7 ps (margin 10), 870 hold buffers
detailed routing                   0 violations
placed cells                       88,757 (73,508 logic cells)
utilisation, final                 57.0%
================================== =============================

The sign-off run on run 6 (``signoff run signoff/ele.toml``, all checks)
passed lock, placement, size, grid, design, bench, macros, equivalence, rtl,
gatesim, coverage, mutants, parasitics, corners, lvs, drc, routing, power,
ir, constrained, exceptions, sdc and goals. Functional setup slack was
+28.6 ps at SS, +170 ps at TT and +209 ps at FF; hold slack was +1.0 ps at
SS and +4.9 ps at FF, on port inputs (``scan_in[7]``, ``tile_data[57]``).
Static IR drop was 0.81% (5.7 mV) with the supplies fed over the M9 pin
straps, power 66.8 mW on the workload, 0 DRC violations in the 77 windows
that the deck ran on.

It failed six checks, each with a cause and a fix in the next run:

================ ========================================= ==========================================
Check            Figure                                    Cause and fix
================ ========================================= ==========================================
structure        score_data[31:30] constant                specified as 0; listed under ``[[allow]]``
crossings        512 crossings not listed                  bridge and reset schemes listed
slack (shift)    -2.424 ns, rst_ring_n to a synchroniser   the reset bound of ``func`` also applied in
                                                           ``shift``, where the resets are data through
                                                           ``test_mode``; the bound moved to ``func``
clocks           71.7 ps clock slew at TT, limit 60        leaf buffers of the tile port's gated tree
                                                           stood 60 um from their registers; our clock
                                                           script moves each leaf buffer to its
                                                           registers
electrical       13 scan_out ports meet logic unbuffered   the stitcher joined a tied port straight to
                                                           the last flop's net; it now adds a buffer
record           no runs/signoff.csv                       recorded from the release run
================ ========================================= ==========================================

The same reading showed SRAM clock pins with 136 to 194 ps of slew, since
each hung on a leaf net whose driver stood up to 108 um away. That is not a
sign-off item, but the clock script now puts a buffer of its own beside each
SRAM clock pin. The hold repair margin went from 15 to 25 ps because the
port hold slack came out 14 ps below the flow's margin. On the clock tree
database of run 6's placement, these changes gave a worst setup of +13.8 ps
and hold of +14.2 ps after our repair, in the flow's placement estimate. Run 7
from a clean checkout judges them.

Our own checks on run 6's final netlist: the scan shift simulation passed on
all sixteen chains (``SCAN SHIFT PASS``, 8,507 scan flops), and the
four-state reset simulation passed (``RESET XSIM PASS``).

The ``ir`` figure above fed every M9 strap over its whole length, which hides
the SoC's share of the drop. Two runs of ``signoff run --only power,ir`` on
the same layout then fed the straps at landing points only. Pads on every
second strap of each rail, 80 um apart along it and fed at one point each,
gave 4.36% on VDD and 6.95% on VSS (at the pose buffer), over the 3% limit.
M9 is thin, so current should not run far along it. With pads 40 um apart,
each feeding 16 um of its strap, the drop was 1.59% on VDD and 1.93% on VSS.
That pattern is now stated in *Wismar-ELE integration notes* (Power) and
given to sign-off as ``power.sources``.

The flow's own drop analysis, which feeds every M9 strap and uses its own
power estimate, read 5.3% worst case; sign-off's ``ir`` figure above is the
one that counts.
