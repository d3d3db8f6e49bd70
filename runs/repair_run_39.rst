Run 39: frame size, ring reset, scan_en and SRAM check repairs
===============================================================

Run 39 is the first layout of the four repairs below, which commits 5f57d50
and 65ce913 make to release 1.4 (commit 133de77). It was built from a
checkout whose ``rtl/``, ``flow/``, ``scripts/``, ``signoff/``, ``tb/`` and
``design.json`` equal commit 65ce913's. Its stages up to global routing ran
on four threads (08:39 to 09:19); detailed routing was stopped twice, once
to keep it out of the way of run 38's and once by the kernel's out-of-memory
killer in its eighth pass, when another sign-off run shared the machine,
and ran again from the global route database on ten threads (11:02 to
12:00), followed by the hold step, the finish and ``make signoff``. It
misses one bar that release 1.4 met: hold at FF is +3.53 ps against the
6 ps margin for flat timing at a top, on the ``tile_data`` inputs. The
repairs are therefore not released, and release 1.4 stays the released
design.

What was wrong
--------------

*Frame size read live.* The sequencer compared its segment and particle
counters with ``NUM_SEG`` and ``NUM_PART`` straight from the register file,
while the lanes and the scoring copy their registers at the start. A write
of either register during a frame changed the running frame: with
``NUM_PART`` = 7 and ``NUM_SEG`` = 255, writing ``NUM_PART`` = 1 and
``NUM_SEG`` = 9 after the third score scored particle 3 over other segments,
and with ``NUM_SEG`` = 63, writing ``NUM_PART`` = 1 let the particle counter
run past 7 and wrap. The sequencer now copies both at the start into
registers of its own, behind a clock gate that opens on the start or the
reset. The other eleven configuration registers were already copied.

*Response cut by a ring reset.* The ring node could start the bridge's
response in the cycle before the synchronised ring reset rose. The reset
then cleared the response tail and the output register at the next edge, so
the header left without its data beat, and a node downstream would take the
next header as its data. The same happened to a forwarded message whose
header left from the forward buffer just before the reset. The node now
keeps a flag for a message whose header has left; while it is set, the reset
waits one cycle for the output register, and the data beat leaves from the
response tail, the forward buffer or the input. *Wismar-ELE interface*,
Resets, now says that ``ring_out`` carries only whole messages, that
``ring_out_valid`` is low from the fourth ``clk_ring`` edge after the fall,
and that an access whose response header has left is answered.

*scan_en untimed.* ``ele_shift.sdc`` held ``scan_en`` at 1 by case
analysis, and ``ele_func.sdc`` at 0 outside the flow, so after routing no
setup or hold check reached the SE pins of the 8,507 scan flops and the 151
clock gates. The shift mode now times ``scan_en`` as data at 100 MHz, and
the hand-off shift SDCs carry it.

*SRAM checks not derated.* ``ele_common.sdc`` derated the SRAMs' typical-only
views with ``-cell_delay`` alone, which OpenSTA does not apply to a cell's
timing checks, so the macros' 50 ps setup and hold checks were used at SS
and FF with no margin. Both are now derated by 10% with ``-cell_check``,
late for setup and early for hold. On release 1.4's layout the worst SRAM
pin (``u_tile_bank3.u_macro/addr_in[7]``) loses exactly 5 ps of hold at FF
(31.07 to 26.07 ps) and ``u_tile_bank1.u_macro/addr_in[7]`` 5 ps of setup at
SS (99.18 to 94.18 ps), so the derate makes both checks harder.

Tests
-----

The testbench has a new run, ``frame``, and a longer ``reset_ring``. On
the RTL of release 1.4 both fail, and on commit 5f57d50 both pass:

::

    frame:      ERROR ... particle 3 scored 68255, expected 66832
    reset_ring: ERROR ... ring message 5403 has no data beat

``frame`` writes the eleven other configuration registers during a frame
and checks its eight scores, then writes ``NUM_PART`` and ``NUM_SEG`` after
the third score (and ``NUM_PART`` alone on a second case) and checks eight
scores, ``STATUS.BUSY`` low after them, and the next frame's two scores
against a case of its own (``workload_a_head``). ``reset_ring`` now starts
with a read of ``ID`` whose data beat is followed by the fall of
``rst_ring_n`` after 3 to 8 ``clk_ring`` cycles, and the ring monitor fails
any header without its data beat, also inside a ring reset; before, it
dropped the half-received message at the reset.

For the two constraint repairs, ``make scan-sram-timing`` reports, each mode
at SS and FF with sign-off's parasitics, how many test enables ``scan_en``
reaches with their worst setup and hold, and every SRAM pin's check against
its library value with the worst setup and hold. ``make
test-scan-sram-timing`` runs it with ``scan_en`` held at 1 in ``shift`` and
the check derates taken off, and sees it fail. On release 1.4's layout,
with the repaired constraints::

    func   SS     sram_check_derate  pass   check over library value 1.1000 to 1.1000 at 954 pins, 1.1 expected
    func   SS     sram_setup         pass   94.18 ps at u_tile_bank1.u_macro/addr_in[7]
    func   FF     sram_hold          pass   26.07 ps at u_tile_bank3.u_macro/addr_in[7], 6 ps margin
    shift  SS     scan_en_reach      pass   8658 of 8658 test enables timed from scan_en
    shift  SS     scan_en_setup      pass   4237.37 ps at u_tile_port.input_data_q[65]$_DFF_P_/SE
    shift  FF     scan_en_hold       pass   19.58 ps at u_transform.gen_row[1].gen_column[0].product_carry_1[16]$_DFF_P_/SE, 6 ps margin
    SCAN SRAM TIMING PASS

and without them::

    func   SS     sram_check_derate  fail   check over library value 1.0000 to 1.0000 at 954 pins, 1.1 expected
    func   SS     sram_setup         pass   99.18 ps at u_tile_bank1.u_macro/addr_in[7]
    func   FF     sram_hold          pass   31.07 ps at u_tile_bank3.u_macro/addr_in[7], 6 ps margin
    shift  SS     scan_en_reach      fail   0 of 8658 test enables timed from scan_en
    shift  SS     scan_en_setup      fail   no path from scan_en
    SCAN SRAM TIMING FAIL

Sign-off
--------

``make signoff``'s sign-off run failed only the record, on two figures that
the constraint repairs move, and passed every other check::

    PASS  slack        36 of 36 items passed, 182 s
    PASS  crossings    11 of 11 items passed, 148 s
    PASS  gatesim      24 of 24 items passed, 614 s
    FAIL  record       14 of 16 items passed, 0 s
            fail exceptions: 11, recorded as 12 (within 0.02)
            fail timed_endpoints: 45060, recorded as 36324 (within 726)
    figures: ... synth_cells=78460 cell_area_um2=11920 wire_length_um=4.1847e+05 power_mw=58.675 period_ns=0.909 setup_slack_ns=0.010558 hold_slack_ns=0.003525 ...
    SIGNOFF FAIL ele (not signed off): 28 passed; failed: record

The 8,736 more timed endpoints are the test enables that ``scan_en`` now
reaches in ``shift``. Counted by hand, release 1.4's constraint files hold
eight exceptions (six in the shared file, two in ``func``) and four case
analyses (two in each mode), twelve together, and main's one case analysis
fewer. The check appears to count case analyses with the exceptions, so the
one that went is taken to be the case analysis on ``scan_en`` in ``shift``;
the check's own list was not read. The record was not renewed from this run, because the
run misses the hold margin below; ``runs/signoff.csv`` stays release 1.4's.

From the hold step's log, before and after its threshold voltage swaps::

    ECO extracted, before the threshold voltage swaps
      func slow: worst setup 16.97 ps, worst hold 23.00 ps
      func fast: worst setup 125.47 ps, worst hold 0.88 ps
    ECO all: 174 hold endpoints left under 15 ps
    ECO leaves round 1, together, 5 leaves taken back: setup 10.9 to 6.4 ps, hold 3.3 to 5.3 ps, endpoints under 8 ps 32 to 14
    ECO after the threshold voltage swaps
      func slow: worst setup 10.57 ps, worst hold 23.00 ps
      func fast: worst setup 121.56 ps, worst hold 3.53 ps
    ECO: 492 data path cells one threshold voltage step slower, 0 SRAM clock cells one step faster, 1 register clock leaf steps faster

The tile port's input registers bind both ways, as in release 1.4, but from
a worse start: the routed design came to the step with +0.88 ps of hold at
FF where release 1.4's had +4.04 ps, and global routing's hold repair had
already stopped at +3.83 ps against release 1.4's +6.25 ps, with 870 hold
buffers against 544. Taking the tile port's clock leaves one step faster
would have raised hold to +5.3 ps but dropped setup at SS to +6.4 ps, under
the step's 10 ps floor, so the step took them back. Worst paths from
sign-off's ``sta.tsv``::

     func  SS setup     10.6  tile_data[98] -> u_tile_port.input_data_q[98]$_DFF_P_/D
     func  SS setup     10.6  tile_data[37] -> u_tile_port.input_data_q[37]$_DFF_P_/D
     func  FF hold       3.5  tile_data[100] -> u_tile_port.input_data_q[100]$_DFF_P_/D
     func  FF hold       4.4  tile_data[13] -> u_tile_port.input_data_q[13]$_DFF_P_/D
     func  FF hold       5.5  tile_data[3] -> u_tile_port.input_data_q[3]$_DFF_P_/D
     shift SS setup    193.9  u_ring.u_bridge.held_address[1]$_DFF_P_/QN -> u_ring.u_bridge.held_read_data[2]$_SDFF_PP0_/D

Before and after
----------------

Own checks and views on run 39's final database, from the same ``make
signoff`` log: scan shift and scan capture pass (8,522 scan flops, the
fifteen new ones included), the reset simulation passes on the RTL and both
netlists, SLVT 7.83%, ``clk_core`` skew 15.4 ps at SS and 22.4 ps at FF,
unshared variation 11.0 and 5.2 ps, insertion delay 329.5 ps, ``MACRO CLOCK
CHECK PASS 6 of 6``, ``SCAN SRAM TIMING PASS`` (below), ``VIEWS CHECK
PASS`` (713 items, models within 0.49 ps), ``make test-check-views`` and
``make test-scan-sram-timing`` pass, the hold step's correlation passes 80
of 80, and read at 1000 ps setup at SS is +101.6 ps and the workload takes
55.025 mW (``make power-1000``). ``make signoff`` ended with an error only
because its sign-off run failed the record. The hand-off shift
SDCs carry the ``scan_en`` budget without a case analysis.
``layout_run_39.png`` is ``make picture`` on run 39's final database.

::

    func   SS     sram_setup         pass   120.61 ps at u_seg_ram.u_macro/ce_in
    func   FF     sram_hold          pass   34.72 ps at u_tile_bank0.u_macro/addr_in[4], 6 ps margin
    shift  SS     scan_en_reach      pass   8674 of 8674 test enables timed from scan_en
    shift  SS     scan_en_setup      pass   4164.84 ps at gen_lane[0].u_lane.normal_x_14[9]$_DFF_P_/SE
    shift  FF     scan_en_hold       pass   29.88 ps at u_transform.gen_row[2].gen_column[0].product_sum_1[15]$_DFF_P_/SE, 6 ps margin

======================================= ================= =================
Figure                                  Release 1.4       Run 39
======================================= ================= =================
Synthesised cells                       77,880            78,460
Placed cells                            85,667            86,416
Scan flops                              8,507             8,522
Setup at SS, ``func``                   +11.6 ps          +10.6 ps
Setup at SS, ``func``, at 1000 ps       +102.6 ps         +101.6 ps
Setup at SS, ``shift``                  +244.2 ps         +193.9 ps
Hold at FF, both modes                  +6.3 ps           +3.5 ps (margin 6)
Hold at TT / SS                         +19.3 / +21.7 ps  +16.2 / +23.0 ps
Workload power at 1.1 GHz               58.54 mW          58.67 mW
Workload power at 1.0 GHz               54.90 mW          55.03 mW
``clk_core`` insertion delay at SS      337.6 ps          329.5 ps
Register skew at SS / FF                23.1 / 23.2 ps    15.4 / 22.4 ps
Wire length                             412,046 um        418,472 um
Timed endpoints (sign-off)              36,324            45,060
======================================= ================= =================

Not run or left open
--------------------

- Hold at FF is +3.5 ps on ``tile_data[100]`` and under 6 ps on five
  ``tile_data`` inputs, so run 39 misses the margin for flat timing at a
  top that release 1.4 keeps (+6.3 ps). Why global routing's hold repair and
  the routed design start worse here than in release 1.4 was not found. The
  thread count is not the cause: the same commit run again on ten threads up
  to global routing (run 40, 12:55 to 13:39) repeated run 39's tree stage
  (setup +5.7 ps, hold +8.8 ps) and global routing (hold repair stopped at
  +3.831 ps with 870 buffers, 86,416 cells) exactly. That leaves the RTL
  repairs and the SRAM check derate, which asks more hold at the SRAM pins
  in every stage. A layout that keeps the margin is the open step.
- The record was not renewed, and no clean-clone release check was run.
- The bench ran the new tests on the RTL and, in sign-off's gate-level
  runs, on run 39's synthesised and final netlists.
- In its one finishing cycle under reset the node also takes any other data
  beat at its input. Only traffic that breaks the ring reset rule puts one
  there, and that beat is then dropped with the forward buffer or loaded
  into the bridge's held write data while the bridge is idle, which no port
  shows. This was reasoned through, not simulated.
