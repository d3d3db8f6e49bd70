Wismar-ELE interface
====================

Wismar-ELE is seen by the SoC through three valid/ready streams in the
``clk_core`` domain, a register ring in the ``clk_ring`` domain, two resets
and the scan ports. This document gives everything that can be observed at
those ports. The arithmetic that turns a pose, a segment and a tile into a
score is given in the specification (*Wismar-ELE specification*, section
*Scoring arithmetic*), and the reference model in ``model/`` implements it
bit for bit.

Ports
-----

============== ===== ====== ========= ==========================================
Port           Dir   Width  Clock     Function
============== ===== ====== ========= ==========================================
clk_core       in    1                core clock, 1.1 GHz or 1.0 GHz grade
rst_core_n     in    1                core reset, active low, asynchronous input
clk_ring       in    1                ring clock, 250 MHz, asynchronous to clk_core
rst_ring_n     in    1                ring reset, active low, asynchronous input
tile_valid     in    1      clk_core  tile beat valid
tile_last      in    1      clk_core  last beat of a tile
tile_data      in    128    clk_core  one tile word (eight pixels)
tile_ready     out   1      clk_core  tile beat accepted
load_valid     in    1      clk_core  load beat valid
load_last      in    1      clk_core  last beat of a load record
load_data      in    64     clk_core  load beat
load_ready     out   1      clk_core  load beat accepted
score_valid    out   1      clk_core  score valid
score_data     out   32     clk_core  particle index and score
score_ready    in    1      clk_core  score accepted by the sink
ring_in_valid  in    1      clk_ring  ring beat valid
ring_in_data   in    16     clk_ring  ring beat
ring_out_valid out   1      clk_ring  ring beat valid
ring_out_data  out   16     clk_ring  ring beat
scan_en        in    1      both      scan shift enable
test_mode      in    1                held high for the whole scan test
scan_in        in    16     both      scan chain inputs (chain 15 on clk_ring)
scan_out       out   16     both      scan chain outputs
============== ===== ====== ========= ==========================================

A stream transfer happens on a rising edge of ``clk_core`` with valid and
ready both high. Every stream input is captured in a flop with no logic ahead
of it, and every stream output comes straight from a flop, with one exception:
``score_ready`` is used in the cycle it arrives (see `Score stream`_).
A source must hold valid and the data of a beat stable until the beat is
accepted. The block does the same on the score stream.

In functional mode ``scan_en`` and ``test_mode`` must be low. In the RTL the
scan outputs are tied low and the scan inputs are not read; the chains are
stitched in the layout (see `Scan`_).

Tile stream
-----------

A tile is 128 columns by 64 rows of 16-bit pixels, sent as 1,024 beats of
128 bits in raster order. Beat ``n`` carries word ``n``, which holds the
eight pixels of row ``n / 16`` and columns ``8 * (n % 16)`` to
``8 * (n % 16) + 7``. The pixel of column ``c`` sits at bits
``[16*(c%8)+15 : 16*(c%8)]`` of its word.

===== ============ ======================================================
Bits  Field        Meaning
===== ============ ======================================================
15:8  distance     distance to the nearest image edge, pixels, unsigned
7:5   orientation  orientation bin of that edge (see the specification)
4:0   confidence   confidence of the orientation, unsigned
===== ============ ======================================================

``tile_ready`` is high whenever the core domain is out of reset. A beat is
written to the tile banks in the second cycle after it is accepted, and the
write always takes its bank, so the tile stream never waits for the scoring
pipeline. A beat counter gives the word address. ``tile_last`` must be high
on beat 1,023 and low on every other beat. The tile ends, and the counter
returns to 0, on a beat with ``tile_last`` high or on beat 1,023, whichever
comes first. If the two do not coincide, ``STATUS.TILE_ERR`` is set.

The banks hold exactly one tile, so the SoC must send a frame's tile before
the frame's start and may send the next tile only after the frame's last score
has transferred. A beat accepted while a frame runs is still written, and
``STATUS.TILE_IN_FRAME`` is set, because the scores of that frame can then mix
old and new pixels. The bit is set when the beat is written to the banks
while ``STATUS.BUSY`` is high. A beat accepted one cycle before the start
therefore sets the bit, and beats accepted in the last two cycles of a frame
do not. A score computed from a sample read in the same cycle as a
write of the same word uses the new word: the write wins the bank and the read
is repeated in the next cycle.

Load stream
-----------

Poses and segments arrive as records of 64-bit beats. Each record is a header
beat followed by its payload, and ``load_last`` is high on the record's last
beat.

======= ======================================================================
Header  Meaning
======= ======================================================================
63:56   record kind: ``8'h01`` pose, ``8'h02`` segment
55:8    reserved, write 0
7:0     index: particle 0 to 63 (bits 5:0 used) or segment 0 to 255
======= ======================================================================

A pose record has four payload beats and a segment record two. Payload beat
``k`` (from 0) carries bits ``[64*k+63 : 64*k]`` of the memory word. The word
is written only when the record is complete, so a pose buffer word and a
segment buffer word are always written whole.

A pose word holds twelve signed 16-bit fields, field ``i`` at bits
``[16*i+15 : 16*i]``: the rotation terms ``r00 r01 r02 r10 r11 r12 r20 r21
r22`` (fields 0 to 8, Q2.14, row-major, so field 1 is ``r01``) and the
translation ``tx ty tz`` (fields 9 to 11, centimetres). Bits 255:192 are
reserved.

A segment word holds the two world endpoints ``P0 = (x0, y0, z0)`` and
``P1 = (x1, y1, z1)`` as signed 16-bit centimetres in fields 0 to 5, and the
sample count code in bits 97:96 (0, 1, 2, 3 for 2, 4, 8, 16 samples). Other
bits are reserved.

Length errors are handled as follows, and each sets ``STATUS.LOAD_ERR``:

* a header of an unknown kind is a record of one beat and writes nothing;
* ``load_last`` on a beat before the record's last ends the record there and
  writes nothing;
* a record's last beat without ``load_last`` still ends the record, and the
  word is written.

``load_ready`` is high exactly while the core domain is out of reset, no frame
runs (``STATUS.BUSY`` low) and the load port holds no beats from a start. It is
registered, so it falls in the cycle after ``STATUS.BUSY`` rises. Beats
accepted at the start and in the cycle after it
are held in the load port and unpacked only after the frame ends, so no memory
word is written during a frame. While the load port still holds such beats,
``load_ready`` stays low for up to two cycles after ``STATUS.BUSY`` falls. A start waits until no record is open and the last
word has been written (see `Frame control`_).

The records of the next frame may be offered only after the first score of
the current frame has transferred. The start of a frame travels through the
ring and the register bridge for about 20 ``clk_core`` cycles, and the engine
accepts records until it arrives. Records offered earlier would be accepted
and overwrite the current frame's poses and segments without any error. Once
the first score has transferred, ``STATUS.BUSY`` is high and ``load_ready``
holds the records until the frame ends.

Score stream
------------

At the end of each particle the engine writes one score into an eight-entry
FIFO, and the FIFO feeds the output register. Scores leave in particle order.

======= ==================================================
Bits    Field
======= ==================================================
31:30   0
29:24   particle index
23:0    score, unsigned, saturating at ``24'hFFFFFF``
======= ==================================================

``score_valid`` and ``score_data`` come from the output register.
``score_ready`` drives the output register's clock gate enable and the FIFO
read pointer directly, so a score is delivered exactly once and the next one
follows in the next cycle. The sink therefore has to present ``score_ready``
500 ps before the clock edge. When the FIFO is full, the pipeline stalls
only once the particle's last group reaches the accumulator, so a sink that
is slow for a few hundred cycles costs nothing.

Frame control
-------------

A frame is started by writing 1 to ``CTRL.START``. The start waits until no
load record is open and the last memory write has finished, then sets
``STATUS.BUSY``, copies the configuration registers into the pipeline and
scores every particle ``0`` to ``NUM_PART`` against every segment ``0`` to
``NUM_SEG``. ``STATUS.BUSY`` rises at the ``clk_core`` edge after the one at
which the ``CTRL.START`` write is performed, unless the start waits for the
load port. ``STATUS.BUSY`` falls, and ``FRAME_COUNT`` increments, when the
last particle's score has entered the score FIFO. A start written while
``STATUS.BUSY`` is high is ignored and sets ``STATUS.START_ERR``. Registers
written during a frame take effect at the next start. A start written while an
earlier start still waits for the load port joins that start and does not
set ``STATUS.START_ERR``.

Registers
---------

Registers are 16 bits wide at 8-bit addresses, in the ``clk_core`` domain,
and are reached only through the register ring. An unlisted address reads 0
and ignores writes; its response status is still *done*.

====== ============ ====== ========== =============================================
Addr   Name         Access Reset      Function
====== ============ ====== ========== =============================================
0x00   CTRL         W      0          bit 0 START (reads 0)
0x01   STATUS       R/W1C  0          see below
0x02   FRAME_COUNT  R      0          frames completed, wraps
0x03   ID           R      0x0E1E     block identifier
0x04   NUM_PART     R/W    63         bits 5:0, particles per frame minus 1
0x05   NUM_SEG      R/W    255        bits 7:0, segments per frame minus 1
0x06   Z_NEAR       R/W    10         nearest depth scored, cm, unsigned; 0 is stored as 1
0x07   R2_MAX       R/W    0x4000     largest r squared scored, Q2.14, unsigned
0x08   K1           R/W    0          first radial coefficient, Q2.14, signed
0x09   K2           R/W    0          second radial coefficient, Q2.14, signed
0x0A   FX           R/W    6400       horizontal focal length, pixels, Q10.6, unsigned
0x0B   FY           R/W    6400       vertical focal length, pixels, Q10.6, unsigned
0x0C   CX           R/W    4096       principal point column, pixels, Q10.6, signed
0x0D   CY           R/W    2048       principal point row, pixels, Q10.6, signed
0x0E   CLIP         R/W    400        largest distance term per sample, unsigned
0x0F   PENALTY      R/W    100        orientation mismatch penalty, unsigned
0x10   CONF_MIN     R/W    8          bits 4:0, least confidence that is compared
====== ============ ====== ========== =============================================

Unused bits of NUM_PART, NUM_SEG and CONF_MIN read 0.

==== =============== ==========================================================================
Bit  STATUS field    Meaning
==== =============== ==========================================================================
0    BUSY            a frame runs (read only)
1    TILE_IN_FRAME   a tile beat was written to the banks while BUSY was high (sticky)
2    TILE_ERR        ``tile_last`` and beat 1,023 did not coincide (sticky)
3    LOAD_ERR        a load record had a length error (sticky)
4    START_ERR       a start was written while BUSY was high (sticky)
5    LOAD_OPEN       a load record is open (read only), that is, its header has been unpacked
                     and its last beat not yet (beats held over a frame count once unpacked)
==== =============== ==========================================================================

Writing 1 to a sticky bit clears it. A sticky event in the same cycle as the
clearing write sets the bit again.

Register ring
-------------

The ring is a daisy chain of 16-bit beats with a valid and no ready. Every
message is two beats on consecutive ``clk_ring`` cycles: a header and a data
beat. The first valid beat after the ring leaves reset, and the first valid
beat after each complete message, is a header.

====== ========== ===========================================================
Bits   Field      Meaning
====== ========== ===========================================================
15:12  node       ring node address; this block answers to ``RING_NODE``
11     write      1 for a write, 0 for a read
10     response   0 in an access, 1 in a response
9:8    status     in a response: 0 done, 1 busy, 2 core in reset; 0 in an access
7:0    address    register address
====== ========== ===========================================================

A response, *busy* answers included, carries ``RING_NODE`` and the write bit
and address of its access. The data beat of a write access carries the write
data, and that of a read response the read data. It is 0 in read accesses and
write responses. ``RING_NODE`` is a parameter of the top, 4'd5 by default.

The node forwards every message that is not an access to ``RING_NODE``,
unchanged, responses to ``RING_NODE`` included. Forwarding takes two
``clk_ring`` cycles from ``ring_in`` to ``ring_out``, plus the time that its
beats spend in the forward buffer.

An access to ``RING_NODE`` is taken off the ring. If the register bridge is
idle, the access is performed in the ``clk_core`` domain and its response is
sent later. If the bridge is still busy with an earlier access, the access is
not performed: it is turned into a response with status *busy* in its own
slot and forwarded like other traffic. If the core domain is in reset, the
bridge answers with status *core in reset* and performs nothing.

A response from the bridge is sent as soon as the forward buffer is empty and
the ring input is at a message boundary. While its two beats leave, incoming
beats go into the forward buffer, which is two beats deep. The buffer drains
in every cycle in which no beat is appended to it, that is, in idle input
cycles and in the slots of accesses taken off the ring. Beats are never
dropped, and every message leaves in the order in which it arrived, with the
bridge response placed between two messages. The two slots of the taken
access drain the forward buffer, so the buffer is always empty when a
response is ready, and the response leaves at the next message boundary, at
most one cycle later. The master needs no idle beats for it.

A read of a register returns the value it holds when the ``clk_core`` domain
performs the access. A response with status *busy* or *core in reset*, and
every write response, carries 0 in its data beat. At the rated clocks, the
header of an access's response reaches ``ring_out`` 6 ``clk_ring`` cycles
after the access's data beat at ``ring_in``, or 7 when the ``ring_in`` beat 4
cycles after that data beat is the data beat of another message. The bridge
performs an access whose header reaches ``ring_in`` 7 or more ``clk_ring``
cycles after the data beat of the last access that it took, and answers an
earlier one *busy*, whether that access's response left after 6 cycles or
after 7.

Resets
------

Each reset input passes through a two-flop synchroniser in its own domain
and then acts as a synchronous reset. The minimum lengths are:

=========== ===================== ===================== ============================================
Reset       Minimum, own clock    Minimum, other clock  What it must clear
=========== ===================== ===================== ============================================
rst_core_n  8 clk_core cycles     2 clk_ring cycles     synchroniser, every core pipeline stage
rst_ring_n  8 clk_ring cycles     32 clk_core cycles    synchroniser, ring node, the bridge handshake
=========== ===================== ===================== ============================================

Both clocks must run during a reset. At power-up both resets must be low
together for at least 8 ``clk_ring`` cycles, because the core half of the
register bridge is cleared only while both domains are in reset.

A core reset alone clears every register, counter, status bit, pipeline
stage, FIFO entry and the output register of the ``clk_core`` domain, and
aborts any frame. The tile, pose and segment memories keep their contents.
``tile_ready``, ``load_ready`` and ``score_valid`` are low from the third
``clk_core`` edge after ``rst_core_n`` falls until the third edge after it
rises. The first two edges fill the synchroniser and the third clears the
port registers. A tile or load beat accepted at that third edge is discarded
with the reset, and beats accepted before it are still processed. A load
record still open when the reset takes effect is dropped, and the next beat is
taken as a header, so the source starts the record again. Scores held
in the FIFO and the output register are lost. The ring keeps forwarding. An access that the core half of
the bridge sees while the core is in reset is answered with status
*core in reset* and performs nothing. An access that the core performed before
the reset keeps its data and gets status *done*.

A ring reset alone clears the ring node, its forward buffer and the ring half
of the bridge, and ``ring_out`` carries only whole messages through it. A
header on ``ring_out`` after the second ``clk_ring`` edge after ``rst_ring_n``
falls, from the bridge or forwarded, is followed by its data beat after the
third edge. Every other message inside the node is lost whole, and
``ring_out_valid`` is low from the fourth ``clk_ring`` edge after
``rst_ring_n`` falls until the third edge after it rises. Beats sampled from
the second edge after the fall up to the first edge after the rise are
ignored, apart from such a data beat, so no traffic may pass this node from
two ``clk_ring`` cycles before ``rst_ring_n`` falls, unless the whole ring is
reset together. An access whose response header has left the node is
answered. Any other access in flight is not answered. It is performed if its
request reached the core before the reset, and otherwise not, so the master
must read back to find out. After the reset the bridge stays busy
until the core half has dropped its acknowledge, and accesses in that window
get status *busy*. At the rated clocks this happens before the reset ends, so
the first access that the rules allow after the reset (*Wismar-ELE
integration notes*, Rules for the SoC) is performed. The core domain and a
running frame are not affected.

Scan
----

The block has full scan with 16 chains. Chains 0 to 14 hold the
``clk_core`` flops and chain 15 the ``clk_ring`` flops. Chains shift on the
rising edge of their clock while ``scan_en`` is high, at up to 100 MHz, with
``test_mode`` high. The scan flops have only an inverting output, so a chain
inverts each bit an odd or even number of times. The layout's scan chain list
gives each chain's length and inversion. Clock gates open while ``scan_en``
is high and follow their functional enable in capture, so faults on the
enables, the stall among them, are seen by the flops behind them. In
``test_mode`` the synchronised resets are replaced by the reset inputs, so the
tester controls them directly, and the memories' chip enables are held off
while ``test_mode`` is high. No shift cycle, and no capture cycle from a
shifted state, writes a memory, so the pose, segment and tile buffers keep
their contents through a scan test.
