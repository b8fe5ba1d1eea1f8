.. ============================================================================
.. window.rst  Sample interface and window schedules
.. ============================================================================

Sample interface and window
===========================

The sample interface (``u_smp_if``) registers the sample bus, checks every tag
against its own count of the picture and hands the accepted beats to the
window (``u_win``). The window packs each row into six-sample words, writes it
into one of the two line buffers (``u_win_buf0``, ``u_win_buf1``) and reads the
seven rows around a centre row back one word column at a time. It steps the
7x7 window by up to one column per cycle and pushes one entry per centre into
the tap FIFO, which the lane sequencer pops once per sample period. Rows are
buffered as they arrive, independently of the window, so the first rows of the
next frame are in place before the lanes reach the end of the current one.
For pictures of full CTUs the FIFO holds an entry at every pop from the first
centre of a picture to its last.

The sample period is 54 / L cycles, three at L = 18 and two at L = 27. The
FIFO depth and the packer's rule for taking a word follow it, as listed below.
The slots, the access schedule and the stepping are the same at both lane
counts.

======================================  ===========  ===========
Size or rule                            L = 18       L = 27
======================================  ===========  ===========
Sample period                           3 cycles     2 cycles
FIFO storage entries behind the head    4            7
Word taken at the last write's grant    no           yes
======================================  ===========  ===========

Edges are rising edges of ``clk``. An action at edge E uses the values held in
the cycle before E.

Beat path
---------

A beat is taken into the port register at every edge where ``smp_valid`` and
``smp_ready`` are 1. It moves on to a two-entry queue at the next edge, and
the tag check works on the head of that queue. A beat that passes the check is
loaded into a forward register, from which the window takes it when a row slot
and a write are free.

``smp_ready`` is a register. It is 1 in the cycle after an edge when all of
the following hold after that edge:

- the core is out of reset and the start-up wait has ended,
- the queue and the port register together hold at most one beat,
- no beat with the end flag is held between the port and the tag check,
- no picture that ended normally is waiting for its ``msg_done``.

A beat with the end flag therefore closes the port from the next cycle. When
the tag check finds that it was the last beat of the picture, the port stays
closed until the cycle after ``msg_done``, and otherwise it opens again once
the beat has been discarded. While a beat waits at the head of the queue, at
most one further beat is taken.

After ``core_rst`` the interface waits until ``cfg_loaded`` is 1 and
``esao_busy`` has been 1 and has returned to 0, and only then sets
``smp_ready``.

Tag check
---------

The check compares the 16-bit tag of the head beat with the expected tag. A
start beat is a beat whose tag is 0x0001 (start flag set, end flag clear, beat,
row and component 0). Outside a picture, a beat with the start flag and any
other field set is treated like a beat without the start flag. Inside a
picture it ends the picture as a tag error and is then discarded. The actions
are listed below.

=======  ======================================  ==============================================
State    Head beat                               Action
=======  ======================================  ==============================================
INIT     none, the port is closed                to SEEK at the end of the start-up wait
SEEK     start beat, no message pending          picture begins, to PREP
SEEK     start beat, message pending             beat waits at the head until ``msg_done``
SEEK     any other beat                          discarded without an error
IDLE     start beat                              as in SEEK
IDLE     any other beat                          tag error counted, beat discarded, to SEEK
PREP     start beat waits                        picture geometry is set up for four cycles,
                                                 then to RUN
RUN      expected tag                            beat forwarded, on the last beat of the
                                                 picture to IDLE
RUN      other tag, start flag 0                 tag error, beat discarded, to SEEK
RUN      other tag, start flag 1                 tag error, beat kept at the head, to SEEK
=======  ======================================  ==============================================

The state after ``core_rst`` is INIT, and after a picture that ended normally
it is IDLE. A message is pending from the last beat of a picture or a tag
error in RUN until ``msg_done``. The start beat that ended a picture in RUN is
therefore kept until the invalid message of that picture has been sent, and
then begins the next picture.

A picture begins at the edge that takes the state to PREP. ``pic_start`` is 1
in the cycle after that edge, and ``pic_number`` and every ``pic_cfg_*``
output hold the new values in the same cycle. ``pic_width`` and
``pic_height`` are the ring fields with bits [2:0] cleared, a value of 0
raised to 8 and values above 3840 and 2160 lowered to those. The start beat is
checked as the first beat of the picture four cycles after ``pic_start``.

A tag error in RUN sets ``flush`` in the next cycle and ``pic_abort`` in the
cycle after ``flush``. ``tag_errors`` counts every tag error, saturating at
255.

Every forwarded beat carries the statistics class of its frame. The luma
region of a CTU follows the statistics rules, section 1.3. The interface keeps
the region column and row as counters that step once every
((Wc + 1) / 4) CTUs and stop at 3, which gives min(3, x / rw) without a
division.

The beat is forwarded to the window with the fields listed below.

==================  =====  ===================================================
Signal              Width  Content
==================  =====  ===================================================
beat_valid          1      the forward register holds a beat
beat_ready          1      the window takes the beat at this edge
beat_samples        80     bits [79:0] of the beat
beat_row_first      1      first beat of a row
beat_row_last       1      last beat of a row
beat_interior       1      the row holds centres (rows 3 to fh+2)
beat_frame_first    1      first beat of a frame
beat_phase          2      beat index within the row modulo 3
beat_comp           2      component of the frame
beat_class          5      statistics class of the frame
beat_width          4      fw/4 - 1
beat_height         4      fh/4 - 1
beat_pic_last       1      the frame is the last of the picture
==================  =====  ===================================================

Line buffer words
-----------------

A line buffer word holds six 10-bit samples, sample j in bits [10j+9:10j], with
bits [63:60] at 0. Word k of a row holds columns 6k to 6k+5, so a row of
fw + 6 columns takes ceil((fw + 6) / 6) words, from 2 (chroma frames 4 wide)
to 12 (luma frames 64 wide). Three beats of four samples give two words. The
packer forms a word at each beat whose index modulo 3 is 1 or 2 and at the last
beat of a row, whose unused samples are written as they come. The original
samples of an interior row are packed on the same grid into a word of their
own.

Row slots
---------

Rows are numbered in arrival order across frames from 0 after ``core_rst`` or
``flush``. Row n goes to row slot n mod 14, and the original samples of the
m-th interior row go to original slot m mod 6. Every frame has an even number
of rows, so consecutive rows alternate between the macros and every row's
original samples are in the macro of its deblocked samples. The slots are
listed below.

=====  ===================  ===========
Macro  Slot                 Words
=====  ===================  ===========
0      row slot 0           0 to 11
0      row slot 2           12 to 23
0      row slot 4           24 to 35
0      row slot 6           36 to 47
0      row slot 8           48 to 59
0      row slot 10          60 to 71
0      row slot 12          72 to 83
0      original slot 1      84 to 95
0      original slot 3      96 to 107
0      original slot 5      108 to 119
0      unused               120 to 127
1      row slot 1           0 to 11
1      row slot 3           12 to 23
1      row slot 5           24 to 35
1      row slot 7           36 to 47
1      row slot 9           48 to 59
1      row slot 11          60 to 71
1      row slot 13          72 to 83
1      original slot 0      84 to 95
1      original slot 2      96 to 107
1      original slot 4      108 to 119
1      unused               120 to 127
=====  ===================  ===========

Row slot s is in macro s mod 2 at words 12 * (s div 2) + k. Original slot t
is in macro 1 - (t mod 2) at words 84 + 12 * (t div 2) + k.

The seven rows of centre row y (rows y-3 to y+3 of the frame, window rows 0 to
6) sit in consecutive slots from a base slot b. A centre row is read once
these seven rows have been written completely. When its last word column has
been read, slot b is freed, or all seven slots at the last centre row of a
frame, and the original slot of row y is freed. The first beat of a row is
taken only when a row slot is free and, for an interior row, an original slot
is free.

Fourteen row slots hold the seven rows of a frame's last centre row and the
first seven rows of the next frame, so the next frame can start as soon as the
current one is read. Six original slots cover the centre row and the rows that
arrive ahead of it. The cycle model shows that fewer slots leave bubbles (see
Cycle model).

Access schedule
---------------

A word column is read in four consecutive cycles on both macros. The macro of
the base slot reads the even window rows and the other macro reads the odd
rows and the original word of the centre row. Writes use the cycles without a
read. At the full window rate a word column takes six cycles, as listed below.

=====  ========================  ==========================
Cycle  Macro of the base slot    Other macro
=====  ========================  ==========================
0      read window row 0         read window row 1
1      read window row 2         read window row 3
2      read window row 4         read window row 5
3      read window row 6         read centre row original
4      write                     write
5      write                     write
=====  ========================  ==========================

Every macro input is driven from a register. A read is requested in cycle n,
presented to the macro at edge n+1, sampled by the macro at edge n+2 and
captured into the next-word registers at edge n+3. The reads of a word column
start in the cycle in which the previous word column moves from the next-word
registers into the stepping registers, so its last read is captured in time
for the next move six cycles later.

A packed word gives one write of deblocked samples and, on an interior row,
one write of original samples, both to the macro of the row. A write waits
while both macros are reading. Each macro has a single port, and a write is
never issued in a cycle with a read.

The packer holds one packed word until both its writes have been granted. A
beat that forms a word is taken only when the held word has no write left, and
at L = 27 also in the cycle that grants its last write, so rows are written at
up to one write a cycle. The luma frame that follows a Cr frame needs this at
two cycles a sample. Its rows 0 to 6 get their slots one per Cr centre row of
64 cycles, and row 6 must be written before the window reaches the frame.

Window stepping
---------------

Each step shifts one column of the seven rows into the window. Row y keeps
columns x-3 to x+3, rows y-1 and y+1 keep columns x-1 to x+3, the pairs of
rows y-3 and y+3 and of rows y-2 and y+2 are summed as they enter and delayed
to column x, and the original sample is delayed to column x. The step that
shifts in column x+3 completes the window of centre x, which is a centre for
x from 3 to fw+2. A row therefore takes six steps per word, 72 steps for the
64 centres of a luma row and 42 steps for the 32 centres of a chroma row.

A centre is stepped only while the FIFO has room for it (see Tap FIFO). The
nine tap values, the ESAO sign comparisons and the error o - sc are registered
one cycle after the step, and the ESAO class is formed from the registered
comparisons as the entry is written. The tap values, class, band and error
follow the statistics rules, sections 1.1 and 2.1.

Tap FIFO
--------

The FIFO has D storage entries behind a head register that drives the
``tap_*`` outputs, four at L = 18 and seven at L = 27. A centre is stepped
only while the count of entries in the head, the storage and the two window
stages behind the step is below D + 1. The count is not lowered by a pop in
the same cycle. An entry written while the head is empty or being popped,
with the storage empty, goes straight to the head. ``tap_band`` is bits [9:6]
of t8 in the head register.

The entry fields are listed below with their outputs.

==================  =====  ===============================================
Output              Width  Content
==================  =====  ===============================================
tap_t               99     t0 to t8, t_k in bits [11k+10:11k], t8 in 10 bits
tap_orig            10     original sample at the centre
tap_esao_class      5      8 + sum of the signs of sc - sn
tap_band            4      sc >> 6
tap_error           11     o - sc, two's complement
tap_comp            2      component
tap_class           5      statistics class of the frame
tap_frame_first     1      first centre of the frame
tap_frame_last      1      last centre of the frame
tap_pic_last        1      last centre of the picture
==================  =====  ===============================================

At L = 18 the FIFO covers the eight steps without a centre at each row change
of a luma frame. Four entries (the head and three) are the least that keep
full CTUs free of bubbles, but with four the head is at times the only entry
at a pop. With five, at least one entry stands behind the head at every pop
after the first CTU of a picture. At L = 27 the ten steps without a centre at
a chroma row change take five pops. Seven entries (the head and six) are the
least that keep full CTUs free of bubbles there, and eight keep an entry
behind the head at every pop after the first CTU (statistics units, Lane count
of 27).

Cycle model
-----------

The schedule is modelled cycle by cycle in ``model/window_schedule.py``, which
follows the RTL at the level of the port, queue, forward register, packer,
write queue, read units, stepping registers, window stages, FIFO and a lane
sequencer that pops in the last cycle of every sample period. The source is
always valid. It is run from the top of the checkout with::

   python3 model/window_schedule.py --sweep --sizing

and prints the slot and access tables above and, for L = 18 and L = 27
(``--lanes`` selects one), the runs, the FIFO depth sweep and the comparison
of slot counts and packer rules. It exits with 1 and prints FAIL when a
picture of full CTUs has a bubble or a figure other than 54000 / L, when the
slots do not fit a macro or when a macro is asked for two accesses in one
cycle. The unit tests of the model check the full CTUs at both lane counts.

Bubble cycles are the cycles by which consecutive pops of a picture are more
than one sample period apart. The figure is the cycles per 1000 centres from
the first beat of the second CTU to the first beat of the last CTU. Row and
original slots are the most in use at once, and busy is the share of cycles
with an access. The runs at L = 18 with five FIFO entries are listed below.

========  ===========================  ======  ======  =====  =====  =====  =====
Picture   CTUs                         Bubble  Figure  Row    Orig   Macro  Macro
                                       cycles          slots  slots  0      1
========  ===========================  ======  ======  =====  =====  =====  =====
192x128   full                         0       3000.0  14     6      0.33   0.33
3840x128  full, 2160p width            0       3000.0  14     6      0.33   0.33
192x176   last row 48 high             0       3000.0  14     6      0.33   0.33
192x144   last row 16 high             0       3000.0  14     6      0.33   0.33
160x128   last column 32 wide          33      3001.5  14     6      0.34   0.34
200x136   edges 8 wide and 8 high      510     3018.8  14     6      0.35   0.35
72x72     64 and 8 wide and high       267     3265.6  14     6      0.37   0.37
8x8       one 8x8 CTU                  24      .       14     6      0.57   0.57
========  ===========================  ======  ======  =====  =====  =====  =====

The FIFO depth sweep at L = 18 is listed below.

=======  ===============  ======  ===============  ======
Entries  192x128 bubbles  Figure  200x136 bubbles  Figure
=======  ===============  ======  ===============  ======
2        4602             3125.0  6864             3179.0
3        2301             3062.5  3642             3097.7
4        0                3000.0  519              3019.0
5        0                3000.0  510              3018.8
6        0                3000.0  501              3018.7
7        0                3000.0  492              3018.5
=======  ===============  ======  ===============  ======

The slot counts compare as listed below, for 192x128 at L = 18 with five
entries.

=========  ==========  =============  ======
Row slots  Orig slots  Bubble cycles  Figure
=========  ==========  =============  ======
14         6           0              3000.0
12         6           522            3015.6
14         4           5436           3147.9
=========  ==========  =============  ======

Small frames
------------

A frame narrower than about 32 samples gives the window little margin. A row
of a chroma frame 4 wide takes 12 steps for 4 centres, which is the lane time
of those centres at L = 18, so every word column move and frame change shows
as a bubble. At L = 18 a picture of one 8 by 8 CTU loses 24 of its 288 cycles,
and the 200x136 picture loses 510 cycles, all in its edge CTUs. These sizes
occur only at the right and bottom edges of a picture, or as a whole picture
of one CTU. The lane sequencer also holds back the last centre of a frame of
fewer than 13 centres for the fold at L = 18 (statistics units, Fold stall),
which no legal frame reaches, and of fewer than 19 centres at L = 27.

Flush and reset
---------------

``flush`` and ``core_rst`` clear the slot counters, the read and stepping
state, the window stages and the FIFO. The line buffer contents are left as
they are, since a row is read only after all its words have been written
since the last clear.
