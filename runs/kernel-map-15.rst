kernel-map-15: two ALU PEs at P = 48 with stretched steps
=========================================================

Kernel-map-14 found the delta passes of successive steps locked in phase,
because a step took about one period and every pass needs both PEs of its
tile. This run let the steps stretch (the next square root may wait, and a
step may take 44 to 80 cycles), so that the passes of different steps fall
in different parts of the period, and added the two counts that the earlier
models left out: at most 8 contexts per PE and a register count per tile
(the register-slots of every value held in a register file, plus 48 for
each constant, at most 16 times 48). The step timing was again written for
z3 as a scratch aid and is not kept. Eastbound lanes and the split of
register entries between the two PEs were left out, which only makes the
model easier to satisfy.

The model uses the cheapest forms found so far. Every stream is one 16-slot
``MUL`` over its eight entries, read twice, which puts the heads and eight
slots later the rows on the lane in one context, and the next pivot may take
its head from either copy. Passes read the new row's Q slot, which no tile
writes. Folds are pair folds that may sit anywhere within the lives of both
the old entry and the delta, and a carried entry may take a ``MOV`` keep.
Column z's step-0 delta waits in the SFU. A column's last fold feeds its
pivot in one of three ways: in the pivot tile itself, where the real pass
writes the sender's even registers and the imaginary fold, with the zero
constant in the other PE, writes the odd ones; as a 16-slot pair fold onto
a lane from a tile further west; or onto the westbound pair from the tile
to the east.

Results
-------

.. list-table::
   :header-rows: 1

   * - Division
     - Contexts per tile 0 to 7
     - What fails
   * - kernel-map-8's (pivots on 1, 2, 3, 5), stretched
     - 20, 17, 11, 18, 20, 21, 16, 3
     - contexts in five tiles; registers of tile 3; PE slots of tiles 0, 3
       and 5
   * - the same with column 0 sent from tile 0 and the Gram windows spread
     - 16, 16, 16, 16, 18, 13, 15, 4
     - registers of tile 3; PE slots of tiles 1, 3 and 4; tiles 5 and 6
       together
   * - kernel-map-14's class (pivots on 1, 3, 5, 7)
     - not counted
     - column z's step 3 has no tile, see below
   * - pivots on 1 to 4, each fed over the westbound pair
     - 18, 19, 21, 11, 21, 20, 17, 4
     - registers of tiles 4 and 5; PE slots of tiles 3, 4 and 5
   * - the same with column 3's step 0 on tile 2 (pivot 1)
     - 19, 19, 21, 15, 20, 15, 16, 4
     - registers of tile 4; PE slots of tiles 3, 4 and 5

The figures are for the Gram values taken as they are formed. Sending them
late instead spares the registers when steps take about one period, but it
costs a send context where they are formed, so that tiles 0 to 4 of the
second division count 18 or 19, and tiles 3 and 4 still have no PE slots.

Every whole model that we ran was unsatisfiable within seconds, and so were
the models without the register count. Without the context count, and with
PE slots and held pairs alone, the first two divisions are unsatisfiable
when the Gram values are taken as they are formed and undecided after 600 s
when they are sent late, but each of those has tiles that fail alone.

We then enumerated the divisions: pivot 0 on tile 0 or 1, every pass east of
its stream's pivot and west of tile 7, one pass per tile and step, each
column's steps moving east, and its last step in its pivot tile, one tile
east of it or anywhere west. Of 7,579 divisions, 3,909 put more than 16
contexts of fixed work (pivots, passes, folds, captures) in some tile, and
3,572 more cannot place the Gram windows west of their consumers in the
contexts left. With the transport that the remaining 98 need, none fits 16
contexts in every tile. The nine closest reach 17 in one to four tiles. Six
of them fail per-tile checks on PE slots in two or three tiles, some also on
registers, and the other three have no timing even for the lives alone.

What binds
----------

Stretching does part the passes of a column tile: tile 6 of the second
division runs column z's four steps, which a step of about one period would
not allow. But the lock moves back into the pivot tiles. A pivot tile that
runs its column's last step holds the 16-slot send (one PE) beside that
step's passes (both PEs), and the send reads what the step's folds write. In
the second division this holds step 2 under one period: tile 5 (pivot 3 with
column 3's step 2) has a timing only with step 2 at 47 cycles or less, and
tile 6 (column z) only with step 2 at 58 or more, which keeps the passes and
held heads of steps 2 and 3 apart. Each of the two tiles has a timing alone,
but not together. Sending the heads and rows as two windows frees no tile
and costs each pivot tile a context.

The register files bind in the tile that holds a pivot next to a column with
two steps, because every entry lives from its Gram value to its pivot's
send and a longer step lengthens every one of those lives. For tile 3 of the
second division (pivot 2 and column 2), the least register-slots over all
timings are:

.. list-table::
   :header-rows: 1

   * - Every step at least
     - Tile 3, of 528
     - Tile 6 (column z), of 480
   * - 44 cycles (no stretch)
     - 458
     - 385
   * - 52 cycles
     - 578
     - 489
   * - 56 cycles
     - 638
     - 505
   * - 60 cycles
     - no timing
     - no timing

These figures assume the Gram values are sent to tile 3 as late as their
lives allow, which costs a send context in the tile that forms them. Taken
as they are formed, tile 3 needs 569 even without a stretch.

Two more facts came out of the work. In these models a pass reads its head
from the held pair, which the east neighbour writes, and tile 7 has none, so
no pass can run there. Column z's step 3 must then run on pivot 3's tile or
east of it, and west of tile 7, so pivot 3 sits on tile 6 at most.
Kernel-map-14's class, with pivot 3 on tile 7, ran that step on tile 7 with
no held pair, so its three-PE timing for S4 is not one that the array can
run. A pass on tile 7 would need its head written into registers by a form
of its own, which no model has. Kernel-map-14's two-PE results stand, since
in these forms that class has no place for the step at all.

The second fact concerns the hand-over. A column whose last step feeds its
pivot over a lane must run that step between the previous pivot and its
own, and column z's step 3 runs between pivot 3 and tile 6. Lane feeds for
all three columns would so need eight distinct tiles among tiles 0 to 6. At
least one column's last step therefore shares its pivot's tile or sits one
tile east of it, and both forms put a 16-slot window beside that step's
passes.

What this does not show
-----------------------

The results hold for the forms above, the five named divisions and the
enumerated ones, with the Gram windows placed greedily by contexts. Not
modeled are lanes, a keep for a Gram value, a fold that reads its old entry
from a lane, and the ``MUL`` and fold windows split wherever a context is
free. The register count is per tile, so it is lenient. The enumeration kept
every pass east of its own stream's pivot tile, so it left out divisions
like that of the three-PE image, which runs column z's step 3 on pivot 3's
tile (tile 6), and with them every pivot 3 on tile 6. The pivot-tile fold
into the sender was not checked against the reference. No schedule was
written, so ``build_image(2)`` still raises ``ValueError``.
