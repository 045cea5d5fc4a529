kernel-map-17: two ALU PEs at P = 48, step-oriented division
============================================================

The four earlier attempts all divided the work by column: a column tile runs
its column's delta passes in every step, and since a step takes about one
period, those passes fall in the same slots of the period and bind the PE
slots (run records kernel-map-14 to kernel-map-16). This run tried the other
kind of division, in which no tile runs delta passes of two different steps.
No image was built, so ``build_image(2)`` still raises ``ValueError``.

Division
--------

A pass needs the head of its column held on a link pair for the whole pass,
because only a link source alternates between two values as the index steps.
The pivot tile cannot feed its own pass tile's rows and hold the heads on the
same lanes, and a pass tile that captures its rows fills both register files
with them. Each step therefore takes two tiles, a pivot tile and a pass tile,
and the chain uses all eight:

.. list-table::
   :header-rows: 1

   * - Tile
     - Work
   * - 0
     - pivot 0: G00, the rows of step 0 and its four head sends
   * - 1
     - passes of step 0
   * - 2
     - pivot 1, head copies for tile 1, column 1
   * - 3
     - passes of step 1
   * - 4
     - pivot 2, head copies for tile 3, column 2
   * - 5
     - passes of step 2
   * - 6
     - pivot 3 and the step-3 passes from its own registers, head copies for
       tile 5, column 3
   * - 7
     - head copy for tile 6, column z and the result words

Every column's deltas then leave the pass tile and travel east to the tile
that holds the column. We found three forms that such a division needs, and
checked each in the array model against ``mmse_ref.delta`` on 60 random
cases, with no mismatch and no error bit:

- A 16-slot pass covers two columns. The rows pass twice on lane 0, and the
  east neighbour copies the second column's head from the rows as they pass,
  so that it lands on the held pair eight slots later, as the second half of
  the window starts. The ``MACN`` group that reads the old head one slot too
  long is the diagonal, whose imaginary part is not needed.
- The pass writes its deltas straight onto the eastbound lanes (``MSU`` on
  one, ``MACN`` on the other), and the column's tile adds them to its entries
  with an ``ADD`` window that reads the lane in every slot, with source and
  destination index step 2, so that the sum of the odd slot overwrites the
  junk of the even one.
- The offset pass. The pass tile captures the rows into both register files,
  and ``MACN`` runs one slot behind ``MSU``, so their deltas alternate on one
  lane as real and imaginary parts, and one ``ADD`` window folds them at full
  rate into entries that are already interleaved for the next pivot's
  ``MUL``. At the head change ``MACN`` reads the old head for one more slot,
  against row e_k's zero Q part. A head copy one slot late gives 46
  mismatches in 60 cases.

The chain above uses the offset pass, head sends copied by the east
neighbour, a fold window for the old entries of each column and step, a
``MOV`` for each new row and a separate fold for the entry that becomes the
next step's first head.

Results
-------

Step timing was written as integer constraints and solved with CP-SAT, one
thread a run, for every op of the chain except the Gram windows: the pivot
chain, the divide unit, 1/L read from the SFU's result register within its
29 slots (30 with the operands written by two ``MOV`` contexts), the
captures, passes and copies at their fixed offsets, the held pairs, the
folds at the slots in which their deltas pass, the read lives of 6 to 53
slots, and every eastbound lane with its pass-through. Register entries were
not counted.

.. list-table::
   :header-rows: 1

   * - Model
     - Result
   * - rows passing on lane 0 (the column-oriented pass, all columns of a
       step on one tile), core ops only
     - timing; re-checked
   * - offset-pass chain, head sends on lane 0, every lane choice of the
       deltas and rows (512)
     - no timing in any
   * - offset-pass chain, every lane free, every order of the column blocks
       in a step (576)
     - timings for 17 orders, none for 559
   * - as above for the first order, Gram values read by tau 100 at the
       latest, at most 8 contexts per PE in tiles 0 to 5 and 7
     - timing; re-checked
   * - same, with at most 8 contexts per PE in tile 6 as well
     - none, by count
   * - the 17 orders with every Gram window placed, at most 8 contexts per
       PE in every tile
     - no timing in any

With every head send on lane 0 the deltas bind: the deltas of one step must
cross the pass tile of the next step in the slots in which that tile writes
its own, because a step takes about one period, and a pass tile that writes
its deltas on lane 0 blocks the head sends that its copier must see during
its passes. The deletion cores hold two or three lane operations each, for
example column 2's step-0 deltas against tile 3's step-1 deltas on lane 1.
z3 agrees on four of these cases and on one whole lane choice. With the
lanes of the head sends free as well, the timing passes, and contexts bind.

The chain without Gram work counts, per tile:

.. list-table::
   :header-rows: 1

   * - Tile
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ALU contexts
     - 8
     - 6
     - 15
     - 6
     - 14
     - 4
     - 17
     - 9
   * - ALU slots
     - 27
     - 80
     - 35
     - 56
     - 39
     - 48
     - 56
     - 38

Tile 6 needs 17 contexts before the capture of column 3's Gram values: two
head copies, the next pivot (``ACA`` and ``MSU``), the pivot operands, the
step-3 rows scaled in place and 1/L moved next to them, the head send for
tile 7, the two step-3 passes, a fold and a new-row ``MOV`` for each of
column 3's three steps, and the fold that moves the step-3 head's entry to
the other PE. The Gram work would fit the array's free contexts and PE
slots, about 121 of 128 contexts in all, but not where it is needed. The
values of columns 0 and 1 (seven complex values of 3 contexts and 16 PE
slots each, and G11) must be formed in tiles 0 to 3, since they flow east
or one tile west. The pivot tiles 0 and 2 have 8 and 1 contexts left, and
the pass tiles 1 and 3, whose PEs both run captures and passes for 40 and
28 slots of the period, have 16 and 40 PE slots left, room for about five
of the seven.

We also placed every Gram window in that model, choosing the tiles by their
free contexts: column 0 over tiles 0 and 1 with moves over tile 1's
westbound pair, G11 on tile 1, column 1 on tile 3, column 2 on tile 5 and
column 3 on tile 7, sent west in step with its first fold, with the ``MIN``
form at every pivot and at most 8 contexts per PE. None of the 17 block
orders has a timing, and for the first of them the PE slots of tile 1, 3 or
5 alone rule one out.

What this does not show
-----------------------

The count and the timing hold for the forms above. We found no cheaper form
for a new row or for the next head's entry, but we did not prove that none
exists. No model counts register entries, the register-file write ports of
the Gram windows or the feed rows they read (only their alignment to
multiples of 4). The pass tiles use all 16 registers while they hold their
rows, and the pivot tiles are tight as well: the streaming PE keeps 256 and
0 as constants, so it holds at most three entries besides them, and a
column's earlier steps need the other PE, beside the ``MIN`` constants and
the next head's entry. Other step-oriented layouts were counted by hand, not
solved: a pivot tile that also runs its own step's passes, heads held on the
west pair by a pivot tile whose lanes do not pass, and a pass tile that also
takes the next pivot. Each put 17 to 21 contexts in the tile of pivot 0, 1
or 3, or needs a ninth tile. Forming d3 in tile 5 and moving it into tile
6's SFU with one ``MOV`` would take a context off tile 6 but adds four to
tile 5, and was not tried. The models, the array-model checks and the
counts were scratch aids and are not kept.
