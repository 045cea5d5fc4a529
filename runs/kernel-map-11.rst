kernel-map-11: two ALU PEs at P = 48
====================================

The plan accepts two ALU PEs per tile at 48 cycles per subcarrier. A
two-PE tile has 96 ALU slots and 16 contexts per period, 768 and 128 in the
array, against the 570 slots and 142 contexts of the three-PE P = 48 image
(and the 552 and 139 of the earlier P = 64 image). We first
counted, form by form, the least work that this kernel needs, and then
solved the step timing of the kernel-map-8 division and of other divisions
with two PEs. No image
was built, so the array model and the bench run the three-PE image of
kernel-map-9.

Lower bounds
------------

In the forms counted here every Gram product reads both operands from the
feed, and a context's feed indices only step upwards (index step 0 to 3, wrapping at 16, lanes 11 to 15
reading 0). We enumerated every operation, window length, group size, start
index and step of a feed-times-feed context and compared the signed lane
pairs of each group with each Gram value, with the rows left free, since the
feed table can present any row in any slot. The results:

- No single group forms an imaginary part. Its terms need the pairs
  (I, Q) and (Q, I) with opposite signs, and with ``MACN`` or ``MSUN`` the
  sign alternates every offset while both indices would have to move apart.
  Cancelling terms do not help either.
- A value that spans two contexts takes the whole of the second, because that
  one must keep ``clr`` at 0. The first context's earlier groups form no other
  useful value, so each imaginary part and each diagonal takes two contexts of
  its own. A diagonal needs an ``ACA`` (or a constant operand) for its noise
  term, because no product of feed values equals sigma^2 2^13.
- A 16-slot ``MAC`` window with groups of 8 and index step 3 forms two real
  parts, G(i, j) and G(i+1, j+1). Only (1,0) with (2,1), (2,0) with (3,1) and
  (2,1) with (3,2) pair, so the six real parts of G take four contexts. The
  real parts of Z do not pair.

.. list-table:: Least work per subcarrier, by form
   :header-rows: 1

   * - Work
     - ALU slots
     - ALU contexts
     - Form
   * - Gram diagonals (4)
     - 36
     - 8
     - ``MAC`` 8 and ``ACA`` 1
   * - real parts of G (6) and Z (4)
     - 80
     - 8
     - ``MAC`` or ``MSU`` 8, two G values per context where they pair
   * - imaginary parts (10)
     - 80
     - 20
     - ``MAC`` 4 and ``MSU`` 4
   * - pivot operands (4 pivots)
     - 8
     - 4
     - one ``MIN`` context per pivot, see below
   * - next pivots d1 to d3
     - 10 to 12
     - 6
     - ``ACA`` of the diagonal and its deltas, then ``MSU`` of the head
   * - scaled values and new rows
     - 40
     - 4 or more
     - ``MUL`` with ``osh`` 8 against the reciprocal
   * - deltas (30 complex, 3 diagonal)
     - 124
     - 20
     - ``MSU`` and ``MACN`` passes, column z's step 0 by ``MSU`` and ``MUL``
   * - folds (20 complex entries)
     - 40
     - 9 or more
     - ``ADD``
   * - held heads (9)
     - 18
     - 9
     - ``MOV`` from the eastbound to the westbound pair
   * - total
     - about 436
     - about 88
     -

The Gram rows are exact bounds for forms whose products read the feed. A
form that first copies H into registers or lanes costs a context per copy,
and we found none that comes out cheaper, but we did not prove that it
cannot. The other rows are the cheapest forms we found, not proofs, and the
totals leave out every move of a value between tiles. They are below 768
slots and 128 contexts, so the counts alone do not rule out two PEs. The
divide unit needs 24 slots per pivot, so the pivots take at least two tiles.

A pivot tile needs at least six ALU slots in four contexts per pivot: the
next pivot's ``ACA`` and the two ``MSU`` slots of its head, the ``MIN``
context and one operation that reads the reciprocal. If it also sends its
own stream, that reader becomes at least ten ``MUL`` slots.

Forms that save contexts
------------------------

Each was checked against the reference on edge and random values, as
operator sequences:

- One ``MIN`` context, with source A the SFU result and source B two
  registers holding 1 and 32767, writes A = min(L, 1) and then B = L
  (destination index step 1). The divide of A by B with ``ds`` 23 equals the reference's
  reciprocal, including 32767 for L = 0 (20,354 pivots, no mismatch). It
  replaces the two ``MOV`` contexts of the current images, and the divide then
  issues 19 slots after the square root instead of 18.
- The next pivot may add the diagonal and its deltas as separate ``ACA``
  terms, because every diagonal delta is at most 0 and the low saturation of
  the folded sum never changes the rounded pivot (400,000 cases, no
  mismatch). The diagonal folds are then not needed.
- A 16-slot ``MUL`` window over eight registers reads every entry twice,
  because the register index wraps. With the column's entries and the
  constants 256 and 0 in one PE, one context sends the heads and, eight slots
  later, the rows with the new row (1/L, 0).
- ``ACA`` in groups of two gives sat16(G + D) exactly, so a fold can take both
  operands from one source. Folding K into the delta's accumulator instead
  is not exact. About 1.8% of random cases differ, nearly all where the
  delta saturates before it is added and a few on rounding ties.

We placed the front end with these forms on the placement checker, with
two ALU PEs at P = 48: column 0's Gram values over tiles 0 and 1, pivot 0 and
stream 0. ``Builder.check`` reports nothing, and the array model with two
PEs puts every value of stream 0 on the lanes exactly as the reference
(810 values over 45 subcarriers, including the edge cases of the model
tests), with no error bit. Tile 1 uses 79 ALU slots and 15 contexts. That
schedule was a scratch aid and is not in the repository.

Step timing with two PEs
------------------------

We stated the step timing of the kernel-map-8 division as integer
constraints and solved them with z3. The model places, in tiles 1 to 7, the
fixed-slot operations of every step: the ``MIN`` contexts, the next pivots,
the head and row sends, the captures, both parts of every delta pass, the
folds, column 3's moves from tile 4 to tile 5 and tile 7's folds and result
words. It checks the PE slots of each tile, the held pairs, the reciprocal
still in the SFU's result register, the distance a value may be read after
its write and that no window passes P - 1. It leaves out the lanes, the
register entries, the contexts and the Gram windows, so it is more lenient
than a schedule, except for the limits listed under the next heading.

.. list-table::
   :header-rows: 1

   * - Variant of the division
     - Three PEs
     - Two PEs
   * - heads in the stream passes, one or two passes per stream (8 cases)
     - timings
     - none
   * - as above, column z's step 0 by ``MUL`` and its step 1 on tile 5
     - timings
     - none
   * - each head sent on its own, column z's steps 0 and 1 moved
     - timings
     - none
   * - as above, the pivot operands by two ``MOV`` contexts
     - timings
     - none
   * - as above with ``MIN``, wider ranges (slack up to 30, ``MIN`` delay 20)
     - not run
     - none
   * - as above, the imaginary passes of tiles 3 and 5 on either PE after a
       second send of the rows
     - not run
     - none
   * - third row, first square root up to slot 40 and folds up to their read
       limit
     - timings
     - none
   * - as above, every operation allowed to cross P - 1, as if split into
       two contexts
     - timings
     - none

Every two-PE case was proved unsatisfiable. We checked a three-PE timing
that z3 returned (square roots at 20, 65, 111 and 155, first rows at 78,
117, 160 and 201) with a separate script, which found no overlap of slots or
held pairs among its 85 operations.

Two tiles bind. In the third variant of the table, the two-PE model has no
timing with only tile 3's PE slots checked, and none with only tile 5's.
Every other tile alone passes, and with tiles 3 and 5 left out the two-PE
model finds timings. Each of the two pivot tiles also runs its own column's
deltas of the step before (column 2 in step 1 on tile 3, column 3 in step 2
on tile 5). With the chain at its shortest (44 cycles a step), those passes
lie 2 to 14 slots after the pivot's square root, and the ``MIN`` context must
issue 12 to 22 slots after it, where both PEs run the pass. The unsatisfiable
cores also hold the held pairs of tiles 3 to 6 and the spacing of column z's
folds in tile 7, which keep the passes from moving away when the chain has
slack. With three PEs the third PE takes the ``MIN``.

Other divisions
---------------

We then let the model choose the division, within these rules:

- pivot 0 on tile 1 (in a second run tile 0), the other pivots on tiles
  further east and pivot 3 on tile 5 at most;
- every delta pass on a tile east of its stream's pivot, up to tile 6, and
  the passes of one step on different tiles;
- a pass folds its deltas in its own tile, or sends them back over its
  westbound pair to the tile west of it, which folds each as it arrives;
- a column's folds move only east, with a send where the tile changes, and
  its last ones lie in its pivot tile;
- every head sent on its own, column z's step 0 by ``MSU`` and ``MUL`` in
  pivot 0's tile, and its folds and result words on tile 7.

With pivot 0 on tile 1 the rules give 3,228 divisions, that of kernel-map-8
among them, and none has a two-PE timing. With three PEs, all 34 of them
whose passes fold in their own tile have timings, so the rules leave room.
With pivot 0 on tile 0 the rules give 35,260 divisions. We solved the first
5,537 of them, those whose pivot tiles run the fewest passes of the step
before, and none has a two-PE timing either.

A first run of the search placed the folds of deltas sent back five slots
too late (it took the eastbound latency for the westbound one). It reported
two-PE timings for two divisions with pivot 0 on tile 0, and with the
latency corrected both have none. The counts above come from the corrected
model, except the three-PE count, which concerns divisions without such
folds.

What this does not show
-----------------------

The proofs of no timing cover the kernel-map-8 division with the variants
above, the 3,228 divisions with pivot 0 on tile 1 and 5,537 with pivot 0 on
tile 0. The model keeps each delta pass on two PEs at once (except in one
variant of the first table) and the row orders of the streams. Except in the
last two rows of that table, it also keeps every operation within the
period, first square roots in slots 14 to 20 and folds within 40 slots of
their pass. The slack is at most 12 cycles per send and per next square
root, and the ``MIN`` delay at most 10 (one row wider). Column z's new row
e0 reaches tile 7 one slot early for its Q part. The division search leaves
out pivots that share a tile, deltas sent back over more than one tile,
columns that move west, passes of one step that share a tile after a second
send of the rows, and 29,723 of the divisions with pivot 0 on tile 0. The
two-ALU-PE configuration stays unmapped, and
``build_image(2)`` still raises ``ValueError``. The z3 models, the division
search and the front-end schedule were scratch aids and are not kept in
the repository.
