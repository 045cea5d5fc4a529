kernel-map-7: P = 48 with three ALU PEs
=======================================

The array runs the kernel at P = 64. A schedule at P = 48 would not reach
the goal of 32, but it would give three ALU PEs the throughput that the
plan accepts for two, and kernel-map-4 had left its failure at P = 48
unexplained: a search then found timings only with 62 to 80 cycles between
streams. This attempt found the cause, tried four changes to the division
of the work, and searched step timings with scratch scripts (not kept). No
configuration image was built, so the array model and the bench still run
the P = 64 image.

The cause is the phase of the steps. A pivot step takes at least 44 cycles,
and a value that is not copied can be read for at most 53 cycles after the
op that writes it issues. At P = 48 every step therefore starts within 9
slots of the same phase of the period. A tile's held pair carries a head
from 8 slots after the head passes until its delta window ends, and in the
P = 64 division tiles 3 and 4 hold heads of two steps and tile 6 of four.
With each stream's heads sent first, as at P = 64, those holdings meet. For
a first square root in slot 14, 96 timings of step 0 pass. We checked every
timing of step 1 after each of them (0 to 5 cycles of slack, 0 to 6 of
delay, rows 9 to 22 slots after the heads, either lane), 177,408 in all,
and every one needs tile 3's pair for column 2's steps 0 and 1 at once.
Gaps of 62 to 80 cycles move the steps apart in phase, which is what the
earlier search found, but they need a copy of every value carried from one
step to the next.

We then changed four things, one at a time:

- Each head that a capture needs is sent on its own, shortly before the
  rows of its column, so that a holding lasts little longer than its
  window. The head of the next pivot column still leaves first.
- Each stream's heads and rows may take either lane, where the P = 64
  schedule sends every stream's heads on lane 1 and its rows on lane 0.
- Column z's step-0 delta is formed by two ``MUL`` operations (the form
  from kernel-map-6), so it needs no held pair.
- Column z's step 1 moves to tile 5's held pair, and its deltas go to tile 6
  on both lanes. Column z's steps 2 and 3 stay on tile 6.

The searches check the same necessary conditions as in kernel-map-6: held
pairs, lanes, windows inside the period, the reciprocal still in the SFU's
result register, and fixed-slot operations that fit three PEs. They vary
the slack before each square root, the delay of each stream, the slot of
each stream's first row, the lane of each stream's heads and rows, and the
slot and lane of each head send. The last division was searched with
narrower ranges: up to 2 cycles of slack, up to 3 of delay, and each head
sent at most 4 slots before the latest slot that its capture allows. Except
for the first search, they count a send of pivots 1 to 3 as one PE's
operation, although its I and Q parts take two PEs, so a timing that passes
them may still fail there. The hand placement below counts both.

.. list-table::
   :header-rows: 1

   * - Division
     - Search result
   * - P = 64 division, heads sent first
     - no timing of steps 0 and 1 for a first square root in slot 14
       (exhaustive, 177,408 timings)
   * - P = 64 division, heads sent on their own
     - steps 0 and 1 pass. No timing of step 2 was found in a sample, and
       most fail on tile 6's pair, wanted for column z's step 2 while an
       earlier step still holds it.
   * - as above, column z's step 0 by ``MUL`` in tile 6 or tile 7
     - no timing of step 2 in a sample. With tile 7 most fail on lanes and
       tile 7's PEs, with tile 6 on tile 6's pair and PEs.
   * - as above, column z's step 1 on tile 5's pair
     - timings pass for every first square root slot from 14 to 20, for
       example square roots at 14, 58, 104 and 150 and first rows at 73,
       112, 152 and 209, with every head on lane 0 and the rows of streams
       0 to 3 on lanes 0, 1, 1 and 0

We then placed that timing by hand, tile by tile, with the building blocks
of the P = 64 schedule, counting slots, register write ports and contexts
by hand. Tile 1 fits in 19 of its 24 contexts once column 0 is sent by
``MUL`` with ``osh`` 8 from one PE whose registers hold the I and Q parts
side by side. Two constant entries, 256 and 0, then give the new row e0 in
the same window as the other rows. Tile 2 fits in 18. Tile 3 does not. Its
step-1 folds must start between tau 121 and 128, after the last step-1
delta and before stream 2 reads the sums. That is slots 25 to 32, where
the step-0 delta windows hold one PE from slot 25 and two from slot 27. A
fold reads both operands from its own PE's registers, and one PE's eight
entries cannot hold the operands of both folds (twelve entries), so the
folds need two PEs. Whichever two they are, one of them has no three free
slots in a row that start by slot 32.

The search had left the folds out. With the folds added as operations of
fixed length inside their allowed ranges, but free to take any PE, timings
still pass for first square root slots 15 to 20. That check is too kind,
because it lets one PE take both folds of a step. We then tied each fold,
and each I or Q part of a send, to the PE of its I or Q registers, and
moved the result words to tile 7, which otherwise only captures heads. In
50 minutes on each first square root slot from 14 to 20, that search found
no timing. A second run with wider ranges (up to 4 cycles of slack, 6 of
delay, heads up to 8 slots early) found none in 60 minutes. Tile 3's folds
need stream 1's rows to follow stream 0's in phase, so a third run took
only such row slots (the rows of streams 0 and 2 9 to 13 slots after their
heads, of streams 1 and 3 19 to 22, with up to 5 cycles of slack, 4 of
delay and heads up to 6 slots early). It found none in 30 minutes, and a
sample of it stops at step 1 on tile 2's PEs or on the reciprocal leaving
the SFU's result register before stream 1's rows are sent. All three runs
stopped at their time limits, so none of this proves that no timing exists.

Run kernel-map-8 later decided all three exactly. The first two spaces hold
no timing. The third was empty by construction, because the reasoning that
chose its row slots was the wrong way round: tile 3's folds need stream 1's
rows close behind stream 0's, and a gap of 6 or more in the row offsets
closes their window.

No image was built, and the throughput goal stays open at 64 cycles. A
schedule at P = 48 needs a search that places the folds, the Gram windows
and their transport, the register entries and the contexts together with
the step timing. Ours placed the step timing and, in its last form, the
folds. Unchecked are the Gram values that tile 0 must hold until it sends
them at the fold slots of tiles 2 to 4, column 3's transport from tile 4
to tile 5, the register entries and contexts of tiles 4 to 7, the tags and
the result words.
