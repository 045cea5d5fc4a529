kernel-map-16: two ALU PEs at P = 48, relaxed step timing
=========================================================

Kernel-map-15 left four things out of its step-timing model, each of which
could have hidden a timing: passes on their own stream's pivot tile (the
three-PE images run column z's step 3 that way on pivot 3's tile), a Gram
placement chosen by the solver with Gram values kept where contexts are
free, folds that read their old entries from a lane and windows split into
two contexts, and register entries per PE. This run closes the first three.
The fourth only makes a model stricter, and no division got far enough to
need it.

We closed them mostly as relaxations, so that a division without a timing
has none in any of the forms that the relaxation covers:

- A pass on its own stream's pivot tile is a new form. The pivot tile
  scales the pass's rows into one PE's registers (a ``MUL`` window, and a
  ``MOV`` of 1/L for a new row), and that PE runs both parts of the pass
  from its registers at any time within the rows' lives, against the head
  that the east neighbour puts back on the held pair. With pivot 3 on tile
  6, stream 3 then only sends column z's head. Pivot 3 may sit on tile 6.
- Every Gram window, every move of a Gram value and every read of one is
  left out of the timing, which covers every placement and every keep
  (``MOV`` or SFU). For contexts, the 38 Gram contexts are placed as well as
  possible in tiles up to one east of their consumers, with their moves
  free.
- A move of carried entries between tiles costs no operation and has no
  read limit, which covers a take, a fold reading the lane, a fold writing
  the lane and any keep. A 16-slot window may be cut at any slot into two
  pieces on either PE (so it may also cross P - 1), and a fold window into
  two windows that start independently.

The step timing (PE slots, held pairs, read lives) was written as integer
constraints and solved with CP-SAT, one thread a run, after z3 left the
relaxed models of kernel-map-15's divisions undecided. Without Gram windows
nothing fixes the model to the feed period, so the first square root was
held to one period as a symmetry break. The models, the translation and the
division search were scratch aids and are not kept.

Results
-------

Kernel-map-15's nine closest divisions all keep pivot tiles without a
timing, each tile checked alone with every read life:

.. list-table::
   :header-rows: 1

   * - Divisions (pivots)
     - Tiles without a timing
   * - 6 (1, 2, 3, 4), 39 (1, 2, 3, 5), 74 (1, 2, 4, 5)
     - 3 and 5
   * - 49 (1, 2, 3, 5), 79 (1, 2, 4, 5), 89 (1, 2, 4, 5), 95 (1, 3, 4, 5)
     - 4 and 5
   * - 68 (1, 2, 3, 5), 93 (1, 3, 4, 5)
     - 3, 4 and 5 (tile 5 of 68 undecided after 120 s)

The same holds with the passes cut as well, heads and rows sent as two
windows, steps of up to 96 cycles and a ``MIN`` delay of up to 16 (tile 5
of 49 and 74 undecided after 120 s, each division with another tile that
fails). Removing constraints one by one leaves three operations in
division 39: tile 3 fails with only stream 2's 16-slot ``MUL`` and column
2's step-0 and step-1 passes kept, and tile 5 with stream 3's ``MUL`` and
column 3's step-1 and step-2 passes.

We then enumerated divisions as kernel-map-15 did, with passes also on
their own stream's pivot tile and pivot 3 up to tile 6. A lenient context
count (fixed work per tile at most 16, moves free, Gram contexts placed in
tiles up to one east of their consumers) leaves 15,031 of 91,616. Each was
solved as a whole, every tile at once, with a limit of 60 s (four
divisions needed 300 s):

.. list-table::
   :header-rows: 1

   * - Divisions
     - Count
     - Without a timing
     - With a timing
   * - pivot 3 on tile 6, column z's step 3 on it
     - 1,609
     - 1,606
     - 3
   * - all others
     - 13,422
     - 13,422
     - none

The three with a timing (pivots on 1, 2, 4, 6 twice and on 1, 2, 3, 6) run
column 1's step on pivot 0's tile and column z's step 1 on pivot 1's tile
from registers. That costs two contexts more in each of those tiles, and all
three fail the context count. With each move of carried entries charged one
context where it fits best and the Gram contexts placed freely, they come
out 2, 2 and 6 short. A move costs nothing only if the fold that forms the
sums writes them onto the lane in the slots in which the next tile's fold
reads them. In two of the divisions no set of such moves that the count
would need has a timing. In the third (pivots on 1, 2, 4, 6), two such moves
plus pivot 3's diagonal taken straight from its fold have a timing, and they
leave tiles 0 to 5 exactly full once column 0 is moved to pivot 0's sender.
At least six of the eight contexts of column 2's Gram values must then be
formed in tile 5, and their values must reach tile 4's step-0 folds with no
operation in either tile. They cannot, because the Gram windows run in the
feed period and tile 4's held pair takes column 2's head for the step-0 pass
before the fold that needs those values can run. That last step was
reasoned, not solved.

What binds
----------

PE slots bind first. A tile that holds a 16-slot window, either a stream's
``MUL`` or a column's 16-slot feed fold onto a lane or the westbound pair,
beside two delta passes has no timing. Each pass takes both PEs while its
rows go by, and the read lives tie all three windows to the pivot chain.
Samples from the divisions with pivot 3 on tile 6 give the same picture:

.. list-table::
   :header-rows: 1

   * - Tile's work
     - Operations left after removal
   * - pivot 2, column 2's steps 0 and 1
     - ``MUL`` of stream 2, both passes
   * - column 3's steps 1 and 2, feeding pivot 3 over a lane
     - the 16-slot feed fold, both passes, the send of pivot 3's diagonal
   * - pivot 2, column 1's step fed back to pivot 1 over the westbound pair
     - the next-pivot operation, the 16-slot feed fold, ``MUL`` of stream
       2, the pass
   * - column 2's last step feeding pivot 2, column 3's step 0
     - the 16-slot feed fold, both passes, two heads on the held pair

Where the timing passes, the divisions keep their 16-slot windows away from
a second pass by running passes from registers, and 16 contexts a tile then
bind before any Gram window is placed.

What this does not show
-----------------------

The relaxations cover the Gram placement, Gram keeps, moves of carried
entries and split windows, but the division rules stay those of
kernel-map-15 (one pass per tile and step, columns moving east, a column's
last step on its pivot tile, one tile east of it or west of it, pivot 0 on
tile 0 or 1). The rows of a pass in a column tile are still read from the
lane as they pass, not captured into registers first. The lenient context
count, which picked the 15,031 divisions, does not charge moves, and it
keeps every Gram value at most one tile east of its consumer. A Gram value
formed further east needs a forwarding operation in the tile between, but
one such window can pass several values on, so 59,481 more divisions pass
the count with that allowed. We solved 2,059 of them, those with the least
fixed work first. None has a timing, but 14 stayed undecided (after 60 s),
and the rest were not run. Letting the two parts of a pass on its own pivot
tile run on different PEs, as if its rows were scaled into both register
files, changes none of the 1,609 results with pivot 3 on tile 6 (one more
division is undecided, which fails the context count anyway). Lanes,
contexts and registers are not part of the timing runs. Some single runs
were confirmed with z3 (division 39, tiles 3 and 5, and one whole division),
but most verdicts rest on CP-SAT alone. The form of a pass on its own
pivot tile was not checked against the reference. No schedule was written,
so ``build_image(2)`` still raises ``ValueError``.
