kernel-map-5: retiming the P = 64 schedule for P = 32
=====================================================

This attempt kept the reference arithmetic and the building blocks of the
P = 64 schedule (streams of values taken twice, delta windows against a
held pair, ``ADD`` folds, head captures) and placed them in a 32-slot
period. The pivot chain stays at 44 cycles a step, so the square roots issue
at 14, 58, 102 and 146, each stream's first head is on lane 1 37 slots after
its square root, and its rows follow 11 slots later, when every consumer
holds its head. We worked the slots out with a scratch script (not kept)
and began a scratch schedule on the placement checker, which we dropped
when the counts below failed. No configuration image was built, so the
array model and the bench still run the P = 64 image.

.. list-table::
   :header-rows: 1

   * - Count at P = 32
     - Needed
     - Available
   * - last read of a Gram value, first step-0 delta
     - tau 69 (first delta readable)
     - tau 68 (window in slots 0 to 31, written 5 later, read for 32)
   * - operations in slots 10 and 11 after a square root, each pivot tile
     - 4 (two delta windows of the previous stream, I and Q rows)
     - 3 PEs
   * - ALU slots of tiles 0 and 1, as in the P = 64 image
     - 101 and 105
     - 96
   * - column z's held pair in tile 6, slots busy per step
     - 5, 7, 9 and 9, the last 9 in a row
     - after steps 0 to 2, free runs of 5, 3 and 3 slots

The Gram shortfall costs a copy for each of the 14 Gram values that step 0
folds in, and the pivot-tile clash can be moved by sending each stream's
rows a few slots later than the previous one's, at the cost of later
deltas. The last two counts need more room than this division of the work
gives: column z's deltas need the held pair of a second tile, tile 7 has
none (it has no east neighbour), and the Gram work of tiles 0 and 1 needs
free slots elsewhere in the first period, while all eight tiles are in use.
A P = 32 schedule needs a new division of the work, which this attempt did
not reach. The throughput goal stays open at 64 cycles.
