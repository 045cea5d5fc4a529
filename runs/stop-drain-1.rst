stop-drain-1: stray result words after STOP
===========================================

A STOP that reached a tile after some of its staging writes had issued and
before its next tag load left a word in flight. Until d0c2352 the tag
register's valid bit was only ever changed by a tag load, and the load runs
only while the tile runs, so the counter stopped with the last subcarrier's
tag still valid. The writes already issued then landed five slots later and
staged a word with that tag. The collector had already taken that row, so
it dropped the word and set ``ERROR`` bit 1, although the traffic had been
complete and clean. The same valid tag also survived into the next START,
where a program whose first lane-3 write lands before its first tag load
would stage a word with the old tag.

Since d0c2352 the STOP word clears the valid bit at the end of the cycle in
which it is in the tile's configuration bus register, ahead of a tag load
in that cycle. The array model does the same, and the tile unit testbench
now expects the eastbound valid bit low in the first slots of a run that
follows a STOP, where it used to expect the tag of the run before.

Test
----

The ``stop_drain`` program runs at P = 64 with one tile at work. Tile 1
moves eight feed lanes into both staging words with ``MOV`` in slots 40 to
43 and loads its tag from the feed in slot 44, so in the period after a
subcarrier (a bubble) the moves issue again ahead of the load that would
clear the valid bit. The bench runs 64 blocks of one subcarrier, each
alone: START, the block, then CTRL STOP written d ``clk`` cycles after its
row was taken, for d = 0 to 63. Once ``STATUS`` shows the array stopped,
and 32 cycles more, ``ERROR`` must read 0, and ``irq`` must have stayed low
with ``IRQ_EN`` bit 1 set. Every row is compared with the model, and no
extra row may come out. The sign-off configuration allows twelve bench
runs, so the sequence ends the ``run_control`` run, after a core reset,
and ``+test=stop_drain`` runs it alone.

A model test (``test_stop_after_a_row_stages_nothing``) places a STOP word
at every cycle from 0 to 63 after the row's second word has left tile 7.
The model with the valid bit kept through STOP, as a test-only subclass,
gives stray words for d = 47, 48 and 49, which is STOP in tile 1's slots 41
to 43, and the present model gives none.

Results
-------

The run before the mend used the RTL of becdb6c with the new bench,
vectors and bench list copied in (``+test=stop_drain`` added to the list
for that run only).

.. list-table::
   :header-rows: 1

   * - RTL
     - Command
     - Result
   * - becdb6c
     - ``signoff run signoff/phasmid_top.toml --only bench``
     - 15 of 17 items; ``stop_drain`` failed for d = 12 to 20 (9 of 64),
       ``run_control`` for d = 13 to 20 (8 of 64), ``ERROR`` 0x02 and
       ``irq`` raised each time; no extra row came out
   * - becdb6c
     - the simulator, ``+test=stop_drain`` and ``+test=run_control``
     - 9 and 8 failures
   * - 6315479
     - ``signoff run signoff/phasmid_top.toml --only lock,design,bench``
     - lock 2, design 14, bench 16 of 16 items pass, 41 s
   * - 6315479
     - ``signoff run ... --only coverage,mutants``
     - both pass; the two surviving mutants are those already listed
   * - 6315479
     - ``make model``, ``make unit``
     - 82 tests pass; six unit runs pass

A line from the run before the mend:

.. code-block:: text

   BENCH FAIL STOP written 12 cycles after the row: ERROR 0x02, irq raised (test stop_drain, 11127.900 ns)

``stop_drain`` alone takes 31 us of simulated time, about 1 s.
``run_control`` grew from 9 us to 40 us.

Weak points
-----------

- An APB write starts on a ``pclk`` edge, so the STOP reaches the tiles in
  steps of about 8.5 ``clk`` cycles as d grows. A probe inside the design
  (not kept) showed that seeds 1 to 12 reach tile 1 in slots 41 and 42
  only, never 43. A change of a few cycles in the command crossing's
  latency could move every STOP out of the three slots that matter; the
  model test, which steps through every cycle, would still fail then.
- The model before the mend is a test-only subclass that restores the old
  behaviour, not the old model code.
- The bench's notice that a row was taken can be a cycle late, which only
  shifts d.
- Gate-level simulation of the new sequence ran only in the sign-off run
  that followed (make-signoff-6).
