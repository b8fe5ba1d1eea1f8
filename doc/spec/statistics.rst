.. ============================================================================
.. statistics.rst  Lane, fold and ESAO schedules
.. ============================================================================

Statistics units
================

The statistics units take one centre from the tap FIFO every sample period of
three cycles. The lane sequencer (``u_seq``) pops the FIFO head and registers
its nine tap values and the original sample once for each row of three lanes.
Eighteen lanes (``u_lane``) each form one product per cycle and add it into
one of three accumulators, so every centre yields its 54 terms in one period.
At the last centre of a frame the 54 totals are captured into the fold buffer
of ``u_fold``, which adds them into the frame's class in the correlation
memories while the lanes go on with the next frame. The ESAO unit
(``u_esao``) takes the class, band, error and component of the same FIFO
entry and updates one count and error-sum entry in the same period.

The schedules below are for L = 18. Edges are rising edges of ``clk``, and an
action at edge E uses the values held in the cycle before E.

Sample period
-------------

A free-running slot counter in ``u_seq`` counts 0, 1, 2 from the release of
``core_rst``, with one copy for each row of lanes. The FIFO is popped only in
a cycle of slot 2, when ``tap_valid`` is 1 and no stall condition holds, so
the pop edge P always ends a slot 2 cycle and every centre occupies whole
periods. Consecutive pops are three cycles apart with no bubble between
frames or pictures.

A pop is held back in three cases: ``flush`` is 1, or the head entry is the
last centre of its frame and either a capture is pending or the fold engine
is busy (see Fold stall).

Lane schedule
-------------

Lane n owns terms 3n, 3n+1 and 3n+2 in the term numbering of the statistics
rules, and forms term 3n+p in slot p. Both multiplier operands are three-way
selects from the row registers, by the row's slot. The 11 by 11 multiplier
has two stages: two partial products (operand times bits [5:0] and times bits
[10:6] of the other operand), then their sum. Term 45+i has the original
sample, zero-extended, as its second operand.

The events of one centre popped at edge P are listed below.

=========  ============================================================
Edge       Event
=========  ============================================================
P          row registers and ESAO request registers load the entry
P+1..P+3   operand registers load the operands of terms 3n, 3n+1, 3n+2
P+2..P+4   partial product registers load
P+3..P+5   product register loads
P+4..P+6   accumulator p adds (or, at a frame's first centre, loads)
           the product of term 3n+p
P+7        fold buffer captures the totals (last centre of a frame)
=========  ============================================================

The product of term 3n+p is in the product register during a cycle of slot
p, so accumulator p takes it when the row's slot is p and the row's
accumulate flag is set. The accumulate flag and the first-centre flag are the
sequencer's issue flags delayed by three cycles. Each accumulator is a
one-cycle loop of a 34-bit add behind a three-way select (hold, load the
product, add the product).

The capture at P+7 is the same edge at which accumulator 0 takes the first
product of the next frame, so the buffer samples the old total. Accumulators
1 and 2 reach their totals at P+5 and P+6 and are overwritten at P+8 and P+9
at the earliest.

Fold schedule
-------------

The fold engine starts at the capture edge C. It reads, adds and writes the
14 words j = 0 to 13 of the frame's class in both correlation memories at
once. Each memory port alternates reads and writes, and every read is
registered before its add, so the 64-bit adders start from flip-flops. The
fold engine runs in 30 steps, step s being the cycle that ends at edge
C+s+1.

The port actions of word j are given below.

=======  ==========  ==================================================
Step     Edge        Action
=======  ==========  ==================================================
2j       C+2j+1      read word class*14+j (skipped at a class's first
                     fold in the picture)
2j+1     C+2j+2      read word registered, or zero at a first fold
2j+2     C+2j+3      sum register loads read word plus terms 4j to 4j+3
2j+3     C+2j+4      sum register written to word class*14+j
=======  ==========  ==================================================

Reads fall on even steps 0 to 26 and writes on odd steps 3 to 29, so they
never meet. The last write is at C+30, and ``fold_busy`` is 1 for the 30
cycles from C to C+30. Terms 54 and 55 of word 13 in ``u_corr_mem1`` are
written as zero.

A class's first fold in a picture writes instead of adding: the read is
skipped and the read register loads zero. An 18-bit written-class vector
holds which classes have been folded since ``pic_start``, which clears it.
The vector bit is set at the capture edge.

Fold stall
----------

The fold buffer is a single set of 54 registers, so a frame's totals may be
captured only after the fold of the previous frame has finished. The
sequencer keeps a last-centre entry at the FIFO head while a capture is
pending (from the pop of the previous last centre to one cycle after its
capture) or while its registered copy of ``fold_busy`` is 1.

The timing of two captures follows from the table above. ``fold_busy``
falls at C+30, the sequencer sees it at C+31 and can pop the next last centre
at the slot 2 edge C+32 at the earliest, which is 13 periods after the
previous last centre. The next capture is then at C+39. A frame of N centres
that follows another without a gap therefore stalls the lanes for
3 * (13 - N) cycles when N is below 13, and never otherwise. The smallest
frame of a legal picture (a 4 by 4 chroma frame of an 8 by 8 CTU) has 16
centres, which gives 48 cycles between captures against the 39 needed.

Correlation memories
--------------------

Each class takes 14 words of each memory. Term 4j+k of a class is held in
64 bits, as listed below.

===========  ==============  =====================================
Memory       Word            Content
===========  ==============  =====================================
u_corr_mem0  class*14 + j    {term 4j+1, term 4j}
u_corr_mem1  class*14 + j    {term 4j+3, term 4j+2}
===========  ==============  =====================================

The solver reads through ``stat_rd_en`` and ``stat_rd_addr``. With
``stat_rd_en`` set in cycle c, both memories are read at the end of cycle c,
the read data is masked and registered at the end of cycle c+1, and
``stat_rd_data`` holds terms 4j to 4j+3 in cycle c+2. The mask gives zero
for every term of a class that is not in the written-class vector and for
addresses 252 to 255. Terms 54 and 55 need no mask, because every fold writes
them as zero. Reads may be issued in every cycle.
The solver reads only after ``stats_done``, and the fold engine is then
idle. ``stat_rd_data`` shares its register with the fold engine's read
register, so it is defined only two cycles after a read.

``stats_done`` is high for the cycle after the last write of the fold that
holds the picture's last centre (``tap_pic_last``), which is C+30. That
centre's ESAO write took place at P+4, 33 cycles earlier. A ``flush`` never
follows the pop of a picture's last centre, because no beat is accepted
between a picture's last beat and its result message.

ESAO schedule
-------------

The sequencer registers the ESAO fields of the popped entry at edge P and
sends them with a one-cycle request. The ESAO unit registers them again on
arrival, because the path from the lanes to the south-east corner is long.
The entry e = (comp * 17 + class) * 16 + band is held in memory band[1]
(``u_esao_mem0`` for 0), at address (comp * 17 + class) * 4 + band[3:2], in
the half of the word given by band[0].

The read, add and write of one centre popped at edge P are listed below.
Edges 0 to 3 of the sample period count from the read.

=========  ======  ==========================================================
Edge       Period  Action
=========  ======  ==========================================================
P+1                ESAO request and fields registered in ``u_esao``
P+2        0       read of the 128-bit word
P+3        1       read word registered
P+4        2       write of the word, with the entry's count plus 1 and error
                   sum plus the error, the other half unchanged
P+5        3       read of the next centre
=========  ======  ==========================================================

The next centre's read comes one edge after this write, so it always sees
the update and no forwarding compare is needed. The add starts from the
registered read word, and the write data goes straight to the memory. Only
the memory that holds the entry is accessed.

An entry is 64 bits: the error sum in [33:0] (two's complement), the count
in [56:34], and zero in [63:57].

ESAO solver port and clear
--------------------------

With ``esao_rd_en`` set in cycle c, both ESAO memories are read at the end
of cycle c at ``esao_rd_addr``, and ``esao_rd_data`` holds entries 4a to 4a+3
in cycle c+2, entry 4a+k in bits [64k+63:64k]. With ``esao_rd_clear`` also
set, both words are written to zero at the end of cycle c+1, so
``esao_rd_en`` must be 0 in cycle c+1. A read without clear may follow any
read in the next cycle.

A clear pass writes zero to addresses 0 to 203 of both memories, one address
a cycle, and ``esao_busy`` is 1 for its 204 cycles. It runs after the
release of ``core_rst`` (``esao_busy`` is also 1 during the reset) and after
every ``esao_clear_start`` pulse. A pulse during a pass restarts the pass.

Memory port use
---------------

Every memory port serves at most one request in a cycle. The requests of each
port and the rule that keeps them apart are listed below. An assertion in
each unit checks that at most one request reaches a port in any cycle.

+-------------+------------------------+-------------------------------------------+
| Memory      | Requests               | Rule                                      |
+=============+========================+===========================================+
| u_corr_mem0 | fold read, fold write, | fold reads on even steps, writes on odd   |
|             | solver read            | steps; the solver reads only while the    |
| u_corr_mem1 |                        | fold engine is idle                       |
+-------------+------------------------+-------------------------------------------+
| u_esao_mem0 | centre read, centre    | centre read and write two cycles apart in |
|             | write, clear pass,     | each period; the clear pass and the       |
| u_esao_mem1 | solver read, solver    | solver run only while no centre is in     |
|             | clear                  | flight; a solver clear is never followed  |
|             |                        | by a read in the next cycle               |
+-------------+------------------------+-------------------------------------------+

After ``flush`` no centre is popped, and the centres already popped finish
their accumulation and their ESAO writes within five cycles.

Clock gates
-----------

Every register group that loads only on an event has a clock gate, whose
enable is also 1 while ``core_rst`` is asserted. Control registers of a few
bits hold through their next-state logic instead. The gates are listed below.

===========  ============================  =====  ==========================
Unit         Registers                     Bits   Enable
===========  ============================  =====  ==========================
u_seq        row registers, one gate a     109    pop
             row
u_seq        ESAO fields                   22     pop
u_lane       operand, partial product,     179    from the row's issue to
             product and accumulator                the last accumulate of
             registers                              its latest centre
u_fold       fold buffer                   1836   capture
u_fold       read register                 256    cycle after a read
u_fold       sum register                  256    sum steps
u_esao       read register                 256    cycle after a read
===========  ============================  =====  ==========================

Unit ports
----------

The top connects the units as listed below. Row r of the lanes serves lanes
3r to 3r+2, and its fields sit at bit r times the field width in the row
buses. Lane n drives bits [102n+101:102n] of ``lane_totals``, so term t is
in bits [34t+33:34t].

``u_seq`` (module ``lane_seq``, parameter L) has these ports.

================  ===  =====  ====================================================
Port              Dir  Width  Function
================  ===  =====  ====================================================
clk               in   1      core clock
core_rst          in   1      core reset
scan_en           in   1      scan shift enable, to the clock gates
flush             in   1      no pop in this cycle
tap_valid         in   1      FIFO head valid
tap_pop           out  1      pop the FIFO head
tap_t             in   99     tap values t0 to t8
tap_orig          in   10     original sample
tap_esao_class    in   5      ESAO class
tap_band          in   4      ESAO band
tap_error         in   11     orig minus deblocked
tap_comp          in   2      component
tap_class         in   5      statistics class
tap_frame_first   in   1      first centre of its frame
tap_frame_last    in   1      last centre of its frame
tap_pic_last      in   1      last centre of the picture
row_t             out  99*R   tap values of each row
row_orig          out  10*R   original sample of each row
row_slot          out  3*R    one-hot slot of each row
row_acc_valid     out  R      product register holds a valid product
row_acc_first     out  R      that product belongs to a frame's first centre
row_clock_en      out  R      lane clock enable of each row
fold_capture      out  1      fold buffer captures at the end of this cycle
fold_class        out  5      class of the captured frame
fold_pic_last     out  1      the captured frame ends the picture
fold_busy         in   1      fold engine busy
esao_request      out  1      one cycle per popped centre
esao_class        out  5      fields of the popped centre
esao_band         out  4
esao_error        out  11
esao_comp         out  2
================  ===  =====  ====================================================

R is the number of rows, L/3. ``u_lane`` (module ``lane``, parameters INDEX
for the lane number and PERIOD, 3 at L = 18) has these ports.

================  ===  =========  ===============================================
Port              Dir  Width      Function
================  ===  =========  ===============================================
clk               in   1          core clock
scan_en           in   1          scan shift enable
clock_en          in   1          row_clock_en of the lane's row
row_t             in   99         row_t of the lane's row
row_orig          in   10         row_orig of the lane's row
row_slot          in   PERIOD     row_slot of the lane's row
row_acc_valid     in   1          row_acc_valid of the lane's row
row_acc_first     in   1          row_acc_first of the lane's row
acc_total         out  34*PERIOD  accumulator p in bits [34p+33:34p]
================  ===  =========  ===============================================

``u_fold`` (module ``fold``) has these ports.

================  ===  =====  ====================================================
Port              Dir  Width  Function
================  ===  =====  ====================================================
clk               in   1      core clock
core_rst          in   1      core reset
scan_en           in   1      scan shift enable
pic_start         in   1      clears the written-class vector
fold_capture      in   1      from u_seq
fold_class        in   5      from u_seq
fold_pic_last     in   1      from u_seq
lane_totals       in   1836   every lane's acc_total, lane 0 in the low bits
fold_busy         out  1      to u_seq
stat_rd_en        in   1      solver read
stat_rd_addr      in   8      class*14 + j
stat_rd_data      out  256    terms 4j to 4j+3, two cycles after stat_rd_en
stats_done        out  1      the picture's last frame is folded
================  ===  =====  ====================================================

``u_esao`` (module ``esao``, parameter L) has these ports.

================  ===  =====  ====================================================
Port              Dir  Width  Function
================  ===  =====  ====================================================
clk               in   1      core clock
core_rst          in   1      core reset
scan_en           in   1      scan shift enable
esao_request      in   1      from u_seq
esao_class        in   5      from u_seq
esao_band         in   4      from u_seq
esao_error        in   11     from u_seq
esao_comp         in   2      from u_seq
esao_rd_en        in   1      solver read
esao_rd_clear     in   1      zero the four entries after the read
esao_rd_addr      in   8      0 to 203
esao_rd_data      out  256    entries 4a to 4a+3, two cycles after esao_rd_en
esao_clear_start  in   1      start a clear pass
esao_busy         out  1      clear pass running
================  ===  =====  ====================================================

Lane count of 27
----------------

With L = 27 the sample period is two cycles and each lane owns terms 2n and
2n+1 with two accumulators. The pop falls in slot 1, the product of term 2n+p
reaches the product register in slot (p+1) mod 2, and the capture is at P+6.
The ESAO unit then reads at P+2 and writes at P+3 from the unregistered read
word (read, add and write in one cycle), and the next centre's read is at
P+4. The fold schedule is unchanged, so captures are 38 cycles apart at the
least (19 periods), and frames of fewer than 19 centres stall, 16-centre
frames included.

The window keeps full CTUs at one centre every two cycles with eight FIFO
entries (the head and seven) and with the packer taking a word in the cycle
that grants the last write of the word before it (sample interface and
window). The cycle model's runs at L = 27 (run win27-01) are listed below,
with the columns of the window's table.

========  ===========================  ======  ======  =====  =====  =====  =====
Picture   CTUs                         Bubble  Figure  Row    Orig   Macro  Macro
                                       cycles          slots  slots  0      1
========  ===========================  ======  ======  =====  =====  =====  =====
192x128   full                         0       2000.0  14     6      0.50   0.50
3840x128  full, 2160p width            0       2000.0  14     6      0.50   0.50
192x176   last row 48 high             0       2000.0  14     6      0.50   0.50
192x144   last row 16 high             0       2000.0  14     6      0.50   0.50
160x128   last column 32 wide          70      2003.3  14     6      0.51   0.51
200x136   edges 8 wide and 8 high      1244    2037.3  14     6      0.52   0.52
72x72     64 and 8 wide and high       618     2432.3  14     6      0.54   0.54
8x8       one 8x8 CTU                  64      .       13     6      0.69   0.69
========  ===========================  ======  ======  =====  =====  =====  =====

The model has no fold, so the 200x136, 72x72 and 8x8 pictures also lose the
fold stall of their 16-centre chroma frames. A picture of one 8 by 8 CTU
loses 64 of its 192 cycles in the window.

The FIFO depth sweep at L = 27 (run win27-01) is listed below.

=======  ===============  ======  ===============  ======
Entries  192x128 bubbles  Figure  200x136 bubbles  Figure
=======  ===============  ======  ===============  ======
5        2300             2062.5  3944             2104.1
6        766              2020.8  2054             2057.1
7        0                2000.0  1254             2037.6
8        0                2000.0  1244             2037.3
9        0                2000.0  1234             2037.1
10       0                2000.0  1224             2036.9
=======  ===============  ======  ===============  ======

The slot counts and the packer rule compare as listed below, for 192x128 at
L = 27 with eight entries (run win27-01).

=========  ==========  =============  =============  ======
Row slots  Orig slots  Take at grant  Bubble cycles  Figure
=========  ==========  =============  =============  ======
14         6           yes            0              2000.0
12         6           yes            426            2012.7
14         4           yes            5888           2160.8
14         6           no             220            2007.2
=========  ==========  =============  =============  ======

The testbench, built with the top's L set to 27, gives 2000 cycles per 1000
samples in its workload run, and its twelve runs pass (run win27-02).
