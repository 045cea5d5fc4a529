Verification plan
=================

The top-level testbench drives ``phasmid_top`` through its ports only, the
way the channel estimator, the demapper and the host would. Every
expectation comes from the specification, the interface specification and
the Python reference model, never from the RTL. The bench is self-checking:
a run ends with ``BENCH PASS`` as its last line only when every check held,
and prints ``BENCH FAIL`` with a reason at each mismatch.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Module
     - Role
   * - ``tb/phasmid_tb.sv``
     - ``phasmid_tb``
     - clocks, resets, the design, monitors and scoreboard, the runs
   * - ``tb/apb_master.sv``
     - ``apb_master``
     - APB requester, one access at a time, dropped when ``presetn`` falls
   * - ``tb/stream_source.sv``
     - ``stream_source``
     - input stream, plays words from a vector file with random idle cycles
   * - ``tb/stream_sink.sv``
     - ``stream_sink``
     - output stream, ready always, at random, or one cycle in 32

``clk`` runs at the period given by ``+period_ns`` (1.176 ns by default) and
``pclk`` at 10 ns with a random phase, so the two never keep one alignment
from run to run. ``+seed=N`` picks another phase (and, in Verilator, other
random stimulus). Reset edges are
placed at least 0.15 ns away from either clock's rising edge, so that the
bench's own two-flop models of the reset synchronizers see each edge in the
same cycle as the design. Resets are applied at the specification's minimum
length, which at these periods is 40 ns for both (four ``pclk`` cycles).

The scoreboard follows blocks, not words. A block whose ``in_last`` is taken
with no core reset since its header is expected at the output, in order, as
exactly its rows between ``out_first`` and ``out_last``. When the core's
ports close for a reset, the expected blocks are dropped, since the
specification says that a core reset loses every block in flight, and the
next output row must carry ``out_first``.

Checks in every run
~~~~~~~~~~~~~~~~~~~

- While ``rst_n`` is synchronized low, and for one cycle after the
  synchronized release, ``in_ready`` and ``out_valid`` are low. The same
  holds for ``apb_pready`` and ``presetn`` in the ``pclk`` domain.
- A word offered on the output stream and not taken stays on the port
  unchanged until it is taken, except where a core reset closes the port.
- Every output row lies inside a block, a block opens with ``out_first``
  and closes with ``out_last`` on exactly its last expected row, and each
  row equals the model's row bit for bit.
- ``in_ready``, ``out_valid``, ``apb_pready`` and ``irq`` are never unknown
  once the resets have acted, and an offered output word has no unknown
  bit.
- Every APB access completes within 2000 ``pclk`` cycles, with known
  ``apb_pslverr`` and read data.
- A watchdog ends a run that outlives its time with ``BENCH FAIL``.

Runs
----

Each run is selected with ``+test=NAME``. The last column names the rows of
the design review that the run covers.

.. list-table::
   :header-rows: 1
   :widths: 12 60 16

   * - Run
     - What it checks
     - Covers
   * - ``workload``
     - The MMSE configuration image, then back-to-back blocks of 96, 40, 96,
       24 and 96 subcarriers with random channels over the full input
       headroom and a different noise variance in each block. Every row is
       bit-exact against the fixed-point kernel of the model that the image
       names, and ``ERROR`` stays clear. The run prints
       ``FIGURE cycles_per_subcarrier``, the largest gap between the first
       rows of successive blocks divided by the later block's subcarriers
       (the limit is 32). It keeps the array busy, so its activity is used
       for power.
     - R1, R2, R3
   * - ``slow_sink``
     - The same image with a sink that takes one row in 32 cycles, so the
       collector and the streamer share the output SRAM ports for the whole
       run. Besides two random blocks, one block has full-scale inputs
       outside the headroom, one a zero channel with zero noise variance
       (zero pivot, so a zero divisor), and one a weak channel with a
       negative noise variance, which makes the pivot negative.
     - R3, R5
   * - ``links``
     - Tile 3 sends four values east in slots 0 to 3. Tile 4 reads each in
       the one slot in which it stands (6 to 9), stages them and returns
       them west, and tile 3 reads them in slots 14 to 17. A link that is a
       cycle early or late changes the rows.
     - R4
   * - ``arith``
     - Six small programs, fed with edge values (full scale, zero, rounding
       ties, segment boundaries), with a core reset between them. Each
       program is played as one block per tile, and each block is read out
       by its own tile (see below), so every tile's ALU PEs, SFU, both
       result words and all eight contexts of every PE and of the SFU are
       checked. The programs cover accumulator saturation, MAC, MSU and ACA
       in every PE, MACN and MSUN in PE 2, product and output rounding, MUL, ADD, SUB, SLA, SRA
       over 15 bits, MIN, MAX, LT, immediates and a register preload; DIV
       with a zero divisor, negative operands and saturation, SQRT of zero,
       of negative values and with a negative B; POLY over all segments; a
       divide issued while the unit is busy and a POLY result meeting a
       divide result (both set the slot-conflict bit). POLY first runs on
       the coefficients left by reset with no ``TAGCFG`` word, then on two
       functions loaded from the store (one to every tile, one to four
       tiles) with a few broadcast ``COEF`` words on top (entries 48 and 63
       must be ignored), then on the bitwise complement of both, so that
       every coefficient bit is seen at both values. The tag slots are
       chosen so that a staged word sits one slot from its tag load, and a
       tag slot off by one bit moves rows. The last two programs are
       described under Edge programs below.
     - R5
   * - ``reset_core``
     - ``rst_n`` alone, ten times in mid-traffic, at each phase of a stream
       transfer (input taken, input held, output taken, output held, idle).
       After release the source either goes on with the rest of the broken
       block, which the writer must drop, or offers the next header in the
       first cycle. The first APB access after release is a ``PERIOD``
       write, which either takes effect or is refused with no effect. The
       array is then reprogrammed and every later block is exact. Dropping
       words after a reset must not set the input framing error.
     - R6, R7, R8, S2
   * - ``reset_cross``
     - ``rst_n`` in each ``clk`` cycle of a coefficient store write and of
       a read (a core command, 69 positions), then a read in the first
       ``pclk`` cycle after release. A command that completes has taken
       effect and returns the row's data, a refused one changes nothing
       but the row it may have written, and an unrelated row and the
       ``pclk``-side registers are never disturbed.
     - R7
   * - ``reset_apb``
     - ``presetn`` alone in each half ``pclk`` cycle of a coefficient store
       write, while both streams run. In the first access after release and
       those that follow, the APB registers read their reset values
       (``IRQ_EN`` 0, ``PERIOD`` 31, ``WINDOW`` 1024), ``STATUS`` still
       shows the array running, the row holds the old or the new value, and
       no stream block is lost.
     - R6, R7, S2
   * - ``reset_both``
     - Both resets together from a random state (random words on the
       input, random APB accesses, no reset since time 0), and twice more
       in mid-traffic. ``ID`` is read in the first cycle after release and
       a header is offered there. Every block after each reset is exact.
     - R6, R8
   * - ``framing``
     - Blocks with a count of 0, a count of 97, an early ``in_last``, a
       late ``in_last`` and an ``in_first`` inside an open block, between
       good blocks (one of 96 subcarriers). Each bad block is dropped and
       sets ``ERROR`` bit 0, the new block after the inner ``in_first`` is
       kept, and every good block is exact. Then two blocks of over 51
       subcarriers fill both banks, the array is stopped, and two more are
       written with ``test_mode`` high. No SRAM may take them, so after
       every context is written again and the array restarts, they come out
       with the data of the first two and their own headers.
     - R8, S3
   * - ``run_control``
     - While running, writes to ``PERIOD``, ``FEED``, ``LOAD`` and
       ``CFG_HI`` of the kinds ``ALU_CTX``, ``SFU_CTX``, ``COEF``,
       ``PERIOD`` and ``TAGCFG`` end with ``apb_pslverr``, leave the
       registers as they were and change no result. STOP is issued while a
       96-subcarrier block is fed: that block comes out whole before
       ``STATUS`` shows the array stopped, no block starts while stopped,
       and after START the next block cannot come out sooner than a whole
       block's feeding time. START while running changes nothing. The run
       ends with the ``stop_drain`` sequence after a core reset.
     - R9, S4
   * - ``collector``
     - Sixteen blocks of one subcarrier back to back at P = 32, with the
       tags carried tile to tile over the eastbound links. Then one block
       with a context that stages word 0 a second time in each period: the
       collector drops the copies and sets ``ERROR`` bit 1, the rows stay
       exact, and later blocks are exact with the bit clear.
     - R10, S1
   * - ``apb``
     - Every register: values after reset (``PERIOD`` 31, ``WINDOW`` 1024,
       ``FEED`` 0, ``CTRL`` and ``LOAD`` read 0), field widths, ignored
       address bits 1:0, writes to ``ID``, ``STATUS`` and 0x034 ignored
       without an error, refused unlisted addresses, all 64 ``FEED``
       entries. ``irq`` follows ``ERROR`` and ``IRQ_EN`` after an input
       framing error, and clears with it. Coefficient store rows are
       written and read back, function 3 is loaded into every tile and
       function 5 into tile 7 alone, and a POLY program on tiles 6 and 7
       shows which tile holds which function.
     - R9
   * - ``stop_drain``
     - Sixty-four blocks of one subcarrier at P = 64, each run alone: START,
       the block, then STOP written d cycles after its row was taken, for d
       = 0 to 63. Tile 1 stages both result words with MOVs issued in slots
       40 to 43 and loads its tag in slot 44, so a STOP that reaches it in
       slots 41 to 43 of the next period finds writes to staging lane 3 in
       flight. Once ``STATUS`` shows the array stopped, ``ERROR`` must read
       0, ``irq`` must stay low with ``IRQ_EN`` bit 1 set, every row is
       exact, and no extra row comes out.
     - S4, R10

The sign-off command takes twelve runs at most, so ``stop_drain`` is not
in its list, and ``run_control`` repeats the sequence instead. All twelve
runs together take about 14 s in Verilator
(``verilator --binary --timing``), of which ``arith`` takes 4 s, and
``stop_drain`` alone takes 1 s (31 us of simulated time).

An APB write starts on a ``pclk`` edge, so in ``stop_drain`` the STOP
reaches the tiles in steps of about 8.5 ``clk`` cycles as d grows. At the
present latency of the command crossing it reaches tile 1 in slots 41 and
42 for eight or nine values of d. A change of a few cycles in that latency
can move these points out of the three slots that matter. The model test
``test_stop_after_a_row_stages_nothing`` steps the STOP through every
cycle of the period instead.

Edge programs
~~~~~~~~~~~~~

The ``arith_round`` and ``arith_sat`` programs hold the cases that the
earlier four reach in only some PEs or some tiles.

In ``arith_round`` every PE shifts two y lanes right with rounding (PE0 by
1, PE1 by 2, PE2 by 3 bits). Each block has eight subcarriers, and across
them the three low bits of each PE's two lanes take all eight patterns with
each sign, so every PE rounds ties, and values just below and above one
half, both positive and negative. PE2 also reads feed lane 13 as source A,
which must read 0. PE0 subtracts with an output shift of 21, which SUB must
ignore.

In ``arith_sat`` the operands come from registers loaded over the
configuration bus. Each PE adds three products of -32768 by -32768, so the
accumulator is held at 2^31 - 1, then subtracts two more and writes out
-1. It then starts again with three subtractions, which hold it at -2^31,
and adds two, which gives 0. A limit that is off in any bit changes one of
these results. PE1 also reads the negative limit with ``ACC`` and an
output shift of 16, and its write-out after the positive limit uses an
output shift of 16 in the odd tiles and 0 in the even ones. PE0 takes its
-32768 from a register that PE1 writes, so a write from one PE into
another's register file is seen.

The configuration of ``arith_sat`` is built to show decoding faults:

- The ``RF`` words to PE2 come after its contexts and use the indices of
  contexts in use, so an ``RF`` word taken as a context word stops PE2.
- Each tile gets its own PE2 register value and its own high half of one
  PE1 context, as words addressed by hop count, and these values reach the
  rows, so the tiles' rows all differ.
- Before the first block, tile 0 is started alone by a ``START`` word
  addressed by hop count. A ``TAGCFG`` word that would stop it from staging
  is sent to it while it runs, which it must refuse with ``ERROR`` bit 4.
  A ``STOP`` word addressed by hop count then stops it again.
- Before each later block, the reading tile gets its ``TAGCFG`` word
  (``tag_src`` 0) again, right after the word that switches the previous
  tile to ``tag_src`` 1. A tile that took a word addressed to another tile
  would stage its own rows and replace the reading tile's.
- A ninth block gives tile 0 P = 8 and ``tag_src`` 0 and starts it alone
  before the array's START. Tile 0 must refuse the ``PERIOD`` word of that
  START and set ``ERROR`` bit 4. At P = 8 it never reaches its contexts or
  its tag slot, so it stages nothing and tile 7 reads the block. A tile 0
  that took the refused word would run at P = 32 and replace tile 7's rows
  with its own.

The two result words of a tile share its four staging lanes, so both
programs write every lane of word 0 before the first lane of word 1.

Reading out one tile at a time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only two result words per subcarrier reach the output, so a program that
every tile runs is read out through one tile per block. All tiles start
with ``tag_src`` 0, and tile 0 reads the first block. Before each later
block, the tile that read the last one gets ``tag_src`` 1. The tiles west of
the reading tile then copy tile 0's west link tag, which is never valid, and
stage nothing. The tiles east of it stage in the same local slots, so their
words meet the reading tile's words on the result bus and are dropped, which
sets the collision bit. For example, while tile 3 reads, tiles 0 to 2 stage
nothing and tiles 4 to 7 lose every word. The array is stopped for each
``TAGCFG`` word, and each block's rows come from the array model with the
configuration then in force, which holds because these programs keep no
state from one period to the next.

Vectors
-------

``tests/cases/gen_cases.py`` writes every vector file from the reference
model (``python3 tests/cases/gen_cases.py``, with a fixed seed, so the files
are reproducible). It builds the small programs with the model's context
and configuration word encoders, runs them in the model's array, and keeps
a program only when its rows equal what the program was written to do.
MMSE rows come from the model's fixed-point MMSE.

A case is three files, all read with ``$readmemh`` and all opening with a
line that names the command that wrote them.

.. list-table::
   :header-rows: 1

   * - File
     - One line holds
   * - ``NAME.in.hex``
     - an input word: ``in_last``, ``in_first`` and 128 data bits
   * - ``NAME.blk.hex``
     - a block: first input word, input words, first expected row, rows,
       flags (bit 0 dropped by the writer, bit 1 rows not compared, bit 2
       input framing error expected after the block, bit 3 written with
       ``test_mode`` high)
   * - ``NAME.out.hex``
     - an expected row, word 0 of the result in bits 63:0
   * - ``NAME.cfg.hex``
     - an APB step of a program: operation, address, mask, data. Sections
       end with an operation 0. The first section configures the array, a
       second one holds checks for after the run. Operations 4 and 5 start
       and stop the array, and operation 6 plays one block of the case and
       waits for its rows.

.. list-table::
   :header-rows: 1

   * - Program
     - Period
     - What it does
   * - ``mmse``
     - 32
     - the model's MMSE configuration image, the whole kernel with identity
       ``POLY`` keeps in three SFUs, whose rows are checked against the
       fixed-point MMSE of the model
   * - ``pass``
     - 8
     - tile 7 copies eight feed lanes (H, y and the noise variance) into its
       result words
   * - ``pass32``
     - 32
     - eight lanes travel from tile 0 to tile 7 over the eastbound links,
       with their tag, and tile 7 writes them out
   * - ``links``
     - 32
     - the link timing pattern of the ``links`` run
   * - ``arith_alu``, ``arith_cmp``, ``arith_div``, ``arith_poly``,
       ``arith_round``, ``arith_sat``
     - 32, 32, 64, 32, 32, 32
     - the edge programs of the ``arith`` run, each with its own blocks
   * - ``blank``
     -
     - writes every context of every tile to 0
   * - ``collector_bad``, ``collector_fix``
     - 32
     - add and remove the context that stages a second word 0
   * - ``poly``
     - 32
     - coefficient rows, LOAD and the POLY program of the ``apb`` run
   * - ``stop_drain``
     - 64
     - tile 1 copies eight feed lanes into its result words in slots 40 to
       43 and loads its tag in slot 44

Readings of the specification
-----------------------------

Where the documents leave a choice open, the bench takes the simplest
reading:

- The reset synchronizers have two flops, so a port closes in the second
  cycle after its reset falls and opens in the third after it rises.
- An output row holds result word 0 (lanes 0 to 3) in bits 63:0.
- Bits outside a register's listed field are not compared.
- Words dropped after a core reset, before the next ``in_first``, do not set
  the input framing error.
- The coefficient store keeps its rows through a core reset.
- A command that completes without ``apb_pslverr`` has taken effect, and a
  read that completes returns the addressed row.
- The writer fills the two banks in turn, so of four good blocks written
  with nothing fed in between, the third lands where the first was.
- ``test_mode`` high with ``scan_en`` low and the normal clocks keeps every
  SRAM from being written, as the SRAM wrapper's contract states. Its effect
  on the gated flops is not relied on.

Faults seen to fail
-------------------

Each check was seen to fail on a copy of the RTL with one fault planted.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First failure
   * - ``in_ready`` not gated by the synchronized reset
     - ``reset_core``
     - ``in_ready`` high while the core is in reset
   * - ``out_valid`` not gated
     - ``reset_core``
     - ``out_valid`` high while the core is in reset
   * - ``apb_pready`` not gated
     - ``reset_apb``
     - ``apb_pready`` high while the APB side is in reset
   * - a count of 97 taken as legal
     - ``framing``
     - ``ERROR`` bit 0 clear, then rows of the wrong block
   * - ``out_first`` never set
     - ``collector``
     - output row outside a block
   * - ``PERIOD`` writes taken while running
     - ``run_control``
     - write not refused, then changed rows
   * - a second copy of a result word taken
     - ``collector``
     - rows of the stray-word block differ
   * - one extra cycle on the westbound link input
     - ``links``
     - every row differs in word 0
   * - an input SRAM written while ``test_mode`` is high
     - ``framing``
     - rows from subcarrier 51 on differ in the last block
   * - tile 0 stages every word as word 1
     - ``arith``
     - rows of the blocks that tile 0 reads differ
   * - MSU in one PE of tile 2 without its carry
     - ``arith``
     - word 1 of the ``arith_div`` rows differs
   * - one coefficient entry of tile 3 written by every ``COEF`` word
     - ``arith``
     - ``arith_poly`` rows of the blocks that tile 3 reads differ
   * - bit 1 of tile 7's ``tag_slot`` stuck at 0
     - ``arith``
     - word 1 of the first row of every ``arith_div`` block differs
   * - PE1's readout rounds negative ties toward zero
     - ``arith``
     - lane 4 of the ``arith_round`` rows that tile 0 reads differs
   * - PE2 reads feed lanes 8 to 15 as lanes 0 to 7 on source A
     - ``arith``
     - lanes 6 and 7 of the ``arith_round`` rows differ
   * - PE0 gives 0 for a SUB with an output shift over 15
     - ``arith``
     - lane 3 of the ``arith_round`` rows differs
   * - PE1's positive 32-bit limit reads -1
     - ``arith``
     - lane 1 of the ``arith_sat`` rows is -32768
   * - PE writes into PE0's register file lost
     - ``arith``
     - lane 0 of the ``arith_sat`` rows differs
   * - ``START`` and ``STOP`` words addressed by hop count ignored
     - ``arith``
     - ``ERROR`` bit 4 clear after the refused ``TAGCFG`` word
   * - a ``PERIOD`` word taken by a tile that refuses it
     - ``arith``
     - the last ``arith_sat`` block comes out with tile 0's rows
   * - the tag register's valid bit kept through STOP (the RTL before
       its mend, whose command crossing also differs)
     - ``stop_drain``, ``run_control``
     - ``ERROR`` reads 0x02 and ``irq`` is high for eight or nine values of
       d, from 12 or 13 to 20

Surviving mutants
-----------------

Three mutants of the sign-off command's draw survive the bench. Two are
proved equal to the design after the minimum core reset of 24 cycles, so no
test can tell them apart, and ``make mutant-proofs`` repeats the proofs in
the landing checks (run mutant-proofs-1):

- the tile's ``e3_zero`` flop in ``alu_pe`` without its reset, because its
  source is cleared in the first reset cycle;
- the top's ``read_select`` in ``in_wr`` loaded in every cycle, not only
  on a read, proved for ``in_wr`` with the feeder and ``test_mode`` low,
  because the feeder takes the read data only in the cycle after a read.

The third (``core_ctrl``, the state after START) adds one cycle to START
while the configuration sender is busy. Neither the specification nor the
interface bounds the latency of START, so no bench check can hold it, and
it stays a survivor. The same target carries a mutant that must be told
apart (the ALU accumulator without its reset), and the check fails there.

Unit testbenches
----------------

Each larger unit also has a testbench of its own in ``tests/unit``, which
checks the unit against a reference written into the bench. ``make unit``
runs all five in the team's simulator in four states, and ``make ci`` runs
them with the model tests. The kit's clock gate cell is replaced there by a
behavioural model of the wrapper (``tests/unit/clock_gate.sv``).

.. list-table::
   :header-rows: 1

   * - Bench
     - Unit
     - What it drives
   * - ``alu_pe_tb``
     - ``alu_pe``
     - random contexts and operands with many edge values, and resets in a
       run
   * - ``sfu_tb``
     - ``sfu``
     - DIV, SQRT and POLY on random and edge operands, issue clashes and a
       busy divide unit
   * - ``host_tb``
     - APB registers, command crossing, run control and coefficient loader
     - the registers, commands across the clock domains, run control,
       core and APB resets at 80 offsets each, and a second APB reset at 40
       phases around the end of a held START. Every command that the core
       takes must equal its request and must have been held still for a
       ``clk`` cycle.
   * - ``stream_tb``
     - input writer, feeder, collector and output reader
     - back-to-back and one-subcarrier blocks at P = 32 and 8, a slow sink,
       late words at the window edge and framing errors, with a
       fixed-latency stand-in for the array
   * - ``tile_tb``
     - two chained ``phasmid_tile``
     - configuration, run control, a short program, the links and the
       result bus

The tile bench runs with ``ALU_PES`` at 3 and at 2. With two PEs the
program's work for PE 2 moves to PE 1 and PE 0, so the smaller size of the
RTL is built and run, although the kernel image needs three PEs. Each
bench was seen to fail on a copy of the RTL with one fault planted (run
unit-benches-1).

Running
-------

The vectors are rebuilt with ``python3 tests/cases/gen_cases.py`` and
committed. From the project root, the bench is built with

.. code-block:: sh

   verilator --binary --timing --top phasmid_tb -o phasmid_tb \
       rtl/*.sv rtl/macro/*.sv tb/models/*.sv tb/apb_master.sv \
       tb/stream_source.sv tb/stream_sink.sv tb/phasmid_tb.sv

and each run is ``obj_dir/phasmid_tb +test=NAME +period_ns=1.176``. The
team's simulator runs the same files in four states, with a random start
state for ``reset_both``; tools/ gives its command. Open items stand in
``tb/pending``.
