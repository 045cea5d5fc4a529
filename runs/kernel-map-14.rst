kernel-map-14: two ALU PEs at P = 48, pivot tiles without column work
=====================================================================

Kernel-map-11 found no step timing with two ALU PEs because the pivot
tiles' PEs run their own column's previous deltas in the slots where the
pivot operands must issue. This run tried a class of divisions that takes
that conflict away: pivots on tiles 1, 3, 5 and 7, which only take the
pivot, receive their column's final values and send the stream, with the
column updates on the tiles between them (column 1 on tile 2, column 2 on
tile 4, column 3 on tile 6) and column z's deltas on the pivot tiles or
tile 7. The column tile hands its diagonal sum to the pivot tile in one
slot, and its final values either one a send or as one 8-slot window into
the pivot tile's registers. The step timing conditions (each op's PE and
slot modulo 48, the held pairs, the pivot chain, a read life of 53 cycles
after issue for every carried value, keeps where given) were written for
z3 as a scratch aid, not kept. Register entries, contexts, SFU keeps and
lane slots were left out, which only makes the model easier to satisfy.

.. list-table::
   :header-rows: 1

   * - Division
     - Two PEs
     - What binds
   * - A, A1 to A4 (Gram values per column tile or on tiles 0, 1, 3, 5)
     - no timing
     - tile 6 over 96 slots, or four passes at once in tile 6; with column
       z's step 2 on tile 7 every tile fits alone but the pairs (2, 4),
       (2, 6), (4, 6) and (6, 7) do not
   * - R4, R4k, R4kz (final values by an 8-slot window, keeps for new
       entries and for column z's entries)
     - no timing
     - column 2's step-0 and step-1 passes in tile 4 must be 47 to 54
       slots apart; then tile 3 runs column z's step-0 passes
   * - S1, S4 (column z's step 0 on tile 5, column 3's Gram values on
       tile 1)
     - no timing (S4 in 90 s); with three PEs S4 has a timing (44 s)
     - the Gram windows of tiles 0 to 3 with the hand-over windows, tile
       2's column-1 passes and tile 6's column-3 passes
   * - V1, V2 (S4 with x.Q folded into the staging lanes, then Gz2 on
       tile 5)
     - no timing
     - as S4
   * - G4, GV1 (S4 and V1 with Gram windows free to start in any slot)
     - no timing, also with the first square root anywhere up to slot 40
     - so the Gram windows' alignment does not bind alone
   * - S2, G2 (column z's step 0 on tile 7, G2 with free Gram windows)
     - undecided: the solver stopped at its 900 s limit
     - not known
   * - SP2 (a column's real and imaginary passes on two tiles)
     - no timing, but none with three PEs either
     - the split was put on tile 5, which already runs column z's passes,
       so the run says nothing about splitting

The pivot operands appear in no unsatisfiable core any more, so the
conflict of kernel-map-11 is gone in this class. A new count binds: the
passes are locked in phase. A step takes 44 to 54 cycles, about one period,
so the rows of streams 0 to 2 pass every tile in nearly the same slots
modulo 48, and each delta pass needs both PEs of its tile, since the real
and imaginary parts are formed as the rows go by. Step 0 has eight such
PE-passes, step 1 six and step 2 four, and with the Gram windows fixed in
the feed period two PEs cannot take them in any division tried. Two ways
out were not tried: rows captured into registers by the column tile (one
8-slot ``MOV`` and 8 entries) so that a pass can run later than its
stream, and steps stretched well past one period with a keep for every
carried value.

The model leans on two forms that were not checked against the reference:
the diagonal sum kept by a two-term ``ACA`` and, in G4 and GV1, Gram windows
that start off a multiple of 4. Both only widen what the model allows, so
the runs without a timing stand. A split of each column's real and
imaginary passes over two tiles between pivots (pivots on 1, 4, 6 and 7,
with a westbound hand-over that the model does not have yet) was not tried.

The three-PE timing of S4 was checked again from the solver's model by a
separate script (no two ops on one PE in one slot, no window past slot 47).
No two-PE schedule was written, so ``build_image(2)`` still raises
``ValueError``.

The next attempt (run record kernel-map-15) found that this model ran
column z's step 3 on tile 7, whose held pair no east neighbour writes, so
the three-PE timing of S4 is not one that the array can run as modelled.
In those forms the class has no place for that step at all, so its
two-PE results do not change.
