kernel-map-6: a new division of the work for P = 32
===================================================

kernel-map-5 showed that the P = 64 schedule does not compress to a 32-slot
period, and that a P = 32 schedule needs a different division of the work
among the tiles. This attempt designed such divisions and tested their
timing with a scratch search (not kept) before writing any schedule. No
configuration image was built, so the array model and the bench still run
the P = 64 image.

Two changes to the building blocks made new divisions possible:

- ``MUL`` with ``osh`` 8 gives exactly the reference's scaled value (the
  product taken twice, shifted by 9). A PE whose registers hold the I and Q
  parts of each entry next to each other so sends a stream at one value a
  slot, half the slots of the two-PE form. We used it for stream 0, whose
  entries come straight from the Gram tiles.
- The new row e0 is (1/L00, 0), so column z's step-0 delta is
  (-r lz.I, r lz.Q) shifted by 10. Two ``MUL`` operations form it, and it
  needs no held pair.

A third came out of the search below. Column 3's step-0 diagonal delta is
minus the squared magnitude of l3, and tile 4 holds l3 in its pair, so one
``MSU`` of the pair against itself forms it and tile 4 no longer reads
stream 0's row 3. ``test_model`` checks the arithmetic of all three against
the reference, as operator sequences rather than as contexts run in the
array model.

Stream 0's heads follow its reciprocal at once (tau 50). The search varies
the slack of each later pivot step (0 to 4 cycles before the square root, 0
to 6 before the first head), the slot of each stream's first row (9 to 21
slots after its first head for stream 0, 9 to 23 for the others), the order
of the heads of streams 0 and 1, the order of the rows of streams 0 to 2,
and which eastbound lane carries each stream's heads and each stream's
rows: 49,152 combinations of orders and lanes. For each timing it
checks that every window starts after its head is held, that the uses of
each tile's held pair do not meet in the period, that each tile's
fixed-slot operations (delta windows, stream MACs, the next-pivot step, the
root move, the new rows and the captures) can be given to three PEs, and
that no tile writes a lane slot that still carries a value for a tile
further east. These are necessary conditions only. The Gram windows,
folds, copies, register entries, contexts and the transport of column z's
deltas to tile 7 are left out, so a timing that passed would still have to
be scheduled in full.

The ranges above are those of the last search. The first two divisions
failed with slightly narrower ranges and before any lane was checked, so
their searches did not vary the lanes.

.. list-table::
   :header-rows: 1

   * - Division
     - Search result
   * - tiles 0 and 1 Gram, pivots in tiles 2 to 5 with column 3 whole in
       tile 5, column z steps 1 to 3 in tile 6, step 0 by ``MUL`` in tile 7
     - no timing: in every timing that fits tile 4's PEs, two of column
       3's three uses of tile 5's held pair overlap
   * - tile 0 Gram, pivots in tiles 1, 2, 3 and 5, column 3 steps 0 and 1
       in tile 4, column z steps 1 to 3 in tile 6, step 0 in tile 7
     - no timing: two of column z's three uses of tile 6's held pair
       overlap, or where they do not, tile 5's fixed-slot operations cannot
       be given to three PEs
   * - as above, with column z step 1 on tile 5's held pair
     - timings pass the held pairs and the PEs (for example square roots at
       14, 57, 104 and 152 and first rows at 64, 110, 160 and 206), but
       none of the 49,152 combinations of orders and lanes keeps every lane
       value intact. The best found breaks 2 values.
   * - as above, with column 3's step-0 diagonal delta from tile 4's pair
     - a timing passes every check: square roots at 14, 57, 105 and 151,
       first heads at 50, 95, 142 and 188 on lane 1, first rows at 63, 109,
       155 and 202 on lane 0, heads and rows in their natural order

In a random sample of 3,000 of the third division's combinations, the
deepest partial timing of every one fails on the lanes: 76% when stream 1 is
placed and 24% when stream 2 is placed. Between tiles 1 and 4 the two
eastbound lanes carry three streams at once. Stream 0's heads and rows pass
on to tiles 3 to 5 and 7, stream 1's to tiles 4 to 6, and stream 2 starts at
tile 3. Every searched timing puts some stream's heads or rows, on either
lane, in slots that an earlier stream still needs further east. In the third
division's timing quoted above, for example, stream 2's rows leave tile 3 in
slots 0 to 7. Stream 0's rows still pass there to tile 4, and stream 1's
heads to tiles 4 to 6, so they need one lane each (on one lane they would
clash with each other), and stream 2's rows have neither.

A second search counted the lane values that each timing breaks. We stopped
it after about a quarter of the combinations, when its best timing broke
only two: stream 0's row 3 (I and Q), which tile 3 overwrites with stream
2's row e2 while tile 4 still needs it for column 3's diagonal. Forming that
delta from tile 4's held pair, as above, removes the need, and the last row
of the table follows.

No timing of that division keeps every window and stream inside one
period, according to a third search over the row orders of stream 0 that
keep z and e0 together. In the candidate, stream 0's rows start in slot 31
and stream 2's in slot 27, so the delta windows of both streams in tiles 2,
3, 5 and 6 cross the end of the period. In such a window, the group that
spans the boundary needs a context that adds its first term and writes
nothing and one that finishes it, besides the contexts for the groups on
either side: three or four contexts in place of one.

That timing is a candidate, not a schedule. The Gram windows and their
transport to tiles 1 to 4, the folds and copies, the register entries, the
contexts, the transport of column z's deltas to tile 7, the result words
and the tags all have to be placed on top of it, and tiles 1 to 3 carry the
most fixed-slot work. A first count shows how tight that is. A Gram value
takes two aligned 4-slot chunks of one PE (a diagonal one slot more), so
columns 0 to 2 need 40 chunks in tiles 0 to 3 besides G00, which tile 1's
fixed-slot operations already include. After those operations, tiles 1, 2
and 3 leave at most 15, 11 and 6 chunks free and tile 0 has 24, which makes
56, and the same tiles must also hold the folds, copies, receives and sends
of those columns. No configuration image was built, so the throughput
goal stays open at 64 cycles. The search covered neither relays (a tile
sending a value again in a free slot) nor a stream's rows split over both
lanes.
