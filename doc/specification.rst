Wismar-ELE specification
========================

Wismar-ELE scores particle poses against the current camera frame. For every
particle and every map segment it moves the segment into the camera frame,
projects evenly spaced samples of it into the image, reads the edge distance
tile at each sample, and adds a clipped squared distance and an orientation
penalty to the particle's score. It is one flat hard macro on ASAP7 with six
SRAM macros, to be closed at 1.1 GHz (and read at 1.0 GHz) at SS, 0.63 V,
100 C with 5% OCV and held at FF. What is seen at the ports and registers is given in
*Wismar-ELE interface*.

Data flow
---------

The SoC first streams the tile into the four tile banks and the poses and
segments into the pose and segment buffers, then writes ``CTRL.START``. The
sequencer walks the particles and, for each, the segments. Every
(particle, segment) pair is one job for the transform unit, which moves both
endpoints into the camera frame and forms the first sample and the step
between samples. The transform unit passes each pair to the broadcast through
a four-entry pair queue. The broadcast stage cuts each pair into groups of
``LANES`` consecutive samples and hands them to the lanes, one group a cycle. Each lane
projects its sample into the image, reads the tile word that holds the pixel,
and scores it. The accumulator adds the lanes' terms into the particle's
24-bit score, and the particle's score goes into the score FIFO after its last
segment.

============================ =============================================================
Unit                         Work
============================ =============================================================
load port                    unpacks load records, writes pose and segment words whole
pose buffer                  ``fakeram7_64x256``, one particle a word
segment buffer               ``fakeram_256x128``, one segment a word
sequencer                    walks particles and segments, prefetches pose and segment
transform unit               R·P + t for both endpoints, step and first sample
pair queue                   four entries between the transform unit and the broadcast
broadcast                    groups of ``LANES`` samples, never two segments in one group
projection lane (``LANES``)  sample point, reciprocal depth, lens, intrinsics, pixel
bank arbiter and stall       one read per bank a cycle, shared words, served mask, stall
tile banks                   four ``fakeram_256x128``, one tile
read buffer                  two entries per lane, catches read data across stalls
scoring                      direction bin, clipped squared distance, mismatch penalty
accumulator and score FIFO   24-bit saturating sum per particle, eight-entry FIFO
tile port                    tile stream to the banks, never held by the stall
ring node and bridge         ring traffic in ``clk_ring``, registers in ``clk_core``
register file                configuration and status
============================ =============================================================

Rates
-----

A lane projects one sample a cycle, so a group of ``LANES`` samples leaves
the broadcast every cycle while nothing stalls. The transform unit shares nine
multipliers between the two endpoints and accepts one pair every two cycles.
A pair of ``n`` samples occupies the lanes for ``ceil(n / LANES)`` cycles, so
with two lanes pairs of 2 and 4 samples are limited by the transform unit and
pairs of 8 and 16 by the lanes. A pair takes one of four credits when it
enters the transform unit and gives it back when the broadcast takes it from
the queue, so the four entries include the pairs inside the transform unit and
short pairs behind a long one catch up only in part (with two lanes, pairs of
2, 2, 2, 2 and 16 samples take 16 cycles where the lanes need 12).

The workload mix used for the rate figure is 10% 2-sample, 30% 4-sample, 40%
8-sample and 20% 16-sample segments (26, 77, 102 and 51 of the 256), 7.78
samples a segment on average. With two lanes this takes 3.89 lane cycles
against at least 2 transform cycles per pair, so the ideal rate is 2.0
samples a cycle. Bank conflicts, off-tile samples (which
cost nothing but a lane slot) and the per-particle overhead of the sequencer
take it down. The reference model estimates the rate for a lane count and a
bank hash, and the largest conflict rate that still gives 1.6 samples a cycle
(``python3 model/ele_model.py rate``).

Scoring arithmetic
------------------

Every product is truncated: ``a >> k`` is an arithmetic shift right, which
rounds toward minus infinity. ``sat16(x)`` clamps ``x`` to -32768..32767.
Widths are large enough that no step overflows for any input; the reference
model checks this.

Transform, for each endpoint ``P`` of the segment, with ``R`` and ``t`` from
the particle's pose::

    C[i] = sum over j of ((R[i][j] * P[j]) >> 10)  +  (t[i] << 4)

``C`` is the endpoint in the camera frame in centimetres with four fraction
bits (Q4). With ``lg`` the sample count code plus 1 and ``n = 1 << lg``::

    D[i] = C1[i] - C0[i]
    S[i] = D[i] >> lg                # step, Q4
    A[i] = C0[i] + (S[i] >> 1)       # first sample, half a step in

Sample ``j``, for ``j`` from 0 to ``n - 1``, lies at ``Q = A + j * S``, with
``X, Y, Z`` its components.

Reciprocal depth. A sample is *behind* when ``Z < (Z_NEAR << 4)``. Otherwise
``Z`` is at least 16. With ``lz`` the position of its leading one (4 to 21,
since a sample lies between its endpoints)::

    M   = (Z << (15 - lz))  if lz <= 15  else  (Z >> (lz - 15))   # 2^15 .. 2^16 - 1
    idx = (M >> 9) & 63
    Y0  = SEED[idx] = floor(2^23 / (129 + 2 * idx))
    T   = (M * Y0) >> 15
    Y1  = (Y0 * ((1 << 17) - T)) >> 16
    XN  = sat16((X * Y1) >> (lz + 2))      # x / z, Q2.14
    YN  = sat16((Y * Y1) >> (lz + 2))

Lens. A sample is *wide* when ``R2 > R2_MAX``. ``R2_MAX`` must lie below the
lens model's turning point, where the distorted radius stops growing
(``1 / (3 |K1|)`` when ``K2`` is 0); otherwise a sample far off axis can fold
back onto the tile. For a sample that is not wide, ``R2`` fits 16 bits, so
``R4`` may be computed from ``R2`` clamped to 16 bits::

    R2 = (XN * XN + YN * YN) >> 14
    R4 = (R2 * R2) >> 14
    L  = (1 << 14) + ((K1 * R2) >> 14) + ((K2 * R4) >> 14)
    XD = (XN * L) >> 14
    YD = (YN * L) >> 14

Intrinsics and rounding half up::

    U = ((FX * XD) >> 14) + CX             # Q6 pixels
    V = ((FY * YD) >> 14) + CY
    u = (U + 32) >> 6
    v = (V + 32) >> 6

A sample is *on the tile* when it is neither behind nor wide and
``0 <= u <= 127`` and ``0 <= v <= 63``. Only then is the tile read. For a
sample off the tile the values after the test that fails are of no
consequence, and the hardware may compute anything there.

Direction bin. The image direction of sample ``j`` is
``(du, dv) = (u_j - u_k, v_j - v_k)`` against its neighbour ``k``, which is
sample ``j - 1``, and sample 1 for sample 0. The direction is *known* when the
sample and its neighbour are both on the tile and ``(du, dv)`` is not
``(0, 0)``. It is binned into eight bins of about 22.5 degrees over 0 to 180
degrees, exactly by the rule below (53/128 stands for tan 22.5 degrees), and
the tile's orientation bins are defined the same way::

    if dv < 0 or (dv == 0 and du < 0): du, dv = -du, -dv
    a = |du|, b = dv
    q = 0 if 128*b < 53*a  else 1 if b < a  else 2 if 53*b < 128*a  else 3
    bin = q if du >= 0 else 7 - q

Score. For a sample on the tile with pixel ``(d, pb, conf)``::

    term = min(d * d, CLIP) + (PENALTY if mismatch else 0)
    mismatch = known and conf >= CONF_MIN and circular distance(bin, pb) >= 2

The circular distance of two bins is ``min((a - b) mod 8, (b - a) mod 8)``. A
sample off the tile adds ``CLIP + PENALTY`` and reads nothing. A particle's
score is the sum of the terms of all its samples over all segments, limited to
``2^24 - 1``. Because every term is non-negative, the order of the sum does not
change the result.

Pipeline and stall
------------------

The pipeline runs from the sequencer through the transform unit, the pair
queue, the broadcast register, the lanes, the bank read, the read buffer,
scoring and the accumulator. One stall signal holds all of these stages at
once. It is raised by

* a bank conflict: two unserved lanes of the read stage ask for different
  words of one bank;
* a tile write: the tile port writes a bank in this cycle;
* a full score FIFO, when the accumulator stage holds the last group of a
  particle.

The stall is formed from flops only: the lanes' registered bank and word
requests, the registered per-lane served mask, the registered tile write
request and a registered FIFO-full flag. Lanes that ask for one word share
the read. On a conflict the lowest-numbered unserved lane of each bank is
served, together with every lane that asks for the same word, the served lanes
are marked in the mask, and the rest retry in the stalled cycle. A conflict
among ``L`` lanes therefore costs at most ``L - 1`` cycles. In a cycle
stalled by a tile write or by the FIFO no read issues. What raises the stall
is never held by it: the tile write stage and the FIFO's read side run on.

The stall drives clock gate enables only, never a hold mux on a flop. Its
decision logic is copied once per region (each lane, the transform unit and
sequencer, the read stage and the accumulator), so that no single net reaches
every gate. Each copy is kept through synthesis as its own module instance.
The stall is forced low while the synchronised core reset is asserted, and
every clock gate's enable includes the reset, so a stalled stage still
resets.

A fakeram gives read data in the cycle after the access and an unknown value
afterwards. Each lane has a two-entry read buffer with valid bits. The lane's
returning word is written into it in the cycle it returns, unless the
scoring stage takes it directly in that cycle, and an entry is drained when
the scoring stage advances. A group in the scoring stage uses the buffer head
if the buffer holds an entry and the returning word otherwise. At most two
entries are ever held: the group in the scoring stage, and the next group,
whose lanes can be served during a stall.

Neighbour pixel. Lane ``k`` takes its neighbour's pixel coordinates from lane
``k - 1`` in the same stage. Lane 0 takes them from the last lane of the
previous group of the same segment, held in a register, and in the first group
of a segment from lane 1 of the same group. So ``LANES`` is at least 2.

Memories
--------

=================== ================== =============== ==========================================
Instance            Macro              Size (um)       Contents
=================== ================== =============== ==========================================
``u_pose_ram``      fakeram7_64x256    33.25 x 46.80   one pose a word, particle index as address
``u_seg_ram``       fakeram_256x128    16.72 x 84.00   one segment a word, segment index as address
``u_tile_bank0..3`` fakeram_256x128    16.72 x 84.00   one tile, a quarter each
=================== ================== =============== ==========================================

Each macro sits behind a wrapper (``ele_sram_64x256``, ``ele_sram_256x128``)
whose chip enable is held off while ``test_mode`` is high, for the whole scan
test: a capture cycle after a shift starts from shifted write enables and
addresses, and the domain's reset clears the write enable registers only a
cycle or two later, so only ``test_mode`` keeps every capture cycle from
writing. The kit's model of
``fakeram_256x128`` ORs a write into the old word, and the kit ships no model
of ``fakeram7_64x256``, so we keep our own models of both in ``tb/sram/``: a
write replaces the word, a read returns the old word in the next cycle, and
the read data is unknown after a cycle without chip enable. Both macros have
typical Liberty views only, so the constraints derate their delays and their
setup and hold checks by 10%.

Each wrapper also holds the macro's own clock gate, whose enable is the
macro's chip enable or the core reset. A macro's clock pin takes 1.345 pJ on
every edge, enabled or not, so an ungated macro costs about 2.7 mW at 1 GHz,
while the workload enables the tile banks in about 30% of cycles, the segment
buffer in 25% and the pose buffer in 0.2%. The gate's enable comes from the
same decisions that drive the chip enable, so a macro is clocked exactly in
the cycles that read or write it, and in reset. In the test modes the chip
enable stays low, and the gate opens for shift like every other gate. Note
that the models in ``tb/sram/`` then see no edge in an idle cycle, so a read
after an idle cycle returns the last word instead of an unknown value, and
simulation no longer shows a lane that uses read data a cycle late.

Tile words are spread over the banks by a hash of the word column
``wc = u >> 3`` and the row ``r = v``::

    bank    = wc[1:0] XOR r[1:0]
    address = {r[5:0], wc[3:2]}

Horizontally and vertically neighbouring words lie in different banks, so
lanes on nearby samples of one segment seldom meet in a bank. The reference
model compared five hashes on the workload frames (``runs/sizing.rst``). With
two lanes this one stalls 0.43% of groups, where a plain column hash stalls
26% because vertical edges keep neighbouring samples in one word column.

Clocks and resets
-----------------

``clk_core`` enters at the middle of the south edge and clocks everything but
the ring node and the ring half of the register bridge, which run on
``clk_ring`` from the north edge. The two clocks are asynchronous. The only
crossing is the register bridge: a request level and an acknowledge level,
each through a two-flop synchroniser, with the address, write data, read data
and status held stable in registers while the levels are up. The core half
also sees the ring's reset through a synchroniser, and is cleared only while
both domains are in reset. The constraints bound every crossing path with
``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period and cut its
hold check, because the synchronisers make hold meaningless there. The bound
from the held registers ends on every endpoint of the capturing clock, clock
gate enables and SRAM pins included. The held address also decodes into the
configuration registers' clock gate enables, and a bound that ended on the
registers alone left those paths timed as ordinary paths between the two
clocks, whose window follows the two periods (at 1000 and 4000 ps it happened
to equal one ``clk_core`` period, at 909 and 4000 ps there is none).

The block comes in two speed grades from one layout. It is signed off at the
1.1 GHz grade, a ``clk_core`` period of 909 ps, and the same database is also
timed at 1000 ps for the 1.0 GHz grade. The period is set once, as
``clk_core``'s ``period_ns`` and ``target_ns`` in ``design.json``. Synthesis,
the flow, both constraint files and every timing session outside the flow
read it from there, and every bound of one ``clk_core`` period follows it.
The port budgets are times on the SoC's wires and stay as they are.

Each reset input passes through a two-flop synchroniser and then acts as a
synchronous reset of its domain. Scan flops have no asynchronous reset, and a
synchronous reset keeps every flop scannable. In ``test_mode`` the reset input
bypasses the synchroniser so that the tester controls it.

Scan and clock gating
---------------------

Every register group with an enable is clocked through an ``ele_clock_gate``
instance, which wraps the kit's integrated clock gate. The enable of every
group that resets includes its reset (enable = load or reset), so a stalled
stage still resets. Two groups are the exceptions: the bridge's held access
registers have no reset, and the core half of the bridge resets only while
both domains are in reset.
We do not use synthesis's clock gating, because it drops a synchronous reset
that outranks the enable. The gate's test enable is ``scan_en``: gates open
for shift and follow their functional enable in capture, so a fault on an
enable (the stall's among them) reaches the flops behind the gate.

Flops are synthesised as ``DFFHQN`` and swapped to ``SDFH`` scan flops by our
own script after the floorplan. Sixteen chains are stitched by location after
global placement: chains 0 to 14 hold the ``clk_core`` flops, balanced, and
chain 15 the ``clk_ring`` flops, so no chain mixes clocks. Once the clock
tree is built, each ``clk_core`` chain is reordered inside its band so that
the flops of one clock leaf follow each other, which keeps most scan links
on one leaf and free of hold buffers. No chain ends on a synchroniser's first
stage.

Clock trees
-----------

Each clock gets one tree from its pin, built after placement with the wire
estimate of M5. The clock gates are sinks of the upper tree and drive trees
of their own. The tree builder balances those gated trees against the
ungated registers only coarsely, so the registers of one clock came out up to
75 ps apart, and it would put the six SRAMs on a macro tree of their own. The
clock pins of the SRAMs' own clock gates therefore leave the clock net while
the tree is built, and the tree is finished by our own script in four steps:

#. Leaves whose registers spread over more than 30 um along either axis are
   halved until every group fits, each group with a copy of the leaf buffer
   at its middle. Every leaf buffer then sits at the middle of its registers,
   which keeps the clock edge at every register within the sign-off slew
   limit. The leaves of the tile inputs' registers, whose parent stood some
   70 um away, get a buffer of their own among them. Their clock then has
   cell delay where it had wire delay, which changes little between SS and
   FF, so those registers stay at the same place against the mean arrival at
   both corners.
#. The tree builder sometimes hangs a clock gate at the end of its own
   delay chain, so that the gate's registers come out later than nearly all
   others and would set the common target below. A gate whose registers are
   more than 5 ps later than 95% of all registers therefore moves up its
   chain to the net that arrives earlier by the difference. The move is
   measured again and repeated up to four times, because the new net is
   longer or busier than the estimate assumes. Tree buffers left with no
   register below them are taken out with their dummy loads.
#. Each SRAM's clock gate is placed just outside the macro's pin edge, with
   a buffer of its own beside it, fed by a tap buffer on the nearest ungated
   tree net that arrives at least 40 ps ahead of the registers.
#. Every branch is delayed up to a common target, the arrival that all but
   1% of the registers meet after the build. Delay cells go in front of the
   highest tree cell whose whole branch is early, and what is left below the
   smallest delay cell is trimmed by stepping a leaf buffer's threshold
   voltage. A leaf that is later than the target steps to SLVT.

Port budgets are read again against the finished tree before timing repair.
They count from the mean clock arrival at the domain's registers. After
detailed routing the hold step names one register near the mean for each
clock, and every later session counts from it. Where that register is not
at the mean, every budget of its clock widens by the distance, ``-max``
later and ``-min`` earlier, so that none is looser than its limit at any
corner (``clk_ring``'s nearest register sat 0.84 ps before the mean at FF
in run 36).
The budget below allows 25 ps of skew between a launching and a capturing
register, and on top of it 15 ps of clock variation that the tree does not
share. The insertion delay of ``clk_core`` is held to 350 ps at SS, which the
SoC's tree must match.

The balancing target and the leaves' threshold voltage steps rest on the
placement estimate. After detailed routing, the hold step reads the
extracted design in both modes at SS and FF and takes a register leaf buffer
one threshold voltage step faster (RVT to LVT, LVT to SLVT) where its
registers stay under 8 ps of hold or arrive after 345 ps at SS, 5 ps inside
the insertion budget for the difference between the step's extraction and
sign-off's. A faster leaf clocks its registers earlier, which gains hold on
paths into them and lowers the insertion delay. The step is kept only if
the worst setup slack stays above the setup floor, the worst hold slack
does not fall while under 8 ps, and no more endpoints end up under 8 ps.
After routing, a path whose cells are all RVT already, such as a tile
input's hold buffers and input buffer, has no cell left to slow. So global
routing ends by putting a BUFx2 beside each register input that its hold
repair leaves under 12 ps, routing it, and giving it the flavour that best
balances the endpoint's hold excess over 12 ps against its setup excess over
10 ps. The 12 ps allow for global routing's estimate, which missed the
extracted hold at the tile inputs by up to 3 ps either way.

Stage budget
------------

A stage had 1,000 ps at SS when the pipeline was planned, at 1.0 GHz.
About 225 ps of that is fixed: clock to output of an ``SDFHx1`` scan flop
(87 ps), its setup (28 ps), 30 ps of setup
uncertainty, about 40 ps of the 5% derate, 15 ps of clock variation that the
tree does not share and 25 ps of skew. Placement adds 100 ps or more of wire
on a multiplier. That leaves a logic budget of 600 ps per stage at synthesis,
which holds one carry-propagate add of up to 24 bits with a 2:1 mux, or half
a multiply. Every multiplier therefore takes two stages (a carry-save tree
into a registered sum and carry pair, then the final add), a sum of three
products a third, and the seed lookup and its normalisation a stage each. The
lane has 22 stages from its input register to the bank request, and scoring
takes five more before the accumulator.

At the 1.1 GHz grade a stage has 909 ps, and the logic budget falls to about
510 ps. The stages stay as planned. The flow's own repair at 909 ps closes
every register-to-register stage after the clock tree stage. The tile
inputs, whose 650 ps outside budget leaves 259 ps inside, needed the two
changes of the clock trees and the shift hold repair below to reach +8.4 ps
at the tree stage (``runs/grade_trial.rst``). At sign-off they are the worst
paths of the block, +11.6 ps of setup at SS and +6.3 ps of hold at FF (run
37, ``runs/grade_run_37.rst``), and on main's layout +11.0 ps and
+10.3 ps (run 42, ``runs/repair_run_42.rst``).

Floorplan
---------

The core is a 3:2 rectangle sized at the floorplan so that cells, tap cells
and macros fill 54% of it. The floorplan script takes the cell area from the
synthesised netlist, counts every flop at the area of its scan flop and adds
an estimate of the taps. With the current RTL that is about 10,800 um2 of
cells, 190 um2 of taps and 8,578 um2 of macros, so the core is about
233 x 156 um, and the die adds 2.16 um on each side. The height is a multiple
of 2.16 um, which puts every macro edge that is flush with the core on both
the row grid and the M4 track grid. The outline will be frozen with the RTL.

================ ================= ============ ==========================
Macro            Place             Orientation  Pin edge faces
================ ================= ============ ==========================
u_tile_bank0..3  north, from west  MY           east, into a 10 um channel
u_pose_ram       north-east        R0           west
u_seg_ram        south-east        R0           west
================ ================= ============ ==========================

The tile port sits at the west edge below the tile banks, so the write bus
runs up the channels. The lanes sit east of and below the banks, the transform
unit and sequencer between the lanes and the east macros. Every macro keeps a
2 um halo free of rows, and the three channels between the tile banks carry
soft placement blockages, so repair buffers can still reach the bank pins.

=================================== ====== ==========================================
Ports                               Edge   Place
=================================== ====== ==========================================
tile_*                              west   below the tile banks
clk_core, rst_core_n                south  centre
score_*, then load_*                south  from the centre to the segment buffer
ring_*, clk_ring, rst_ring_n        north  between the tile banks and the pose buffer
scan_*, test_mode                   east   between the segment and pose buffers
=================================== ====== ==========================================

Signal pins are on M4 and M5, and signals route on M2 to M7.

Constraints
-----------

The constraints are written in ps and fF, one file per mode with a shared
part, arranged by clock and then by interface. Port delays count from the mean
clock arrival at the registers.

====== ========= ======== =========== ================================
Mode   Clock     Period   Uncertainty Port delays, in and out
====== ========= ======== =========== ================================
func   clk_core  909 ps   30 / 8 ps   tile 650, load 450, score 500 ps
func   clk_ring  4000 ps  120 / 8 ps  ring 1600 ps
shift  both      10000 ps as in func  every port 3000 ps
====== ========= ======== =========== ================================

The 1.0 GHz grade is read with ``clk_core`` at 1000 ps and everything else
unchanged. Other ports get half of their clock's period in ``func``, rounded
up to the picosecond. ``scan_en`` and
``test_mode`` are constrained on ``clk_core`` alone, so that a ``clk_ring``
launch is never paired with a ``clk_core`` capture. In ``func`` both are held
at 0 by case analysis. In ``shift`` ``test_mode`` is held at 1 and ``scan_en``
is timed as data at 100 MHz, up to the SE pins of every scan flop and clock
gate. The flow reads the ``func``
file with ``scan_en`` left free, so that hold repair also sees the shift
paths, and with its setup cut, because ``scan_en`` never changes between
``clk_core`` edges in functional operation and the ``shift`` file times it at
100 MHz. Paths that only the
test modes open, such as a reset port into its synchroniser under
``test_mode``, get a hold repair of their own with the ``shift`` file after
the clock tree stage. That repair leaves out the stream and ring inputs' D
pins, whose hold is the same in both modes and is fixed by the functional
repairs within the setup they leave. Repaired again in ``shift``, free of
that setup, it cost the tile inputs 34 ps of setup at 909 ps. Every input is driven
by ``BUFx4_ASAP7_75t_L``, every output loads 5 fF, cells and nets are derated
by 5%, and the typical-only SRAM views by 10%, their setup and hold checks
included. There are no clock groups, no multicycle paths and no blanket false
paths.

The tile stream leaves 350 ps inside the block in each direction:
``tile_data`` goes pin to flop and ``tile_ready`` flop to pin. ``score_ready``
has 500 ps to reach the output register's clock gate enable and the FIFO read
pointer.

Power grid
----------

============ ======== ========== ====================================
Layer        Width    Pitch      Use
============ ======== ========== ====================================
M1, M2       0.018    0.54       followpin rails
M5           0.12     5.4        straps, also over the macros
M6           0.288    5.4        straps
M7           0.544    10.8       straps
M8, M9       1.6      21.6       straps, M9 carries the supply pins
============ ======== ========== ====================================

Widths and pitches are in um. Each macro joins the grid from its M4 supply
pins through M5 straps of its own. The V6 cuts between M6 and M7 use cut
pitches of 0.34 um across the M7 strap and 0.08 um along it, and the V8 cuts
between M8 and M9 0.114 um, because the default via arrays break the cut
spacing rules there. The workload is estimated
at 40 to 70 mW with the six SRAMs counted at 3 mW each, about 2 W/mm2. The
static drop limit is 3% on each rail, judged from the SoC's landing points on
the M9 straps.

Power
-----

Sign-off measures the block's power on the testbench's workload run (two
frames back to back in ``func`` at TT, with ``clk_core`` at the grade's
period and ``clk_ring`` at 250 MHz), and counts each SRAM at 3 mW on top of its Liberty
power. Scan shift is not simulated, so ``make shift-power`` estimates it with
OpenSTA at 100 MHz on both clocks, with every clock gate open and random
shift data. The table gives release 1.3 (run 26):

=============== ========== ========== ============ ========== ============
Mode            Total      SRAMs      Clock tree   Registers  Logic and
                                      and gates               buffers
=============== ========== ========== ============ ========== ============
func, workload  54.9 mW    22.7 mW    10.2 mW      9.0 mW     12.9 mW
shift, estimate 29.7 to    20.4 mW    1.6 mW       2.0 mW     5.7 to
                43.1 mW                                       19.1 mW
=============== ========== ========== ============ ========== ============

The SRAM column includes the 18 mW that sign-off adds. Before the SRAMs had
clock gates of their own (release 1.2), the workload took 67.3 mW, 35.1 mW
of it in the SRAMs, because each SRAM clock pin drew 2.7 mW in every cycle.
The estimate for shift has two bounds, because OpenSTA adds up the changes
of every input of a gate as if none switched together. The lower bound
allows a logic output at most one change a cycle and so leaves out glitches.

Verification
------------

The testbench (``tb/ele_tb.sv``) is written from this specification and
*Wismar-ELE interface*, reads the cases that the reference model writes into
``tests/cases/``, and checks every score and every port rule in every cycle.

================== ==============================================================
Run                What it covers
================== ==============================================================
workload           two full frames back to back, rate figure, overwrite of pixel bits
backpressure       random gaps on the input streams and random ``score_ready``
conflicts          forced two- and three-lane bank conflicts, then tile-write and FIFO stalls
tile               tile rewritten during scoring, lone beat, new tile mid-frame, ``tile_last`` errors
edges              reversed and short segments, z = 0 crossings, far off axis, 2-sample segments, wide-angle lens
reset_core         minimum core reset with the FIFO full, a conflict pending and scores queued
reset_ring         minimum ring reset 3 to 8 cycles after a read, in mid-traffic and in each cycle of a bridge transfer
reset_both (x2)    both resets together, and a core reset in each cycle of a ring access
ring               busy answers, forwarded traffic around a response, every register, start timing
frame              configuration registers, frame size included, written during a frame
small              smoke run
================== ==============================================================
