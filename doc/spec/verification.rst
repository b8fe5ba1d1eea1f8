.. ============================================================================
.. verification.rst  Testbench, runs and how to run them
.. ============================================================================

Verification
============

The block is verified at its ports by one self-checking testbench,
``tamega_alf_tb``, which holds the design once as ``dut`` at its default lane
count. The testbench drives the sample bus as the filter partition would,
takes the result stream as a sink, and reads and writes the register ring as
a host. Every result word is compared with the word written by the reference
model into the case files, so the testbench itself holds no model of the
statistics or of the solver. It touches no signal inside the design, and it
reads its case files and writes none.

Testbench
---------

The testbench is made of the parts listed below.

=================  ===========================================================
Part               Function
=================  ===========================================================
Clocks             ``clk`` at the period given by ``+period_ns`` (0.889 ns
                   nominal), ``ring_clk`` at 5 ns from a first edge between 1
                   and 3.8 ns that changes with the run, so the two clocks
                   meet at a different phase in every run
Sample source      sends the beats of a picture with valid and ready, either
                   valid in every cycle or valid at random with 60% chance,
                   never withdrawing a beat before it is taken
Result sink        takes result words with ``res_ready`` always 1, at random,
                   in random bursts of up to 400 cycles low, one word in 512
                   cycles, or up to a given word of a message
Ring host          shifts the 96-bit chain LSB first through ``ring_si`` with
                   ``ring_shift``, pulses ``ring_update``, and reads the old
                   chain back from ``ring_so`` during the same shift
Port monitor       the checks of the next section, on ports only
Scoreboard         compares each word taken with the next expected word
=================  ===========================================================

Inputs are driven 100 ps after the rising edge of their clock and outputs are
sampled at the rising edge. The resets are driven at any phase, but never
within 50 ps of a rising edge of either clock, so that the testbench and the
design count the same edges.

Each picture's configuration is written into the ring before the picture's
first beat, and the source waits 24 ring cycles after ``ring_update`` before
it sends that beat. Pictures that are sent again, or sent after ``rst_n``,
are expected with the picture number that section Picture number of the port
interface document gives them, so the HEADER and TRAILER numbers of the case
file are replaced by the count of pictures begun since ``rst_n``. The
malformed case is sent once from reset and keeps the numbers of the case
file.

Case files
----------

The cases are written by the reference model into ``tests/cases/<case>/``
and read with ``$readmemh``. Each holds the three files below.

=============  =============================================================
File           Line
=============  =============================================================
beats.hex      one 96-bit beat, 24 hex digits
results.hex    one 64-bit expected result word, 16 hex digits
pictures.hex   ``{beat_count[31:0], result_word_count[31:0], config[63:0]}``,
               the configuration being the ring word [63:0] in effect at the
               picture start
=============  =============================================================

Before sending a well-formed case, the testbench checks every beat's tag
against the frame order of section Frames and order of the port interface
document, the beat count against the picture size, and that each picture's
words form one message. Before sending the malformed case, it applies the tag
rules of section Tag check and realignment to the whole beat stream, and
checks that the case holds the same sequence of valid and invalid messages.
The tag error count found this way is the count expected in the ring status.
A missing or short file fails the run.

Port checks
-----------

The checks below run in every run from the first reset on. Nothing is judged
before the first reset has reached the port registers, so a run may start
from any state.

+------------------------------------------------+-----------------------------+
| Check                                          | Rule                        |
+================================================+=============================+
| Every word taken equals the next expected word | Result words, Message order |
+------------------------------------------------+-----------------------------+
| No word is taken where none is expected        | Message order, Core reset   |
+------------------------------------------------+-----------------------------+
| Every message starts with a HEADER, holds no   | Word format, Message order  |
| second HEADER, and its TRAILER counts the      |                             |
| words of the message and carries the HEADER's  |                             |
| picture number                                 |                             |
+------------------------------------------------+-----------------------------+
| Every word type is one of the listed types     | Word format                 |
+------------------------------------------------+-----------------------------+
| No beat and no word is taken at the fifth or   | Core reset, Minimum lengths |
| a later rising edge of ``rst_n`` low           |                             |
+------------------------------------------------+-----------------------------+
| No beat is taken at the first 204 rising       | Core reset, Flow control    |
| edges after ``rst_n`` rises (ESAO clear)       |                             |
+------------------------------------------------+-----------------------------+
| ``smp_ready`` is 0 before, and 1 at, the       | Core reset                  |
| first edge at which section Core reset lets a  |                             |
| beat be taken, after every reset that meets    |                             |
| the condition given there                      |                             |
+------------------------------------------------+-----------------------------+
| ``smp_ready`` and ``res_valid`` are never      | Ports                       |
| unknown, and ``res_data`` is known while       |                             |
| ``res_valid`` is 1                             |                             |
+------------------------------------------------+-----------------------------+
| ``res_valid`` stays 1 and ``res_data`` stays   | Ports (valid/ready rule)    |
| unchanged until the word is taken              |                             |
+------------------------------------------------+-----------------------------+
| ``smp_ready``, ``res_valid`` and ``res_data``  | Core reset                  |
| change only at a rising edge of ``clk``, and   |                             |
| ``ring_so`` only at a rising edge of           |                             |
| ``ring_clk``                                   |                             |
+------------------------------------------------+-----------------------------+
| ``ring_so`` is 0 from the fifth rising edge of | Ring reset                  |
| ``ring_rst_n`` low                             |                             |
+------------------------------------------------+-----------------------------+
| The old chain read back holds the word last    | Operation, Register map     |
| written in bits [63:0] and 0 in [95:88]        |                             |
+------------------------------------------------+-----------------------------+
| The chain read after ``ring_rst_n`` holds the  | Ring reset, Register map    |
| defaults of the register map and 0 status      |                             |
+------------------------------------------------+-----------------------------+
| ``pictures_done`` equals the messages taken    | Register map, Core reset    |
| since ``rst_n``, and ``tag_errors`` the tag    |                             |
| errors sent since ``rst_n``                    |                             |
+------------------------------------------------+-----------------------------+

The status is read 64 ring cycles after the last message, since it is copied
to the ring only about every 30 ring cycles. To read it, the host pulses
``ring_update`` with the committed configuration still in the chain, so the
shadow is written again with the same word.

A run stops at the first failure and prints ``BENCH FAIL`` with the word
index, the line of ``results.hex``, and the expected and received words. A
watchdog fails the run when no beat and no word has been taken for 200,000
cycles, or when the run passes 60 million cycles.

Configuration probe
-------------------

Many reset and ring cases need only to know which configuration the core
holds, and a whole picture takes about as long as the solver. The testbench
therefore sends a probe: a start beat followed by a beat whose column field
is 2 where 1 is expected. By section Invalid pictures of the port interface
document the core answers with a HEADER of valid 0 and tag error 1, whose
enables, width and height are those of the configuration it committed, and a
TRAILER of two words. A probe costs the ESAO clear and a few hundred cycles,
and it adds one to the expected tag error count and to the picture number.
The random configurations used with probes differ from the configurations
they are compared with in every field that the HEADER shows, so a mix of two
words is seen.

Runs
----

Each run is selected by its plusargs, and ``+case=NAME[,NAME]`` replaces its
cases. The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 14 46 22

   * - Run
     - Cases
     - Checks
     - Covers
   * - ``test=workload``
     - workload
     - Three pictures, source always valid, sink always ready. Prints both
       figures.
     - throughput and latency goals; review findings 1, 10 and 11
   * - ``test=one_ctu``
     - one_ctu
     - Random inputs with both resets high for a random time, then both
       resets and one 8x8 picture.
     - review finding 3
   * - ``test=edge``
     - edge_ctus, edge_widths
     - Partial edge CTUs and 4-sample chroma frames; edge CTUs 16, 24, 40,
       48 and 56 wide, pictures of 2 and 5 CTU columns and of 9 CTU rows,
       and CTUs in regions 6 and 7.
     - frame order, fold stall, region map
   * - ``test=backpressure``
     - edge_ctus, one_ctu
     - Random valid on the sample bus; random ready and holds of up to 400
       cycles on the result stream; a sink that takes one word in 512 cycles;
       a sink that stops with two words of a message left, so the next
       message waits behind them.
     - flow control of both streams
   * - ``test=core_reset``
     - one_ctu
     - ``rst_n`` alone at a random beat of a picture, whose remaining beats
       are then discarded without an error; at words 0 and 1 of a two-word
       message and at a random word and the last word of a whole message,
       with ``res_ready`` low and high during the reset; in 36 clk steps
       across a ring-to-core transfer, after which the reloaded shadow must
       be complete; after one and after two updates; then a whole picture
       whose first beat waits for ``smp_ready``.
     - reset requirements; review findings 4, 5, 6 and 14
   * - ``test=ring_reset``
     - one_ctu
     - ``ring_rst_n`` alone in mid-picture, that picture and the next
       checked on the old configuration; in 28 clk steps across a transfer,
       where the old configuration must stay if the reset falls before the
       edge that samples ``ring_update``, and old or new, complete,
       otherwise; after one and after two updates; ring accesses in the
       first ring cycle after the reset; then a whole picture configured
       that way.
     - reset requirements; review findings 5 and 15
   * - ``test=both_resets``
     - one_ctu
     - Both resets at 8 clk and 4 ring cycles, from a random start and in
       34 clk steps across a transfer, the core then holding the defaults;
       a whole picture at the end.
     - reset requirements; review findings 5 and 16
   * - ``test=config_update``
     - config_update
     - Each next configuration written mid-way through the picture before
       it; a second ``ring_update`` 2, 3 and 4 ring cycles after the first
       with the chain shifted between them, the core ending with the second
       word complete; a whole picture configured that way.
     - review finding 16
   * - ``test=malformed``
     - malformed, malformed_rows
     - Wrong tags, discarded beats, a stray beat between pictures and a
       picture ended by the next start beat; exact tag error count. Then,
       from reset, a wrong tag and an early start beat each on the first beat
       of a row, each followed by a whole picture.
     - review findings 4 and 17
   * - ``test=flat``
     - flat_max, flat_zero, dark_ctu
     - Every sample 1023, then every sample 0, then an 8x8 picture of dark
       content with pivots D_i between 128 and 255.
     - review finding 2, small pivots
   * - ``test=large_small``
     - large_small
     - A 192x192 picture, then a 64x64 picture with 15 regions empty.
     - review finding 3
   * - ``test=wide``
     - wide_3840, lambda_off
     - 60 CTUs in a row with the width field above its limit; lambdas at
       65535 and enables at 0.
     - register map limits
   * - ``test=status_reset``
     - one_ctu
     - ``rst_n`` alone at its minimum length, 401 times, each at an offset
       after a ``ring_clk`` edge about 450 ns after the previous reset. The
       offsets run from 0 to 40 ns in 0.1 ns steps, so the resets meet every
       phase of the status handshake. A probe after each reset raises both
       status counts, which the next reset clears. The design's assertion
       ``a_status_settled`` judges every copy of the status hold, and the
       status read after the sweep must equal the counts taken.
     - reset requirements; status transfer
   * - ``test=workload +lanes=27``
     - workload
     - The workload run on the design with its default lane count set
       to 27. The workload run fails where cycles_per_ksample is above
       54000/L, with L given by ``+lanes`` (18 where absent), so the bound
       is 2000 here and 3000 at L = 18.
     - throughput goal at L = 27; review finding 10

The last two runs are not among the sign-off command's twelve. ``make
bench-extra`` builds the testbench as in section Running the bench, with
assertions on, into ``build/bench_extra`` for ``test=status_reset`` and into
``build/bench_lanes27`` for the L = 27 run, whose top level is a copy of
``rtl/tamega_alf.sv`` with the default of ``L`` changed. A run passes there
only with exit status 0, ``BENCH PASS`` as its last line and no ``BENCH
FAIL``, error or failed assertion in its log. ``make ci`` includes it.

Figures
-------

The runs print the figures below as ``FIGURE name value``.

=====================  ==========================================================  =========
Figure                 Definition                                                  Goal
=====================  ==========================================================  =========
cycles_per_ksample     ``clk`` cycles from the first taken beat of a picture's     3000
                       second CTU to the first taken beat of its last CTU, per
                       1000 picture samples of the CTUs in between (each CTU
                       counted as w*h*3/2), rounded, the largest over the
                       pictures of ``test=workload``
latency_cycles         the most ``clk`` cycles from a picture's last taken beat    100,000
                       to its last taken result word; printed by runs with the
                       sink always ready
=====================  ==========================================================  =========

Values the documents leave open
-------------------------------

Where the port interface document gives no figure, the testbench uses the
values below.

======================================  ============================================
Value                                   Choice
======================================  ============================================
Commit after ``ring_update``            the next beat waits 24 ring cycles, which
                                        covers a transfer that waits behind another
Transfers at the start of a core reset  beats and words may still be taken at the
                                        first four rising edges of ``rst_n`` low
                                        (two synchronizer stages, the port stage and
                                        the edge at which the port registers load 0)
Ring chain after a ring reset           the register map defaults in [63:0] and 0 in
                                        [95:64]
Status delay                            64 ring cycles
Reset falling during a transfer         the old configuration is required only where
                                        ``ring_rst_n`` falls before the ``ring_clk``
                                        edge that samples ``ring_update``
======================================  ============================================

The rule that ``smp_ready`` is 0 from a picture's last beat until its message
has been handed to the result interface is not checked at the ports, since
the hand-over is not seen there.

Running the bench
-----------------

The testbench is built once with Verilator from the project root, with the
package first, and each run is started with its plusargs, for example:

.. code-block:: sh

   verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
       --top-module tamega_alf_tb --Mdir build/tb/obj -o bench \
       rtl/tamega_pkg.sv $(ls rtl/*.sv | grep -v tamega_pkg) tb/models/*.sv \
       tb/tamega_alf_tb.sv
   build/tb/obj/bench +test=workload +period_ns=0.889

``+seed=N`` changes the random choices, whose default seed is taken from the
run's name, and ``+cases_dir=DIR`` reads the cases from another folder. The
sign-off command builds the same files and runs every entry of the bench's
plusargs list.

Results on the RTL
------------------

The testbench was built with Verilator 5.046 as above on the RTL at its
default lane count (L = 18), and each run was started with ``+period_ns=0.889``
and the default seed. The results are listed below, with the simulated
``clk`` cycles and the CPU time of the simulation.

===================  ======  =========  =======  ============================
Run                  Result  Cycles     CPU (s)  Figures
===================  ======  =========  =======  ============================
test=workload        pass    298,761    2.40     cycles_per_ksample 3000,
                                                 latency_cycles 27908
test=one_ctu         pass    18,799     0.12     latency_cycles 16433
test=edge            pass    403,698    3.05     latency_cycles 46224
test=backpressure    pass    185,645    1.75
test=core_reset      pass    108,738    1.04
test=ring_reset      pass    108,975    1.11
test=both_resets     pass    84,733     0.70
test=config_update   pass    122,380    0.71
test=malformed       pass    226,077    1.21
test=flat            pass    74,503     0.76     latency_cycles 14954
test=large_small     pass    245,719    3.11     latency_cycles 40773
test=wide            pass    230,918    1.40     latency_cycles 23511
===================  ======  =========  =======  ============================

The twelve runs took 17.3 s of CPU time together, against the 40 s allowed
for the bench, on a machine shared with other jobs.

Every run also passed against a behavioural stand-in of the ports, on which
planted faults were each caught: a beat taken during reset, a changed result
word, a wrong ``pictures_done``, a lost first ring access, ``res_valid``
withdrawn before its word was taken, a wrong TRAILER count, and a spurious
update of defaults after a ring reset. On the RTL, a changed line of
``results.hex`` was reported with its word index, line, and expected and
received words.

Code coverage
-------------

Line and branch coverage of the RTL over all twelve runs is measured by the
sign-off command, which builds the bench with Verilator line coverage and
merges the runs:

.. code-block:: sh

   signoff run signoff/tamega_alf.toml --only coverage -j 4 --out build/cov/run3

Both bars are 90%. The figures are listed below, before the cases
malformed_rows, edge_widths and dark_ctu, the two slow sinks of
``test=backpressure`` and the exclusions were added, after them, and at
the current RTL and testbench (the run of the mutant command below).

==========  =====================  =====================  =====================
Measure     Before                 After                  Current
==========  =====================  =====================  =====================
Lines       98.63% (2091 of 2120)  99.76% (2093 of 2098)  99.72% (2121 of 2127)
Branches    96.42% (888 of 921)    99.56% (904 of 908)    99.46% (917 of 922)
==========  =====================  =====================  =====================

Before, the points missed were in ``win_fetch`` (13 width codes of the last
word of a row), ``solver`` (10 branch arms of the merge and of the result
words), ``smp_if`` (7 region map entries and region steps) and
``solver_fit`` (3). The exclusions in the sign-off configuration leave out
code that no input reaches, with the reasons below.

+-------------------------------+----------------------------------------------------+
| Code left out                 | Reason                                             |
+===============================+====================================================+
| ``solver``, the arms of       | A left or right pair cost is computed only after a |
| ``group_count != 5'd1`` after | merge that leaves a neighbour group, so at least   |
| the pair costs and after a    | two groups remain there. A merge that starts at    |
| merge                         | region 0 and ends at region 15 leaves exactly one. |
+-------------------------------+----------------------------------------------------+
| ``solver``, the arm of        | The clear pass runs only after a reset or on the   |
| ``!esao_busy`` that waits in  | solver's own request, and both end before a        |
| ``T_ABORT_WAIT``              | picture can begin, so an aborted picture never     |
|                               | finds it running.                                  |
+-------------------------------+----------------------------------------------------+
| ``solver_fit``, the hold arm  | The clock of the tap register is gated by the      |
| of the tap register           | reset, the singular stop and ``round_valid``, so   |
|                               | with ``scan_en`` at 0 the hold arm never runs.     |
+-------------------------------+----------------------------------------------------+
| ``win_fetch``, width codes 8, | A luma frame of 8 to 64 samples gives an odd code  |
| 10, 12 and 14                 | and a chroma frame of 4 to 32 samples a code of 7  |
|                               | or less.                                           |
+-------------------------------+----------------------------------------------------+

The points still missed are listed below. None is reached after a reset in
the functional mode, except the last, which needs a statistic above 2^38.

+--------------------------------+-------------------------------------------------+
| Point                          | Reason                                          |
+================================+=================================================+
| ``smp_if``, default of the     | the mode register holds one of its five codes   |
| mode case                      |                                                 |
+--------------------------------+-------------------------------------------------+
| ``solver``, the wait arm of    | the result register is empty whenever the       |
| ``T_HEADER``                   | header state is entered                         |
+--------------------------------+-------------------------------------------------+
| ``solver_fit``, default of the | the states it would cover are handled by the    |
| state case under an issue      | outer case                                      |
+--------------------------------+-------------------------------------------------+
| ``solver``, last arm of the    | the component count runs from 0 to 2 and        |
| ``alf_on`` select              | never reaches 3                                 |
+--------------------------------+-------------------------------------------------+
| ``solver_fit``, left shift of  | a statistic of at least 2^38 needs about 16     |
| the distortion                 | bright, textured CTUs in one fit, more than the |
|                                | bench's time allows                             |
+--------------------------------+-------------------------------------------------+

The first four share their line text with reached points, so an exclusion
cannot name them alone.

Mutants
-------

The mutant check was last run in the whole sign-off run of the RTL with
the SRAM clock gates (run signoff-10). It caught 30 of the 30 mutants drawn
over all modules (100%) and 19 of the 20 drawn in control logic (95.0%).
The command set aside two draws by its rule for RAM pins, without a proof,
and drew others: the solver store's enable stuck at 1 where it reaches the
SRAM's ``ce_in`` (the same change as the survivor below), and bit 0 of the
solver's ``step`` stuck at 1 in the store's write enable. Before the gates,
the run with the bench and coverage by the command below caught 29 (96.7%)
and 19 (95.0%); the run before the check of the first ``smp_ready`` after a
reset caught 28 (93.3%) and 19 (95.0%), and the run before the new cases 27
(90.0%) and 18 (90.0%).

.. code-block:: sh

   signoff run signoff/tamega_alf.toml --only lock,design,bench,coverage,mutants \
       -j 4 --out build/signoff/function

The survivors of the earlier runs are listed below with their outcome. The
fold's step limit is the only survivor of the last run.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Outcome
   * - ``solver_recip``, bit 7 of the held pivot ignored when the leading
       one is found
     - Caught by ``test=flat`` with the case dark_ctu. An 8x8 picture of
       dark, smooth content gives fits whose pivots D_i lie between 128 and
       255, above the singular threshold. The mutant shifts such a pivot too
       far, and the luma ALF word, which turns off, is the first word that
       differs.
   * - ``win_pack``, ``pending_deblocked`` set by the reset
     - Caught by ``test=malformed`` with the case malformed_rows. When a
       picture ends with a tag error on the first beat of a row, the flush
       that follows is a reset of the window. The mutant then writes the
       stale word and reports a row as complete, so the window of the next
       picture reads a row before it is written, and the result words of
       that picture differ.
   * - ``core_reset``, ``port_rst_delayed`` stuck at 0
     - Caught by ``test=one_ctu``, which stops with ``smp_ready is 1 at
       rising edge 211 after rst_n rose, before edge 212``. The core then
       leaves reset one cycle after the port registers instead of two, and
       the only change at the ports is that ``smp_ready`` is first 1 one
       edge early. Section Core reset of the port interface document now
       gives that edge and its condition, and the testbench checks it after
       every reset that meets the condition. With the mutant applied by
       hand, all twelve runs stop with the same message.
   * - ``sram_128x64`` in the solver, ``ce`` stuck at 1
     - Equivalent. No write enable is 1 without ``ce``, so the mutant adds
       only reads. The fit samples the read data only in the cycle after an
       issued operation that reads the store, the merge only in the cycle
       after a step with ``ce`` at 1, and the scan only with its valid flag,
       which follows ``ce``. The extra reads are never sampled.
   * - ``fold``, the limit ``step <= 26`` of ``read_step`` stuck at 1
     - Equivalent. The mutant adds a read at step 28 of a fold, at the first
       word of the next class. The read register loads on odd steps up to
       27, in the cycle after a solver read and during a reset, and its data
       is used only after one of the first two. The solver reads only after
       the last fold of a picture, so the extra read data is never used.
