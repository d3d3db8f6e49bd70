Runs
====

Each row is one run that decided something. Timing is at SS (slow corner,
0.63 V, 100 C) in mode ``func`` with 5% OCV, the real uncertainties and ideal
clocks before the clock tree. Hold is at FF and is not repaired before the
clock tree. Overflow, DRC and routed figures follow from global routing on.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - 1
     - 4fba72c
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 77,538
     - 10,037
     - ``sizing.rst``
   * - 2
     - 4fba72c
     - placement
     - +30.5
     - 0
     - -18.5
     - n/a
     - n/a
     - 76,855 *
     - not recorded
     - ``placement.rst``
   * - 3
     - 37b28bf
     - placement
     - +6.8
     - 0
     - -18.7
     - n/a
     - n/a
     - 77,109
     - 10,866
     - ``placement.rst``
   * - 4
     - 37b28bf
     - stock clock tree, global route
     - -38.5 (D pins), -236.4 (scan inputs)
     - -601,553 (scan inputs included)
     - -317.8
     - 0
     - n/a
     - 81,441 *
     - not recorded
     - ``cts_grt_trial.rst``
   * - 5
     - c913dd0
     - clock tree (stopped in global routing)
     - -264.4 (false paths from test controls), -21.7 after the constraint fix
     - -122,193
     - -14.6
     - n/a
     - n/a
     - not recorded
     - not recorded
     - ``first_pass.rst``
   * - 6
     - 27d979f
     - GDS and a whole sign-off run
     - +28.6 (func, sign-off), -2424 (shift, reset ports)
     - 0 (func)
     - +1.0
     - 0
     - 0
     - 88,757 *
     - 11,986
     - ``first_pass.rst``
   * - 7
     - f99ea21
     - clean checkout to GDS and sign-off (``make release-check``)
     - +28.5 (func), +285 (shift)
     - 0
     - -11.8 (shift, FF)
     - 0
     - 0
     - 95,523 *
     - 12,480
     - ``release_run.rst``
   * - 8
     - 7342f0a
     - clock tree stage, shift hold and global routing on run 7's placement (stopped in detailed routing)
     - -1.4 (global routing)
     - not recorded
     - +15.0 (shift, after its repair), +14.5 (func)
     - 0
     - n/a
     - not recorded
     - not recorded
     - ``clock_closure.rst``
   * - 9
     - 078905d
     - clean checkout (``make release-check``), cut off in detailed routing when the machine was shut down
     - -1.8 (global routing)
     - not recorded
     - +15.1 (shift, after its repair), +14.6 (func)
     - 0
     - n/a
     - not recorded
     - not recorded
     - ``clock_closure.rst``
   * - 10
     - e524302
     - clean checkout to GDS and sign-off (``make release-check``), release 1.0
     - +19.9 (func), +288.4 (shift)
     - 0
     - +3.1 (shift, FF)
     - 0
     - 0
     - 84,500 *
     - 11,698
     - ``release_run_10.rst``
   * - 11
     - 16065ff
     - clean checkout to GDS and sign-off (``make release-check``); a first start at 17c92fe stopped in the tree stage
     - +51.0 (func), +233.0 (shift)
     - 0
     - +1.3 (shift, FF)
     - 0
     - 0
     - 83,763 *
     - 11,621
     - ``release_run_11.rst``
   * - 12
     - 733e435
     - global routing (working checkout, 8 threads), to check the slew margin and the frozen outline
     - 0 violating endpoints after repair (-19.2 before)
     - 0
     - +15.0 (shift, after its repair), +14.8 (func)
     - 0
     - n/a
     - not recorded
     - not recorded
     - ``release_run_11.rst``
   * - 13
     - 78fc492
     - clean checkout to GDS and sign-off (``make release-check``), the flow of 733e435
     - +47.4 (func), +253.0 (shift)
     - 0
     - +1.9 (shift, FF)
     - 0
     - 0
     - 84,029
     - 11,709
     - ``release_run_13.rst``
   * - 14
     - a7cb5de
     - clean checkout (``make release-check``) with the test_mode repair; stopped in sign-off after slack and electrical
     - 0 violating endpoints after GRT repair (-2.8 before)
     - 0
     - -9.0 (func and shift, FF, tile bank 0 write data)
     - 0
     - 0
     - not recorded
     - not recorded
     - ``release_run_13.rst``
   * - 15
     - 2bcad4c, 0883207
     - clean checkout (``make release-check`` begun at 28a9062) with the post-route hold step by threshold voltage swaps; detailed routing and sign-off resumed at 0883207
     - +42.6 (func), +243.1 (shift)
     - 0
     - +3.4 (shift, FF); func +8.0 at FF
     - 0
     - 0 after the router; 26,269 DRC markers in sign-off from the hold step's extraction
     - 83,766
     - 11,686
     - ``release_run_15.rst``
   * - 17
     - 38a1a0c
     - clean checkout (``make release-check``) with the hold step's extraction in a session of its own; release 1.1, ``SIGNOFF PASS``
     - +46.0 (func), +247.2 (shift)
     - 0
     - +3.2 (shift, FF); func +8.0 at FF
     - 0
     - 0
     - 83,766
     - 11,686
     - ``release_run_17.rst``
   * - 18
     - ebffbc3
     - post-route hold step reading each mode at each corner as sign-off does, on run 17's routed database; views with the FF clock-to-output from the earliest path
     - +46.0 (func), +247.2 (shift)
     - 0
     - +3.2 read as sign-off (80 of 80 endpoints within 1 ps), +6.6 after 27 swaps (shift, FF)
     - 
     - 
     - 83,766
     - 
     - ``hold_trials.rst``
   * - 19
     - bfa5370
     - clock tree, shift hold repair and global routing from run 17's placement, with the gated registers clocked in shift and SRAM clock pin margin at global routing
     - +11.5 (estimate)
     - 0
     - 15.0 (shift repair), 478 hold buffers at global routing
     - 0
     - n/a
     - 
     - 
     - ``hold_trials.rst``
   * - 20
     - a327b8a
     - clean checkout (``make release-check``) with every fix of runs 18 and 19; detailed routing clean, then the hold step crashed in the routing session (signal 11) and the routed database was lost
     - +46.4 (func, the step's reading)
     - 
     - +8.0 before any swap (the step's reading, every mode and corner)
     - 0
     - 0 (router)
     - 
     - 
     - ``release_run_20.rst``
   * - 21
     - e74c8b1
     - run 20's clone resumed at detailed routing, with the hold step in a session of its own; ``SIGNOFF PASS``, not a release run
     - +46.4 (func), +243.0 (shift)
     - 0
     - +10.7 (func and shift, FF); +22.2 TT, +31.3 SS
     - 0
     - 0
     - 84,097
     - 11,711
     - ``release_run_20.rst``
   * - 22
     - 9c9ed06
     - release 1.2: clean checkout (``make release-check``), every stage from synthesis to the views on twelve threads; ``SIGNOFF PASS``, and with ``--release``
     - +46.4 (func), +244.6 (shift)
     - 0
     - +10.7 (func and shift, FF); +21.9 TT, +31.7 SS
     - 0
     - 0
     - 84,097
     - 11,711
     - ``release_run_22.rst``
   * - 23
     - 33ecd4f
     - SRAM clock gates, through global routing (stopped in detailed routing)
     - +24.8 (tree stage, placement estimate)
     - not recorded
     - +14.7 (tree stage)
     - 0
     - n/a
     - not recorded
     - not recorded
     - ``gating_run_23.rst``
   * - 24
     - 229ffd6
     - clean checkout (``make release-check``), stopped in the tree stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not recorded
     - not recorded
     - ``release_run_25.rst``
   * - 25
     - 54daf68
     - clean checkout to GDS, sign-off and views (``make release-check``), release 1.3
     - +60.0 (func, SS), +313.0 (shift, SS)
     - 0
     - +5.1 (func and shift, FF); +17.6 TT, +22.1 SS
     - 0
     - 0
     - 85,355
     - 11,823
     - ``release_run_25.rst``
   * - 26
     - e71e42e
     - clean checkout to GDS, sign-off and views (``make release-check``), release 1.3
     - +51.4 (func, SS), +313.9 (shift, SS)
     - 0
     - +8.2 (func and shift, FF); +16.2 TT, +22.1 SS
     - 0
     - 0
     - 85,355
     - 11,823
     - ``release_run_26.rst``
   * - 27
     - c965b3c, period 909
     - tree stage at 909 ps, release 1.3 constraints (crossing bound on registers only)
     - -258.3 (13 gate enables); tile inputs -40.6
     - -5,287
     - 
     - n/a
     - 
     - 
     - 
     - ``grade_trial.rst``
   * - 28
     - 6a73741, tree fixes of 7dce8a7 and 5b59297
     - tree stage at 909 ps, crossing bound on every clk_core endpoint
     - -46.0 (tile inputs only)
     - -2,806
     - 
     - n/a
     - 
     - 
     - 
     - ``grade_trial.rst``
   * - 29
     - as run 28, tile input leaves moved up (not kept)
     - tree stage at 909 ps from run 28's placement
     - -57.4 (tile inputs only)
     - -4,071
     - +19.1 to +38.0 on the tile inputs (FF, estimate)
     - n/a
     - 
     - 
     - 
     - ``grade_trial.rst``
   * - 30
     - as run 28, shift hold repair naming the tree stage's references (not kept)
     - tree stage at 909 ps from run 28's placement
     - the same as run 28
     - the same as run 28
     - 
     - n/a
     - 
     - 
     - 
     - ``grade_trial.rst``
   * - 31
     - as run 30, hold into scan flops' D pins cut in shift (not kept, sign-off refuses it)
     - shift hold step on run 30's tree
     - +7.6 (tile inputs)
     - 0
     - 
     - n/a
     - 
     - 
     - 
     - ``grade_trial.rst``
   * - 32
     - as run 30, shift hold repair with a 6 ps margin (not kept)
     - shift hold step on run 30's tree
     - -23.0 (tile inputs)
     - -1,240
     - +4.3 to +20.0 on the tile inputs (FF, estimate)
     - n/a
     - 
     - 
     - 
     - ``grade_trial.rst``
   * - 33
     - as run 30, tile input leaves behind a buffer beside them
     - tree stage at 909 ps from run 28's placement
     - -25.7 (tile inputs)
     - -1,142
     - +18.5 to +32.5 on the tile inputs (FF, estimate)
     - n/a
     - 
     - 
     - 
     - ``grade_trial.rst``
   * - 34
     - as run 33, shift hold repair with a 6 ps margin (not kept)
     - shift hold step on run 33's tree
     - +8.4
     - 0
     - +7.9 to +18.4 on the tile inputs (FF, estimate)
     - n/a
     - 
     - 
     - 
     - ``grade_trial.rst``
   * - 35
     - f0e0e4d (run 33, shift hold repair leaving the stream inputs' D pins out)
     - shift hold step on run 33's tree
     - +8.4
     - 0
     - +7.9 to +18.4 on the tile inputs (FF, estimate)
     - n/a
     - 
     - 
     - 
     - ``grade_trial.rst``
   * - 36
     - f0e0e4d
     - sign-off at 909 ps from an empty build folder (resumed at detailed routing)
     - +11.7 (func, SS), +244.2 (shift, SS)
     - 0
     - +6.3 (func and shift, FF); +19.3 TT, +21.7 SS
     - 0
     - 0
     - 85,667
     - 11,842
     - ``grade_trial.rst``, ``grade_run_37.rst``
   * - 37
     - 8d93a88
     - sign-off at 909 ps, from run 36's global route
     - +11.6 (func, SS), +244.2 (shift, SS); +102.6 (func, SS) read at 1000 ps
     - 0
     - +6.3 (func and shift, FF); +19.3 TT, +21.7 SS
     - 0
     - 0
     - 85,667
     - 11,842
     - ``grade_run_37.rst``
   * - 38
     - 133de77
     - release 1.4: clean checkout to GDS, sign-off and views (``make release-check``) on ten threads; ``SIGNOFF PASS``, record 16 of 16
     - +11.6 (func, SS), +244.2 (shift, SS); +102.6 (func, SS) read at 1000 ps
     - 0
     - +6.3 (func and shift, FF); +19.3 TT, +21.7 SS
     - 0
     - 0
     - 85,667
     - 11,842
     - ``release_run_38.rst``
   * - 39
     - 65ce913 (its ``rtl/``, ``flow/`` and ``signoff/``)
     - the four repairs to GDS and sign-off, global routing on four threads, detailed routing and after on ten; record failed on two figures the repairs move, hold at FF under the 6 ps margin
     - +10.6 (func, SS), +193.9 (shift, SS)
     - 0
     - +3.5 (func and shift, FF); +16.2 TT, +23.0 SS
     - 0
     - 0
     - 86,416
     - 11,920
     - ``repair_run_39.rst``
   * - 41
     - 6202238 (stages to the tree from run 39)
     - the four repairs with hold pads at global routing, global routing on ten threads; ``SIGNOFF PASS``, wrote ``signoff.csv``; hold at FF under the 6 ps margin on two unpadded tile inputs
     - +10.1 (func, SS), +193.0 (shift, SS); +101.1 (func, SS) read at 1000 ps
     - 0
     - +4.7 (func and shift, FF); +17.1 TT, +26.7 SS
     - 0
     - 0
     - 86,443
     - 11,922
     - ``repair_run_41.rst``
   * - 42
     - 40f0d15 (stages to the tree from run 39)
     - run 41 with the pad margin at 12 ps, global and detailed routing on six threads; ``SIGNOFF PASS``, wrote ``signoff.csv``; every bar of release 1.4 kept
     - +11.0 (func, SS), +200.8 (shift, SS); +101.9 (func, SS) read at 1000 ps
     - 0
     - +10.3 (func and shift, FF); +21.2 TT, +27.9 SS
     - 0
     - 0
     - 86,454
     - 11,923
     - ``repair_run_42.rst``

Figures marked * count every cell on a row, taps included, as the early
sign-off run or the detailed placer reported them.

Run 1 synthesised two and three lanes to choose the lane count. Runs 2 and 3
are the trial netlist through detailed placement on the designed floorplan.
Run 4 is a probe of the stock clock tree and global routing on run 3's
placement, ahead of the next stage. Run 5 was stopped after the clock tree
because the constraints let the test controls time as functional paths. Run
6 is the first pass through every stage to GDS, with its sign-off run; from
run 6 on, timing and hold are sign-off's, from the extracted layout, at SS
for setup and at the worst corner for hold.

Run 7 is the first build of the whole level from a clean checkout. Runs 8
and 9 tried the new clock tree stage (balancing, SRAM taps by latency, scan
chains reordered by clock leaf, hold repair in ``shift``); both reached
global routing, and neither finished. Run 10 is the release run of 1.0;
it passes sign-off but for two gate-level runs of the final netlist. Run 11
carries the fix for those (the memories held off in test mode) and two scan
flow fixes; it passes gate-level simulation and fails sign-off on slew at
SS on eight pins, the die area and the record. Run 12 checked the slew margin and the
frozen outline to global routing. Run 13 carries both through sign-off: the
die area and run 11's slew nets are closed, and sign-off fails only on slew
at SS on seven pins of one new net, the inverted ``test_mode`` at the six
memories, which repair design skipped because the constraints hold
``test_mode`` constant (fixed in commit a7cb5de). Run 14 carries that fix; slew
passes in its sign-off run, which was stopped before the verdict with hold
at FF failing by 9.0 ps on tile bank 0 write data. Run 15 adds a hold step
after detailed routing that reads extracted parasitics and swaps threshold
voltages: hold and every timing check pass, but the step's extraction in the
routing session rewrote the wires, and routing, DRC and LVS fail (fixed in
commit e7c1f50). Run 16, a resumption of run 15 at that commit, was stopped
during detailed routing and decided nothing. Run 17 is the first run of
every stage at one commit since run 14 and the release run of 1.1: it passes
sign-off, with routing, DRC and LVS clean after the hold step. Runs 18 and
19 are trials on run 17's databases for more hold margin: the hold step
reading each mode at each corner as sign-off does, the gated registers
clocked in ``shift``, and extra hold margin at the SRAM clock pins for the
repair at global routing. Run 20 is the release run with those fixes; its
hold step crashed inside the detailed routing session and took the routed
database with it. Run 21 resumed run 20's clone at detailed routing with the
step in a session of its own and passes sign-off with hold at +10.7 ps or
more in every mode and corner, but a release needs one clean run of every
stage, which is still to come. Run 22 is that run and release 1.2: ``make
release-check`` at commit 9c9ed06, whose code differs from run 21's only in
the views' timing sessions. It passes sign-off with hold at +10.7 ps or more
in every mode and corner.

Run 23 is the first build with a clock gate of its own for each SRAM; it
showed the tree builder leaving eleven gates late, which would have put the
insertion delay past its budget, and was stopped in detailed routing. Run
24, the first release attempt with the fix, was stopped in the tree stage,
where balancing inserted delay cells without end in front of tree buffers
that the moved gates had left idle. Run 25 is release 1.3: ``make
release-check`` at commit 54daf68. Its workload power is 54.9 mW against
67.3 mW in release 1.2, and it passes every sign-off check but the record,
whose power and wire length figures moved more than 2% from release 1.2's
(renewed by ``--record`` in its clone, after which ``--release`` passes).
Hold at FF is +5.1 ps, 0.9 ps under the 6 ps margin that flat timing at a
top needs, and the insertion delay 354.1 ps, over its 350 ps budget. Run 26
replaces it as release 1.3: ``make release-check`` at commit e71e42e, whose
hold step also takes the clock leaves of late or hold-short registers one
threshold voltage step faster. It passes sign-off, the record included,
with hold at +8.2 ps at FF, setup at +51.4 ps at SS and the insertion delay
at 342.7 ps, and every own check and the views pass.

Runs 27 to 35 are the 1.1 GHz grade's trial at the tree stage
(``grade_trial.rst``). Run 36 built commit f0e0e4d at 909 ps from an empty
folder on ten threads and went through sign-off, which failed only the
``sdc`` check (``clk_ring``'s named port budget reference 0.84 ps from the
mean at FF) and the pending row of setup, which now passed. Run 37 carries
the fix for the first (commit 8d93a88), routed again from run 36's global
route database on ten threads, and passes sign-off at 909 ps
(``SIGNOFF PASS ele: 28 passed``) with setup at +11.6 ps at SS and hold at
+6.3 ps at FF; its sign-off run wrote ``signoff.csv``. Run 38 is release
1.4: ``make release-check`` at commit 133de77 on ten threads, every stage
from an empty folder. It repeated run 37 stage by stage, detailed routing
pass for pass, and passes sign-off with every figure of the record equal to
run 37's.

Run 39 is the first layout of four repairs to release 1.4: the frame size
copied at the start, whole ring messages at a ring reset, ``scan_en`` timed
in ``shift`` and the SRAM checks derated (commits 5f57d50 and 65ce913). Its
sign-off run failed only the record, on the timed endpoints and exceptions
that the constraint repairs move, but hold at FF came out at +3.5 ps on the
``tile_data`` inputs, under the 6 ps margin that release 1.4 keeps, so it
is not released. Run 40 took the same commit to global routing on ten
threads and repeated run 39's tree stage and global routing exactly. Run 41
took run 39's tree stage on with hold pads, a buffer in front of each
register input that global routing's repair leaves under 8 ps of hold: 27
tile inputs got one, and the layout passes sign-off, but two tile inputs
that global routing put just over 8 ps end at +4.7 and +5.2 ps of hold at
FF, so main is still not released. Its first try put the pads in after
detailed routing, and the incremental detailed route stopped on a pin
without an access point; its second chose the pads' flavours before
routing them and was stopped at global routing. Run 42 raised the pad
margin to 12 ps, for global routing's error at the tile inputs: 38 pads
went in, and the layout passes sign-off with +10.3 ps of hold at FF and
+11.0 ps of setup at SS, keeping every bar that release 1.4 met.

RTL freeze
----------

The RTL was frozen at commit 37b28bf. Runs 6
and 7 were built from it, and the bench, coverage, mutants, gate-level
simulation of the synthesised and final netlists, equivalence and the ``rtl``
check all passed on run 7. From here an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit. Three have
followed. Commit 17c92fe holds the memories' chip enables off while
``test_mode`` is high rather than only while ``scan_en`` is high, after run
10's final netlist failed two gate-level bench runs on a memory write in the
first capture cycle after a scan shift (``release_run_10.rst``). Commit
30d985c gives each SRAM a clock gate of its own in its wrapper, after the
power breakdown of release 1.2 put 16.1 of its 67.3 mW in the SRAM clock
pins, which draw their energy on every edge whether the macro is enabled or
not (``power_breakdown_run_22.rst``); the bench did not change with it.
Commit 5f57d50 copies ``NUM_PART`` and ``NUM_SEG`` at the start and keeps
every message on ``ring_out`` whole at a ring reset, after two inputs broke
*Wismar-ELE interface*: a write of either register during a frame changed
that frame, and a ring reset cut a bridge response after its header
(``repair_run_39.rst``). The bench gained the ``frame`` run and a longer
``reset_ring`` with it, each failing on the RTL before.

The outline that 54% starting utilisation gives for the frozen netlist (3:2,
scan flops and taps counted) is a core of 233.334 x 155.520 um in a die of
237.654 x 159.840 um, 37,987 um2.

``signoff.csv`` holds the main figures of run 42's sign-off run at 909 ps,
as ``signoff run signoff/ele.toml --record`` wrote them in run 42's
checkout (it ended ``SIGNOFF PASS``, 28 passed, with ``record`` not
applicable as it writes the record); the ``record`` check compares later
runs with it. Before that it held run 41's figures, and before them run
37's, which run 38 (release 1.4) passed 16 of 16 and run 39 failed on timed
endpoints and exceptions only, the two figures that main's constraint
repairs move; before them run 25's figures at 1000 ps, which run 26's
sign-off run passed (16 of 16), and before them run 22's figures, which run 25's first sign-off run failed on
power and wire length only, and before them run 17's and run 11's.
``block_figures.txt`` and ``stall_broadcast.txt`` are written by
``scripts/figures.py`` from run 42's layout and sign-off parasitics, and
``layout.png`` is ``make picture`` on run 42's final database; release
1.4's are in its commit (133de77).
