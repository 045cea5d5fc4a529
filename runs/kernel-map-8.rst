kernel-map-8: the P = 48 step timing decided exactly
====================================================

kernel-map-7 searched step timings for P = 48 with three ALU PEs by depth-first
search with the folds tied to PEs, and three runs stopped at their time
limits without a timing. This time we stated the same search as integer
constraints and solved it exactly, so that each search space is either shown
to hold a timing or proved to hold none. No configuration image was built,
and the array model and the bench still run the P = 64 image.

The constraints state, for every choice that the search offered (slack
before each square root, delay of each stream, slot of each stream's first
row, the lanes, the slot and lane of every head send), the same necessary
conditions as the search's own check: held pairs, lane values, windows
inside the period, the reciprocal still in the SFU's result register, and
fixed-slot operations with the folds tied by label to the PEs of their I or
Q registers, three PEs a tile. OR-Tools' CP-SAT solver (``sat_runner``)
solved each model in under a second, and z3 gave the same answers on the
third run's space. Before trusting a proof of no timing, we held the model
against the search's check function:

- every step-0 timing that the search accepts for four of its runs (30,048
  to 71,616 each) was blocked in the model, which then had no solution, and
  600 of them were each accepted by the model;
- with earlier steps fixed, every completion of one step that the check
  accepts was blocked, again leaving no solution (at step 1 with every
  condition, at steps 2 and 3 with the held pairs or the lanes left out,
  and with wider row ranges, since the third run's have no step-1 timing);
- 346 random points at every depth and about 800 single-parameter changes
  of accepted points gave the same verdict in both;
- the example timing of kernel-map-7 (square roots at 14, 58, 104 and 150)
  passes steps 0 and 1 and fails at step 2 in both.

The scripts were scratch aids and are not kept in the repository.

Results
-------

.. list-table::
   :header-rows: 1

   * - Search space (first square root in slots 14 to 20, both ranges of
       kernel-map-7)
     - Result
   * - third fold-aware run: rows of streams 0 and 2 9 to 13 slots after
       their heads, of streams 1 and 3 19 to 22
     - no timing. The space is empty by construction, see below
   * - first two fold-aware runs: rows 9 to 23 - f slots after their heads
       (f the stream's delay)
     - no timing, proved for every first slot and both ranges
   * - as above, with every stream sent by ``MUL`` with ``osh`` 8 from one PE
     - timings for every first slot from 14 to 20, each accepted by the
       search's check function

Two conditions emptied the third run's space, and kernel-map-7 read the
first of them the wrong way round. Tile 3's step-1 folds must start after
stream 1's rows (R1 + 9) and by R0 + 58, while stream 0's values can still
be read. With R1 - R0 = 44 + e1 + f1 + r1 - r0 (slack e1 and delay f1 of
step 1, row offsets r0 and r1), that window is empty whenever
r1 - r0 >= 6, and the third run took r1 >= 19 and r0 <= 13. The folds need
stream 1's rows close behind stream 0's in the period, not far behind.
Second, in every step-1 timing of those ranges, tile 2's two step-0 delta
windows of column 1 and the I and Q sends of stream 1's rows fall on the
same slots, which takes four PEs.

With the row offsets free, no single condition is to blame. We left out one
check at a time over the wider range and counted the first slots (of seven)
that then have a timing:

.. list-table::
   :header-rows: 1

   * - Check left out
     - First slots with a timing
   * - none
     - 0
   * - PEs of tile 1, 4, 6 or 7
     - 0
   * - PEs of tile 2
     - 1
   * - PEs of tile 5
     - 4
   * - PEs of tile 3
     - 5
   * - lanes
     - 2
   * - held pairs
     - 7

The pivot tiles of steps 2 and 3 bind with the held pairs. There the P = 64
building block sends each stream from two PEs (the I parts from one, the Q
parts from the other) beside the folds and delta windows. The form that
kernel-map-6 introduced for stream 0 takes one PE instead: ``MUL`` with
``osh`` 8 against the reciprocal gives the scaled value exactly, one value a
slot, from a PE that holds the I and Q parts of each entry side by side.
Used for every stream, it leaves timings for every first slot. For example
(the head lane is that of the head that the next pivot takes):

.. list-table::
   :header-rows: 1

   * - Step
     - Square root issued
     - First head
     - First row
     - Head lane, row lane
   * - 0
     - 14
     - 51
     - 73
     - 1, 1
   * - 1
     - 60
     - 97
     - 112
     - 0, 0
   * - 2
     - 105
     - 142
     - 153
     - 1, 1
   * - 3
     - 151
     - 188
     - 210
     - none, 0

Here tile 3's step-1 folds may start in tau 121 to 129, where kernel-map-7's
timing left no slot. In these solutions the PE that sends a stream may be
one of the two fold PEs. Timings still exist for every first slot when the
sends of streams 1 to 3 take a third PE of their own, apart from both fold
PEs, so that its registers can hold the sums (square roots at 14, 58, 104
and 151 and first rows at 73, 112, 151 and 210, for example). Each of these
was also accepted by the check function with the same change.

What this does not show
-----------------------

The conditions are necessary, not sufficient. The one-PE send needs the
last fold of every sent entry to write its sum into the sending PE's
registers, next to the other part, and the new row's constants beside them,
and those registers have not been counted. The Gram windows of tile 0 and
their transport to tiles 2 to 4, column 3's transport from tile 4 to tile
5, the register entries and contexts of every tile, the tags and the result
words are still unplaced. A schedule at P = 48 would still not meet the
specification's 32 cycles, and the two-ALU-PE configuration stays unmapped.
The next step is to place the timing above by hand, starting with tiles 2
and 3, whose PEs and registers are the tightest.
