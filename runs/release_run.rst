Run 7: clean checkout to sign-off
=================================

Run 7 is ``make release-check`` at commit f99ea21: a clean clone beside the
working checkout, with an empty build folder, taken through the flow to GDS
on eight threads, then ``signoff run signoff/ele.toml`` and our own checks.
The RTL is the frozen RTL of commit 37b28bf. A second sign-off run on the
same layout (``--record``, configuration of commit bf10b96) added the supply
landing points of the integration notes, and the block figures were run with
that run's SS and FF parasitics. The figures below come from that second run
unless marked otherwise.

Stage times: placement 5 minutes, clock tree 4, global routing with repair 32,
detailed routing 59 (17,282 violations after the first pass, 0 after the
last), final report and GDS 4. Sign-off took 15 minutes.

======================== ====================== =========================
Item                     Run 6 (27d979f)        Run 7 (f99ea21)
======================== ====================== =========================
setup, func, SS          +28.6 ps               +28.5 ps
setup, shift, SS         -2424 ps               +285 ps
hold, worst              +1.0 ps (func, SS)     -11.8 ps (shift, FF)
hold, func, FF           +4.9 ps                +5.8 ps
clock slew over 60 ps    14 pins, 71.7 ps       1 pin, 72.7 ps
port buffers             13 scan_out missing    pass
crossings                512 unlisted           pass
IR drop, landing points  1.9% (separate run)    1.93% VSS, 1.61% VDD
placed cells             88,757                 95,523
cell area                11,986 um2             12,480 um2
utilisation              57.0%                  58.4%
hold buffers             870 + clock tree stage 12,143 + 4,405
======================== ====================== =========================

The first sign-off run of run 7 failed slack, clocks and record (no
``runs/signoff.csv`` yet); the second failed slack and clocks and wrote
``runs/signoff.csv``. Everything else passed: lock, placement, size,
structure, grid, design, crossings, macros, bench, equivalence, rtl,
parasitics, electrical, corners, coverage (100% lines, 99.6% branches),
mutants (29 of 30 and 18 of 20), gatesim, lvs, drc (0 violations in the
windows the deck ran on), power (67.5 mW), ir, routing, constrained,
exceptions, sdc and goals (1.95 samples a cycle).

Our own checks on run 7's final netlist: ``SCAN SHIFT PASS`` (sixteen
chains, 8,507 scan flops), ``RESET XSIM PASS`` on the RTL, the synthesised
and the final netlist. The block figures step failed inside ``make
release-check`` because ``scripts/figures.py`` landed after commit f99ea21;
it was run afterwards from commit bf10b96 on the same layout:

* SLVT share 3.18% (LVT 14,222, RVT 78,266, SLVT 3,035 cells), bound 32%.
* clk_core insertion delay 193.8 to 399.5 ps at SS, registers 248.5 to
  326.2 ps; setup skew between registers 127.2 ps at SS, 82.5 ps at FF,
  against the 25 ps of the stage budget. Both miss because of the SRAM clock
  pins, which arrive from 193.8 to 399.5 ps.
* Stall nets: worst slack +49 ps at SS, 6,712 flops reached. Broadcast nets:
  +104 ps, 538 flops. ``runs/stall_broadcast.txt`` has the paths.

Misses and their causes:

* Hold, shift, FF: -11.8 ps from ``rst_ring_n`` to the bridge's ring reset
  synchroniser. In ``shift`` the reset port reaches this ``clk_core`` flop
  through the ``test_mode`` mux as data. The flow reads only the ``func``
  constraints, where ``test_mode`` is 0, so hold repair never saw the path.
  Run 6 showed no such miss because its constraints still bounded the reset
  ports with a maximum delay and no hold check in ``shift`` too.
* Clock slew at TT: one register clock pin at 72.7 ps, not yet diagnosed.
* The 25 ps hold margin given after run 6 inserted 12,143 hold buffers at
  the clock tree stage, nearly all on short scan links, which raised cell
  area by 4% and tripled the global routing time (10.5 to 32 minutes). The margin is back to 15 ps in
  the next run, and the flow alone repairs input ports against 15 ps more,
  since ports were the reason for the change.
* The SRAM clock hookup picks the nearest leaf driver, not the leaf whose
  latency matches the registers', which gives the skew and insertion misses
  above.
