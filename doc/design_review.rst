Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later from
the plan alone. Each row gives the failing case, its severity, the fix in
the specification, and the test or run that covers it. A test named here is
a run of the top-level testbench (``+test=NAME``) or a model test
(``tests/test_model.py``), or a run recorded under ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two blocks back to back with noise variances 0.01 and 0.1: the noise
       variance has no path into the tiles, so G + sigma^2 I is wrong for
       one block or the array must drain between blocks.
     - serious
     - The feed word is 176 bits and carries the block's noise variance in
       lane 10 with every row.
     - ``workload`` (blocks with different noise variances, bit-exact)
   * - R2
     - Three Cholesky columns on one tile need eight divides or square
       roots in 32 cycles, and an SFU does two.
     - serious
     - One pivot per tile (tiles 1, 2, 3 and 5 in the kernel image), square
       root then reciprocal on that tile's SFU.
     - kernel mapping resource counts (two SFU contexts and 24 busy slots
       on each pivot tile); ``tests/test_model.py``; ``workload``
   * - R3
     - A streamer read and a collector write meet on one single-port SRAM
       and a result is lost; draining only finished halves costs
       throughput with a slow sink.
     - serious
     - One 256-row circular output buffer; collector writes have priority
       and the streamer waits a cycle.
     - ``slow_sink``; ``workload``
   * - R4
     - A westbound link word sent by tile 4 in its slot 10 reaches tile 3
       in tile 3's slot 12.
     - serious
     - The specification states eastbound arrival in the same slot and
       westbound two slots later; the model and mapping use it.
     - ``links``; ``tests/test_model.py``
   * - R5
     - A Gram diagonal of eight squares of 0.6 + 0.6j saturates the
       accumulator; 1/L has no Q1.15 form.
     - serious
     - Rounded product shift (0 to 7 bits) before accumulation, a Q format
       for every intermediate, an input headroom, defined results for a
       zero divisor, a negative pivot and saturation.
     - ``arith``; ``tests/test_model.py``
   * - R6
     - ``rst_n`` falls just after an edge and ``out_valid`` stays high to
       the next edge; flops behind a closed clock gate see no edge.
     - serious
     - Stream handshakes and ``apb_pready`` are gated by the synchronized
       reset; clock-gate enables are forced on during reset.
     - ``reset_core``; ``reset_both``
   * - R7
     - The core acknowledges an APB command and resets before ``pclk``
       samples the acknowledge: ``apb_pready`` hangs or a stale
       acknowledge ends the next access.
     - serious
     - The ``pclk``-side core-in-reset flag ends accesses with
       ``apb_pslverr`` and holds requests until the acknowledge is low;
       minimum reset lengths are specified.
     - ``reset_cross`` (reset in each cycle of a crossing, access right
       after release)
   * - R8
     - A core reset in mid-block makes the writer take y as a header; an
       output block cut short never gets ``out_last``.
     - serious
     - ``in_first`` and ``out_first`` mark block starts; the writer drops
       until ``in_first``; counts of 0 or over 96 are framing errors.
     - ``framing``; ``reset_core``
   * - R9
     - A context rewritten mid-block takes effect in a different slot from
       run to run.
     - serious
     - Schedule writes are refused with ``apb_pslverr`` while the array
       runs; start and stop act at block boundaries.
     - ``run_control``
   * - R10
     - One extra result word misframes every later output row.
     - serious
     - Subcarriers carry a valid bit and tag; the collector writes by tag,
       checks arrivals and closes a block at the end of its window.
     - ``collector``
   * - R11
     - With the die exactly eight tiles and seven channels wide, tile 0's
       west pins and tile 7's east pins cannot be reached.
     - serious
     - A 10 um routing column at each end of the tile row.
     - top routing and sign-off (run top-route-1); pin alignment script,
       in CI and on the final layout
   * - R12
     - With each rail's bumps 100 um apart the static drop is about four
       times the limit.
     - serious
     - Bumps on M9 on a 50 um grid per rail; 0.5% of drop to the tile and
       2.5% to the top.
     - sign-off ``ir`` with the bump map as sources: 0.18% in the tile,
       1.28% at the top (runs tile-route-2, top-route-1)
   * - R13
     - 300 ps of trunk and 280 ps of tile tree make 609 ps after the 5%
       derate, over 595 ps.
     - serious
     - 565 ps before derate (280 trunk, 260 tile, 25 spare), LVT clock
       cells, trunk on M6 and M7.
     - clock balance script on flat timing: 453.7 ps insertion after
       derate, 46.7 ps skew, tile pins within 1.1 ps (run top-route-1)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Blocks of one subcarrier back to back: with a one-bit block parity
       in the tag, blocks 0 and 2 are in the array together with the same
       tag.
     - serious
     - The feeder reserves output rows when it starts a block, and the
       tag is the reserved row number.
     - ``collector`` (one-subcarrier blocks back to back)
   * - S2
     - The asynchronous assertion of a reset changes ``apb_pready``,
       ``in_ready`` and ``out_valid`` in mid-cycle while the neighbours
       sample them.
     - serious
     - Both edges of each reset are synchronized; port gating and the APB
       error response come from synchronized flops, and ports close a
       cycle before the logic behind them resets.
     - ``reset_core``, ``reset_apb`` (ports change only after a clock
       edge); crossing check
   * - S3
     - The estimator is reset after 380 words of a 481-word block and
       starts a 101-word block whose ``in_last`` makes the old count agree.
     - serious
     - ``in_first`` inside an open block drops that block with the framing
       error, and the word starts the new block.
     - ``framing``
   * - S4
     - STOP under traffic halts the tiles with subcarriers part-way
       through.
     - serious
     - On STOP the feeder finishes its block and starts no other; the top
       sends STOP to the tiles after the collector has closed every
       started block.
     - ``run_control``
   * - S5
     - The link hold budget of 30 ps leaves out the derates of the
       neighbour's tree and of the trunk that two tiles do not share (up to
       71 ps at SS).
     - serious
     - The tile's link and bus hold budget covers the pin imbalance plus
       those derates.
     - tile constraints; flat timing of every link path, worst link hold
       +197.9 ps at SS (run own-checks-1)

Review of MACN and MSUN
-----------------------

The two ALU operations added for the kernel mapping were reviewed the same
way, from the requirements and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The one-pass update cannot start the accumulator at K * 2^15, because
       every term of a context comes from the same sources. A rounded delta
       added to K then differs from one rounding of the whole sum: K = 1,
       l_a = l_b = (128, 0) gives 0 against 1.
     - serious
     - The kernel's arithmetic is defined as the rounded delta added to K
       with 16-bit saturation, except for the next pivot, which keeps one
       rounding. The reference model and the image follow it.
     - ``tests/test_model.py`` (kernel image bit for bit); ``workload``;
       ``slow_sink``
   * - A2
     - A window cut at P - 1 that has groups could be read three ways: no
       write, the complete groups write, or the cut group writes too.
     - serious
     - Complete groups write as usual, and a group whose last slot would lie
       past P - 1 is never written, as the model and the RTL do.
     - ``tests/test_model.py`` accumulate groups with a cut window; the ALU
       PE unit testbench's random programs
   * - A3
     - The new operations' text did not say whether the pipeline timing
       rules, written for ``MAC``, ``MSU`` and ``ACA``, cover them.
     - serious
     - The accumulating operations are named once and both subsections use
       the name.
     - specification; the ALU PE unit testbench
   * - A4
     - Wording: a quotation of an old table entry, a group start that read
       as every offset for ``grp`` = 0, and a sentence that gave the
       imaginary part to ``MSUN`` where the mapping uses ``MACN``.
     - minor
     - Reworded.
     - specification
