.. ============================================================================
.. interface.rst  Ports, beats, result words and ring registers
.. ============================================================================

=========================
Tamega-ALF port interface
=========================

1 Ports
=======

The block has one core clock, one ring clock and their resets. Every input is
registered at the port and every output leaves a flip-flop. The ports are
listed below.

=================  ===  =====  ========  ==============================================
Port               Dir  Width  Clock     Function
=================  ===  =====  ========  ==============================================
clk                in   1      .         core clock, 1.125 GHz
rst_n              in   1      async     core reset, active low
ring_clk           in   1      .         ring clock, at most 200 MHz, asynchronous to clk
ring_rst_n         in   1      async     ring reset, active low
smp_valid          in   1      clk       sample beat valid
smp_data           in   96     clk       sample beat (section 2)
smp_ready          out  1      clk       block takes the beat at this edge
res_valid          out  1      clk       result word valid
res_data           out  64     clk       result word (section 3)
res_ready          in   1      clk       sink takes the word at this edge
ring_si            in   1      ring_clk  ring serial input
ring_shift         in   1      ring_clk  shift the ring by one bit
ring_update        in   1      ring_clk  copy the ring to the shadow, load status
ring_so            out  1      ring_clk  ring serial output
scan_en            in   1      .         scan shift enable, 0 in functional mode
scan_in            in   16     .         scan chain inputs
scan_out           out  16     .         scan chain outputs, 0 while scan_en is 0
=================  ===  =====  ========  ==============================================

A transfer on a valid/ready interface completes at a rising clk edge where
valid and ready are both 1. The sender may not withdraw valid or change data
until the transfer completes. ``smp_ready`` may fall or rise in any cycle.

2 Sample beats
==============

2.1 Beat format
---------------

A beat carries four deblocked samples, the four original samples at the same
positions and a position tag.

===========  =====  =================================================
Bits         Name   Content
===========  =====  =================================================
[9:0]        d0     deblocked sample at column 4c
[19:10]      d1     deblocked sample at column 4c+1
[29:20]      d2     deblocked sample at column 4c+2
[39:30]      d3     deblocked sample at column 4c+3
[49:40]      o0     original sample at column 4c
[59:50]      o1     original sample at column 4c+1
[69:60]      o2     original sample at column 4c+2
[79:70]      o3     original sample at column 4c+3
[80]         start  set on the first beat of a picture, else 0
[81]         end    set on the last beat of a picture, else 0
[86:82]      c      beat index within the row
[93:87]      r      row within the frame, from the top margin row
[95:94]      comp   component: 0 Y, 1 Cb, 2 Cr
===========  =====  =================================================

2.2 Frames and order
--------------------

The picture is W by H luma samples, with W a multiple of 8 from 8 to 3840 and
H a multiple of 8 from 8 to 2160. It is covered by Wc = ceil(W/64) by
Hc = ceil(H/64) CTUs. CTU (x, y) has a luma width of min(64, W - 64x) and a
luma height of min(64, H - 64y), and its chroma frames have half of each.

A frame is one component of one CTU with a margin of three samples on every
side, so a frame of fw by fh samples arrives as fh + 6 rows of fw + 6 samples.
A row is sent in B = ceil((fw + 6)/4) beats, beat c carrying columns 4c to
4c+3. Samples of the last beat beyond column fw + 5 are ignored. The margin
samples are the source's, whatever it pads at the picture edge.

CTUs arrive in raster order. Within a CTU the Y frame comes first, then Cb,
then Cr. Rows arrive from the top, beats from the left. The tag of every beat
is checked against the position that the block expects from its own count.

Only the fw by fh interior samples are centres. Margin samples serve only as
neighbours. A picture holds W*H + W*H/2 centres, its picture samples.

2.3 Tag check and realignment
-----------------------------

A beat whose tag differs from the expected one in any field is a tag error.
The picture in which it occurs ends at once, its statistics are discarded and
its result message is sent with the valid flag cleared (section 3.4). The tag
error count in the ring status is incremented once for each such event.

A start beat is a beat whose tag is exactly that of a picture's first beat:
start flag 1, end flag 0, beat 0, row 0, component 0 (tag 0x0001). A beat
with the start flag set and any other field different is not a start beat.

After a tag error the block takes and discards every beat until a start
beat. A start beat that arrives where another beat was expected is itself
the tag error and also the first beat of the next picture. It is taken and
held, and the next picture begins with it once the invalid result has been
sent and the ESAO statistics have been cleared.

Between pictures the block expects a start beat. Any other beat there is a
tag error of no picture. It increments the tag error count, is discarded,
and the block then discards beats until a start beat.

After ``rst_n`` the block discards beats until a start beat, without counting
an error.

2.4 Flow control
----------------

``smp_ready`` is 0 while the core is in reset, during the ESAO clear that
follows a reset, until the configuration has been reloaded after a reset, and
from the last beat of a picture until the last word of that picture's message
has entered the result interface, so that at most three of its words are
still to leave the port. Otherwise it follows the free space in the
window. With the source always valid, a picture of full CTUs is processed at
one centre every 54/L cycles (three at L = 18, two at L = 27) with no gap
between frames. Narrow partial CTUs at the right and bottom edges (32 luma
columns or fewer, or 8 luma rows) lose a few cycles at row and frame changes,
as the window section of the specification quantifies. At L = 18 a fold needs
39 cycles between captures, less than the 48 cycles of the smallest frame (16
centres), so the lanes never wait for it; at L = 27 the lanes wait for the
fold after a frame of 16 centres (specification, Statistics units, Lane count
of 27).

3 Result words
==============

3.1 Word format
---------------

Every word carries its type in bits [63:60], so a sink can find the next
header after a reset. The types are listed below. Fields not named are 0.

=====  ========  =============================================================
Type   Name      Fields
=====  ========  =============================================================
0x1    HEADER    [59:44] picture number, [43] valid, [42] tag error,
                 [41:39] ALF enables (bit 0 Y, 1 Cb, 2 Cr),
                 [38:36] ESAO enables, [35:27] W/8 - 1, [26:18] H/8 - 1
0x2    ALF       [59:58] component, [57] ALF on, [56:52] filter count
                 (0 when off)
0x3    MAP       [59:58] component (0), [57] half,
                 [31:0] filter index of regions 8*half to 8*half + 7,
                 region 8*half + i in bits [4i+3:4i]
0x4    COEF_A    [59:58] component, [57:54] filter index,
                 [41:0] c0 to c5, ck in bits [7k+6:7k]
0x5    COEF_B    [59:58] component, [57:54] filter index,
                 [6:0] c6, [13:7] c7, [25:14] c8
0x6    ESAO      [59:58] component, [57] ESAO on,
                 [56:54] log2 of the band count (0 when off)
0x7    OFFSET    [59:58] component, [57:53] class (0 to 16), [52] half,
                 [31:0] offsets of bands 8*half to 8*half + 7,
                 band 8*half + i in bits [4i+3:4i]
0xF    TRAILER   [59:44] picture number, [15:0] words in the message,
                 header and trailer included
=====  ========  =============================================================

Coefficients c0 to c7 are 7-bit two's complement (-64 to 63), c8 is 12-bit
two's complement. Offsets are 4-bit two's complement from -7 to 7. With a band
count below 8, the unused offset fields are 0.

3.2 Message order
-----------------

A valid picture's message is sent in this order:

1. HEADER.
2. For each component in the order Y, Cb, Cr: its ALF word; for Y with ALF on,
   MAP half 0 and MAP half 1; with ALF on, COEF_A and COEF_B of each filter in
   index order; its ESAO word; with ESAO on, for each class 0 to 16, OFFSET
   half 0 and, with 16 bands, OFFSET half 1.
3. TRAILER.

A component whose ALF enable is 0 in the picture's configuration gets an ALF
word with the on flag and the filter count at 0. One whose ESAO enable is 0
gets an ESAO word with the on flag and the band count field at 0. Each enable
acts only on its own word.

3.3 Picture number
------------------

The picture number counts pictures begun since ``rst_n``, starting at 0 and
wrapping at 16 bits. A picture ended by a tag error uses its number.

3.4 Invalid pictures
--------------------

A picture ended by a tag error sends HEADER with valid 0 and the tag error
flag 1, then TRAILER with a word count of 2. Its configuration fields are
those the picture started with. With the sink ready, it is complete within
600 cycles of the beat that ended its picture.

4 Register ring
===============

4.1 Operation
-------------

The ring is a 96-bit shift register on ``ring_clk``. The three ring inputs are
registered at the port, and act on the edge after the one that samples them.
With the registered ``ring_shift`` at 1, the ring shifts by one bit towards
bit 0, the registered ``ring_si`` entering at bit 95. ``ring_so`` is a
register that holds bit 0 of the ring one cycle late, so the host reads the
bits in order from bit 0. With the registered ``ring_update`` at 1, bits
[63:0] are copied into the shadow and bits [95:64] are loaded with the current
status. ``ring_update`` wins over ``ring_shift`` where both are set, and the
ring does not shift in that cycle.

4.2 Register map
----------------

The fields are given below. Writable fields take effect at the first picture
start after the core has received the shadow.

=======  ==============  ====  =======  ======================================
Bits     Field           Type  Default  Use
=======  ==============  ====  =======  ======================================
[11:0]   width           rw    3840     W; bits [2:0] are ignored, and the
                                        value is limited to 8 to 3840
[23:12]  height          rw    2160     H; bits [2:0] are ignored, and the
                                        value is limited to 8 to 2160
[39:24]  lambda_luma     rw    64       lambda for Y
[55:40]  lambda_chroma   rw    32       lambda for Cb and Cr
[58:56]  alf_enable      rw    7        bit 0 Y, 1 Cb, 2 Cr
[61:59]  esao_enable     rw    7        bit 0 Y, 1 Cb, 2 Cr
[63:62]  reserved        rw    0        no effect
[79:64]  pictures_done   ro    0        result messages sent since rst_n
[87:80]  tag_errors      ro    0        tag errors since rst_n, saturating
[95:88]  reserved        ro    0        reads 0
=======  ==============  ====  =======  ======================================

The read-only fields are loaded by ``ring_update``. The status is copied from
the core about every 30 ns (six ring cycles), so a value read may lag the core
by up to nine ring cycles (45 ns at 200 MHz).

4.3 Configuration transfer
--------------------------

``ring_update`` always writes the shadow. A transfer register is loaded from
the shadow only while the handshake is idle, and a pending flag starts another
transfer after the acknowledge when the shadow was written during a transfer.
The core captures the transfer register on a request, commits it two cycles
later if no ring reset was seen in between, and acknowledges in either case.
After ``rst_n`` the core asks for a reload, and the ring side answers it with
a transfer from the shadow.

The order of two updates that meet is fixed: the core always ends with the
last shadow that the ring wrote before its last transfer started, complete,
and never a mix of two shadows.

5 Resets
========

5.1 Core reset
--------------

``rst_n`` is synchronized to ``clk`` on both edges. In the cycle after the
synchronized reset asserts, ``smp_ready`` and ``res_valid`` are driven to 0 by
their port registers. One cycle later the rest of the core is reset, and it
stays in reset one cycle longer than the port registers. Neither port output
changes other than at a rising edge of ``clk``.

``rst_n`` alone returns the core to idle and drops the picture in flight
without a result message. A result message in flight is cut off at a word
boundary. The core then reloads the configuration from the shadow, clears the
ESAO statistics (204 cycles), and discards beats until a start beat. The
status counts return to 0. A status read during ``rst_n`` and up to nine
ring cycles after it rises may still show the counts from before the reset.
``rst_n`` does not disturb the ring or the shadow.

Counting the first rising edge of ``clk`` that samples ``rst_n`` high as edge
1, ``smp_ready`` is 0 at edges 1 to 211. Its port register loads 1 at edge
211, so ``smp_ready`` is first 1 at edge 212, the first edge at which a beat
can be taken. The synchronizer takes edges 1 and 2, the port stage edge 3 and
the core stage edges 4 and 5. The ESAO clear runs from edge 6 to edge 209, and
the core leaves its initial state at edge 210. This holds after a reset of at
least the minimum length given below, in functional mode with ``ring_clk`` at
200 MHz, provided that ``ring_rst_n`` is high at every rising edge of ``clk``
from edge 100 to edge 212. The configuration reload then ends within the
clear, whether or not a transfer was in flight when the reset began, and
``smp_valid`` and ``res_ready`` have no effect on it. A ring reset seen at any
of those edges can delay ``smp_ready`` until the reload has been committed.
Where ``rst_n`` rises close to a rising edge of ``clk``, either that edge or
the next may be the first to sample it high.

5.2 Ring reset
--------------

``ring_rst_n`` alone sets the ring, the shadow and the transfer register to
their defaults and ends any transfer without committing it in the core. The
core keeps its configuration and its picture in flight. ``ring_so`` is 0
while the ring is in reset. The status fields read 0 until the first copy, up
to eight ring cycles after ``ring_rst_n`` rises.

5.3 Minimum lengths
-------------------

Each reset must be held low for at least the length below, which covers its
synchronizer, the stage that drives the port outputs and one cycle of reset
of the logic behind them.

==========  ======================  =========================================
Reset       Minimum low time        Covers
==========  ======================  =========================================
rst_n       8 cycles of clk         two synchronizer stages, port stage,
                                    core stage, and a one-cycle margin each
ring_rst_n  4 cycles of ring_clk    two synchronizer stages, ring stage, and
                                    the core's view of the ring reset
                                    (three clk cycles)
==========  ======================  =========================================

The first transfer after a reset may complete at the first clk edge after
``smp_ready`` rises. The ring's inputs pass two synchronizer stages and the
ring stage, so the first ring access may have its inputs sampled at the fourth
rising edge of ``ring_clk`` after ``ring_rst_n`` rises, and not earlier.

6 Places where requests meet
============================

The outcome is fixed where two requests meet on one resource:

- ESAO memory: a centre's read, add and write take its three-cycle period, so
  the next centre's read of the same entry sees the update. The solver's
  reads and the clear pass run only while no centre is in flight.
- Correlation memories: the fold engine writes them during a picture, the
  solver reads them after the picture's last fold. They never meet.
- Ring: ``ring_update`` wins over ``ring_shift`` in the same cycle.
- Configuration: a shadow written during a transfer is sent by the next
  transfer. A ring reset during a transfer ends it without a commit.
- A start beat that arrives while the solver runs waits in the port register
  until the result message has been handed on.
