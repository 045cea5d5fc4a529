kernel-map-10: P = 32 with the P = 48 building blocks
=====================================================

After kernel-map-9 we went back to P = 32 with the building blocks that made
P = 48 fit: one-PE ``MUL`` sends, ``ACA`` pair folds into every other
register, delta windows that write the odd registers, Gram values formed in
the feed period and sent on a lane exactly when a later tile takes them,
and diagonal deltas from the held pair. Four attempts placed the
kernel-map-6 division slot by slot, the last three with exact z3 models of
single tiles and pairs of tiles as scratch aids (not kept). None reached a
complete image, so the repository image stays at P = 48, and the partial
schedules are not committed.

The step timing is kernel-map-6's candidate with three slots moved: square
roots at tau 14, 57, 105 and 151, heads on lane 1 from 50, 94 and 142, and
rows on lane 0 from 64, 109 and 156. With one-PE heads a pivot step takes 43
cycles. Tiles 0 to 4 and the column-3 work of tile 5 were placed and held
to ``Builder.check``, ``resources`` and a comparison of every named value in
the array model with the reference trace (16,055 values on 65 subcarriers,
none different).

What binds
----------

- Every Gram window lands by tau 37 and can be read until 68, while the
  step-0 deltas land from 71, so the 14 Gram values that step 0 folds need
  a keep or a send timed to their fold. An exact model of tile 0 shows that
  it can form exactly one Gram value beyond its columns 0 and 1 work
  (10 values and their keeps take 98 slots of 96). Tiles 1 to 3 have one
  free run of 8 slots left between them.
- Tile 4 carries tile 3's support (captures, column 2's Gram values with
  their keeps and sends, the new-row delta D0:e02) in 20 contexts, which
  leaves it no PE for a delta window.
- East of tile 3 the held pairs are wanted by column 3's step 0 in slots
  30 to 7 and by both step-2 passes from slot 22 and 24, so two tiles
  cannot hold the six passes of columns 3 and z without relays.
- With pivot 3 in tile 5, tile 5 needs about 32 contexts. With pivot 3 in
  tile 6 (arrangement A), four operations of tile 6 must issue in slot 28,
  and an exact model of tile 6 has no solution for any fold start from 164
  to 174. Moving column z's step 2 to tile 4 (arrangement B) counts 24, 20,
  21 and about 22 contexts in tiles 4 to 7, and tiles 5 and 6 each fit
  alone, but together they overflow tile 5's register files. That joint
  model becomes satisfiable if Gz3.I reaches tile 5 at its fold without a
  keep there. No tile west of tile 5 has room to form and keep it, but
  tile 7 can, passing it west over two held pairs in their free slots. That
  puts tile 7 at about 25 contexts by hand count, one over.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Placed
     - Count that failed
   * - first
     - tiles 0 to 3, tile 4's support for tile 3
     - tile 4 needs 30 to 32 contexts of 24
   * - second
     - column 3's Gram and windows in tile 5, captures in tile 6, column
       z's step 0 in tile 7
     - five arrangements of tiles 5 to 7 counted at 91 to 94 of 96
       contexts in tiles 4 to 7, each one context or one copy short at
       slot level
   * - third
     - Gz3.Q formed in tile 0 and sent at the fold, tile 5 complete for
       its role (23 contexts), pivot 3 in tile 6
     - tile 6 has no slot assignment in arrangement A; in arrangement B
       tiles 5 and 6 together overflow tile 5's registers by the Gz3.I keep
   * - fourth
     - Gz3.I formed and kept in tile 7 and passed west over the held pairs
       of tiles 6 and 5, landing at tau 103 for the fold (bit-exact in the
       array model)
     - the joint model of tiles 5 and 6 in arrangement B is then
       satisfiable, but tile 7 counts about 25 contexts of 24

Tiles 6 and 7 in arrangement B (register files included) and the result
words were never placed at P = 32. These counts hold for this division and timing and are not a proof
that no P = 32 schedule exists. A later attempt would start from
arrangement B with Gz3.I passed west from tile 7 and look for one context
in tile 7 (the west move of Gz3.I merged with tile 7's other westbound
writes into one stepped ``MOV``, or its keep merged with another), then
place tiles 5 to 7 with their registers.
