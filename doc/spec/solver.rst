.. ============================================================================
.. solver.rst  Solver schedule, working store and result interface
.. ============================================================================

==============================
Solver and result interface
==============================

The solver (``u_solver``) starts at ``stats_done``. It fits the filter of
every luma region and of every adjacent pair of regions, merges the regions
greedily, fits both chroma classes, and keeps the filter count with the least
cost. While it does so, an independent ESAO engine reads every ESAO entry
once and finds the band count of each component. The solver then sends the
result message of the port interface document (section 3). The luma filters
of the chosen count are fitted once more while their coefficient words are
sent, and the ESAO entries are read a second time, with clear, while the
offset words are sent. The result interface (``u_res_if``) carries the words
to the result port.

The arithmetic of every step is that of the statistics and solver rules. The
solver runs a fixed schedule, so its latency depends only on the group sizes
of the merge, the chosen counts and the enables, never on the values.

Units
=====

The solver is built from the units listed below.

==================  =============  =========================================
Instance            Module         Function
==================  =============  =========================================
``u_solver``        solver         merge control, message sequencer, store
                                   arbitration, invalid-picture path
``u_fit``           solver_fit     gather, normalization, LDL^T, substitution,
                                   rounding, distortion of one group
``u_mac``           solver_mac     32x32 multiplier and two accumulators
``u_recip``         solver_recip   pivot reciprocals P_i
``u_esao_engine``   solver_esao    ESAO J(N), band-count choice and offsets
``u_solve_mem``     sram_128x64    working store
``u_res_if``        res_if         haul stage, port register, skid register
==================  =============  =========================================

Ports
=====

The ports of ``u_solver`` are listed below. All are in the ``clk`` domain.

===================  ===  =====  ===========================================
Port                 Dir  Width  Function
===================  ===  =====  ===========================================
clk                  in   1      core clock
core_rst             in   1      synchronous reset
scan_en              in   1      scan shift, opens every clock gate
pic_number           in   16     picture number
pic_width            in   12     W, a multiple of 8
pic_height           in   12     H, a multiple of 8
pic_lambda_luma      in   16     lambda for Y
pic_lambda_chroma    in   16     lambda for Cb and Cr
pic_alf_enable       in   3      ALF enables, bit 0 Y
pic_esao_enable      in   3      ESAO enables, bit 0 Y
stats_done           in   1      pulse, statistics of a valid picture ready
pic_abort            in   1      pulse, picture ended by a tag error
stat_rd_en           out  1      correlation read request
stat_rd_addr         out  8      class * 14 + j
stat_rd_data         in   256    terms 4j to 4j+3, two cycles after the read
esao_rd_en           out  1      ESAO read request
esao_rd_clear        out  1      clear the four entries after the read
esao_rd_addr         out  8      0 to 203
esao_clear_start     out  1      pulse, clear every ESAO entry
esao_rd_data         in   256    entries 4a to 4a+3, two cycles after the read
esao_busy            in   1      ESAO clear pass running
word_valid           out  1      result word valid, from a flip-flop
word_data            out  64     result word, from flip-flops
word_ready           in   1      ``u_res_if`` takes the word at this edge
msg_done             out  1      pulse, the cycle after the trailer was taken
===================  ===  =====  ===========================================

The ports of ``u_res_if`` are listed below.

===================  ===  =====  ===========================================
Port                 Dir  Width  Function
===================  ===  =====  ===========================================
clk                  in   1      core clock
port_rst             in   1      reset of ``res_valid``
core_rst             in   1      reset of the haul and skid stages and count
scan_en              in   1      scan shift, opens every clock gate
word_valid           in   1      word from the solver
word_data            in   64     word from the solver
word_ready           out  1      from flip-flops only
res_valid            out  1      port register, reset by ``port_rst``
res_data             out  64     port register
res_ready            in   1      sink takes the word at this edge
pictures_done        out  16     TRAILER words taken at the port
===================  ===  =====  ===========================================

Schedule
========

The steps of a valid picture follow each other as listed below. The ESAO
first pass starts with the region fits and runs beside them.

=====  ==========================================  ==========================
Step   Action                                      Fits
=====  ==========================================  ==========================
1      fit each region 0 to 15, store its dD       16 of one region
2      fit each pair (p, p+1), store its cost      15 of two regions
3      fit Cb and Cr, keep the sign of J           2 of one class
4      J(16) and the first best choice
5      15 merge steps (scan, merge, new pairs)     at most 27 new pairs
6      wait for the ESAO first pass
7      HEADER, then per component the ALF word,    chosen luma groups again,
       MAP, COEF_A and COEF_B, the ESAO word and   Cb and Cr again when on
       the OFFSET words
8      TRAILER, ``msg_done``
=====  ==========================================  ==========================

A merge step reads the cost of every current pair (16 cycles of reads and
one of compare), merges the cheapest pair, with the lower region numbers on
a tie, and updates the merged group's dD, the running sum of dD and J(F).
When J(F) is not above the best J so far, the group boundaries are copied as
the best choice, so a tie goes to the smaller F. The pairs on either side of
the merged group are then fitted. Each new pair is the merged group with its
left or right neighbour, so a step fits at most two.

Group boundaries are held as a 16-bit vector with a one at the first region
of each group. A group is named by its first region, and a pair by the first
region of its left group. The map of the chosen count gives region r the
number of ones in bits 1 to r.

The coefficients are not kept between fits. For each chosen luma group the
fit is run again just before its two coefficient words, and likewise for a
chroma class that is on.

Working store
-------------

The working store holds the statistic and factors of the fit in progress and
the dD and pair costs of the merge. Its map is given below.

==========  =====  ===========================================================
Words       Count  Contents
==========  =====  ===========================================================
0 to 53     54     group sums of the 54 terms, raw, 64 bits
54 to 89    36     L(i, j) for 1 <= j < i <= 8, at 54 + i(i-1)/2 + j, 32 bits
                   sign-extended
90 to 105   16     dD of the group that starts at region r, at 90 + r
106 to 120  15     merge cost of the pair whose left group starts at r,
                   at 106 + r
==========  =====  ===========================================================

Words 121 to 127 are unused. The fit engine owns the port while it is busy,
and the merge control uses it only between fits, so they never meet. The
dD, the pair costs and their sums are kept in 64 bits. For any picture the
block can take, a group statistic is below 2^46 and a dD below 2^58, so these
are exact.

Fit engine
==========

Gather
------

The group statistic is summed from the member classes only. For each word j
from 0 to 13 the engine reads class first to class last (k reads, one a
cycle), adds the four terms of each read into four 64-bit sums, and writes
the four sums into the store, one a cycle, after the last class. The next
word's reads start k + 3 cycles after the first, so its first data lands in
the cycle of the fourth write. Terms 54 and 55 are not written. The OR of all
written sums is kept, because bitlen of the OR equals bitlen of the largest
term, and s follows from it in one cycle. The gather takes 14k + 44 cycles
before the first multiply.

Op sequence
-----------

Every product of the fit passes through one pipeline, one op a cycle. An op
names its two operands and its accumulator, and may end with a post, the
step that turns the accumulator into a result. The sums of the rules are
formed so that the subtraction comes out of the accumulator. A sum
``x - (S >> 24)`` is formed as ``-((S - 2^24 x) >> 24)``, with the first op
loading ``-2^24 * x``. This is exact because x is an integer.

The forward substitution has the same form as a row of W and L, so it runs
as row 9 of the factorization, with ``A_9j = b_j``, ``W_9j = z_j`` and
``L_9j = y_j``. Within row i, the ops of element j are issued in the order
below.

===========  ==================================  ============================
Op           Operands                            Post
===========  ==================================  ============================
init W       -2^24 x A_ij (store)                W_i0 when j = 0
W product    W_ik x L_jk (store), k < j          W_ij after k = j - 1
L product    W_i,j-1 x P_j-1                     L_i,j-1 into the store
===========  ==================================  ============================

The last element of rows 1 to 8 is the diagonal. Its ops are the L product
of ``L_i,i-1``, ``-2^24 x A_ii`` and ``W_ik x L_ik`` for k < i, and its post
forms D_i, tests it against ``A_ii >> 16`` and starts the reciprocal. Row 0
has only this element. The back substitution runs i from 8 down to 0, with
``-2^24 x y_i`` and ``c_k x L_ki`` for k from 8 down to i + 1. The distortion
uses the second accumulator for E and the first for the row sums
``t_i = -128 b_i + sum over j < i of 2 q_j A_ij + q_i A_ii``, and adds
``q_i t_i`` as two products, ``q_i`` times bits 30 to 0 of t_i and ``q_i``
times the rest, shifted left by 31. Its first two ops load
``-4096 A_88 + 8192 b_8``, so the second accumulator ends as dD'. A fit
issues 374 ops.

The op that needs the newest result of its element is marked dependent and
placed last, so the independent products of the element fill the wait.

Stall rules
-----------

An op is held at issue in each of these cases:

- it is dependent, and an op with a post is in one of the four stages after
  issue,
- it uses P_j and P_j is not yet written,
- it reads the store, and the op in the post stage writes an L value.

A post writes its register at the end of the post stage, five cycles after
issue, so a dependent op can issue in that cycle and read the result in its
operand stage. The rounding of c_i to q_i runs in the cycle after the post
of c_i. A singular pivot stops the issue one cycle after its post, the
pipeline drains, the taps are cleared and dD is 0.

Multiplier pipeline
-------------------

The stages of one op are listed below. Edge numbers count from the edge at
which the op is issued.

=====  ==============  ======================================================
Edge   Stage           Action
=====  ==============  ======================================================
1      issue           store read, op tag registered
2      operand         store data shifted right by s (A and b) or taken as
                       L, operands selected and registered
3      partial         four 16x16 partial products, 33 bits each
4      product         sum of the partial products, 64 bits
5      accumulate      load or add into one of two 68-bit accumulators,
                       the addend optionally shifted left by 31
6      post            W, c (saturated), L (shift by 37 - e_j, or 45 - e_j for y, saturated),
                       D and pivot test, t_i, or dD
=====  ==============  ======================================================

The operands are 32-bit two's complement. Both split into a signed upper
and an unsigned lower half, so the partial products are unsigned times
unsigned, signed times unsigned twice, and signed times signed.

Reciprocal divider
------------------

``P_i = (2^61 - 1) / (D_i << e_i)`` is formed by a restoring divider. The
divisor lies between 2^30 and 2^31 and every dividend bit below 61 is one,
so the remainder starts at ``2^29 - 1``, each step shifts in a one, and only
32-bit compares are needed. One cycle finds e_i and shifts D_i. Then 16
cycles give two quotient bits each, of which the top one is always 0. An op
that uses P_i can issue 18 cycles after the post of D_i.

ESAO engine
===========

The engine reads one address (four bands) at a time, two cycles before it
uses the data, and computes the offsets that the address completes. In the
first pass that is four single bands, two pairs and the four (N = 16, 8, 4),
plus eight bands at odd addresses and all sixteen at the last. In the second
pass it is only those of the chosen N, and none where ESAO is off, so that
the component's entries are still read and cleared.

An offset takes five cycles: the band sums are selected, ``2|e| + n`` and
``2n`` are registered, and three restoring steps give q. Three steps suffice
for ``min(7, q)``, because every step succeeds when ``2|e| + n >= 16n``. In
the first pass the cost ``n o^2 - 2 o e + lambda bits(o)`` follows in two
cycles and is added into J(N), which starts at ``3 lambda``. After the last
class of a component, J(1) to J(16) are compared in five cycles, in order of
N, keeping the first of equal values. The first pass takes 8,538 cycles.

Each address is read exactly once with clear in the second pass, three cycles
or more after the previous read, so the clear write of the ESAO unit never
meets a read.

Invalid pictures
================

After ``pic_abort`` the solver waits until eight cycles have passed and
``esao_busy`` is 0, pulses ``esao_clear_start``, and waits for ``esao_busy``
to be seen at 1 and then at 0. It then sends HEADER with valid 0 and tag
error 1, and TRAILER with a count of 2. The correlation memories are not
read.

Cycle count
===========

The cycle model (``model/solver_schedule.py``) issues the op sequence with
the stall rules above, one cycle at a time, and adds the fixed lengths of the
merge, ESAO and message steps. A fit of k regions takes 14k + 593 cycles from
its request to its done pulse, of which 547 follow the gather. The worst case
takes the merge order with the largest new-pair fits, found by search over
all partitions, 16 chosen filters and 16 bands on every component, with every
enable on and the sink always ready.

The counts from ``stats_done`` to ``msg_done`` are listed below.

=============================================  =========  =========
Part                                           Worst      Typical
=============================================  =========  =========
16 region fits                                 9,728      9,728
15 pair fits                                   9,375      9,375
2 chroma fits                                  1,216      1,216
15 merge steps with new-pair fits              19,949     varies
Message, refits and ESAO second pass           15,870     varies
Total                                          56,142     42,134
=============================================  =========  =========

The typical figure is the mean over 2,000 random merge orders with 4 chosen
filters and 4 bands on every component. The first ESAO pass (8,538 cycles)
is hidden behind the fits. A singular fit ends early, so it only shortens
the count. With the statistics drain of a few thousand cycles before
``stats_done``, the message is complete well within 100,000 cycles of the
last sample beat.

The RTL was simulated at unit level for ten kinds of statistics, and its
count from ``stats_done`` to ``msg_done`` agreed with the model to within
the two cycles of the measurement points. That run does not replace the
block testbench.

Result interface
================

``u_res_if`` has three registers in line. The haul stage, placed near the
solver, takes a word whenever it is empty or the skid register is empty. The
port register at the north-east pins holds ``res_valid`` and ``res_data``,
and the skid register takes the word that arrives while the port register is
held. ``word_ready`` depends only on the haul and skid valid flags, and
``res_ready`` reaches only flip-flop inputs and clock-gate enables, never
``res_valid`` or ``res_data`` directly. With ``res_ready`` at 1 one word
passes each cycle.

``res_valid`` is reset by ``port_rst``, so it falls one cycle before the rest
of the core is reset and stays 0 until the haul stage, reset by
``core_rst``, has a word. ``pictures_done`` counts the TRAILER words taken at
the port since ``core_rst`` and wraps at 16 bits.
