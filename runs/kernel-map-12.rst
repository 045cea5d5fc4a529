kernel-map-12: P = 32 with the SFU as a keep register
=====================================================

The SFU of a tile without a pivot had never been used. ``POLY`` with
identity coefficients (for segment s, c0 = s * 4096 with s taken as a
signed 4-bit value, c1 = 4096, c2 = 0) returns its operand exactly, which
we checked over all 65,536 inputs, so an ALU op that writes SFU operand A
and a later ``POLY`` give a value one more holder for up to a period,
readable by all three PEs and without an ALU context. The coefficients go
into the image as ``COEF`` words. The builder records A and R as places,
so the placement check holds them like registers, and ``resources`` now
reports two SFU contexts in one slot and two SFU results landing in one
slot.

We used it in two placements of arrangement B of kernel-map-10 (column z's
step 2 in tile 4, column 3's first two steps in tile 5, pivot 3 in tile 6),
on kernel-map-10's step timing. In both, Gz3.I is formed in tile 5
into SFU A, copied into R at tau 68 and read by the step-0 fold at about
tau 100, which replaces the route of kernel-map-10 from tile 7 over the
held pairs of tiles 6 and 5. Tile 5 also had a lane clash that the earlier
models did not see (tile 4's D2:e0z.I on lane 0 in the slot where l0:z.Q
passes), so it now takes row z of stream 0 from lane 1 into registers.
Tiles 0 to 6 are then placed in full, with register numbers, and match the
reference value for value in the array model. Tile 7 is not. The table
gives the first placement's counts, and the second differs only in tile 6
(80 slots, 23 contexts), which sends column z's step-1 deltas later.

.. list-table::
   :header-rows: 1

   * - Tile
     - ALU slots
     - ALU contexts
     - Register entries
     - SFU contexts
   * - 0
     - 82
     - 19
     - 10
     - 0
   * - 1
     - 83
     - 19
     - 15
     - 2
   * - 2
     - 76
     - 17
     - 22
     - 2
   * - 3
     - 74
     - 22
     - 22
     - 2
   * - 4
     - 74
     - 24
     - 16
     - 0
   * - 5
     - 60
     - 22
     - 20
     - 1
   * - 6
     - 76
     - 21
     - 22
     - 2

What binds
----------

Tile 7 folds column z's steps 1 to 3 and writes the result words. Its
slots and contexts fit by count, but its register files do not. The deltas
of step 3 arrive from tau 202 to 214 at fixed slots, the two result-word
windows must overlap in slots 22 to 30, where three fixed ops must share
one PE, and the imaginary step-2 sums must live about 40 slots, which
takes two entries each for part of the time. An exhaustive search over the
PE and slot choices of the form that fits the slots (38.7 million
combinations, 1,848 of them clear of slot and write-port clashes) found
none within 8 live entries per file in PEs 1 and 2, the best over by 4
entry-slots. A count model of tile 7 in the other placement is satisfiable
with 9 entries per file and unsatisfiable with 8 once every stepped window
needs consecutive entries.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Placed
     - Count that failed
   * - fifth
     - tiles 0 to 6, tile 7's captures
     - tile 7's PEs 1 and 2 over 8 live entries by 4 entry-slots at best
   * - sixth
     - tiles 0 to 6, tile 7 through column z's step 1 (13 contexts)
     - tile 7's register files, 9 entries per file needed

The partial schedules were not committed. Kernel-map-13 completed the
second of them. They were held to ``Builder.check``, ``resources`` and a comparison
of every named value with the reference trace (up to 30,030 values on 105
subcarriers, none different, by a scratch checker that is not kept). Result words, latency and the P = 32 tests
were never run, because no complete image exists. z3 models and
exhaustive searches were used as scratch aids for slots, PEs and register
numbers and are not kept.
