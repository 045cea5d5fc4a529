kernel-map-13: the kernel image at P = 32
=========================================

This run completed the second placement of kernel-map-12, so the image
now runs the whole kernel at P = 32 with three ALU PEs. Tiles 0 to 6 are
unchanged from that placement. Only tile 7's steps 2 and 3 and the result
words were new.

Tile 7's remaining work was written as a pseudo-Boolean model (PE of each
op, base entry of each block of consecutive entries, keep slots, one issue
per PE and slot, one write per register file and cycle, one value per entry
and slot over the period, 8 contexts per PE) and solved with OR-Tools as a
scratch aid, not kept. The schedule in ``model/mmse_map.py`` is written by
hand from its solution.

What bound was one write port, not the register entries. With both step-2
folds in the junk-first form (a window that starts a slot early and writes
junk that the next slot replaces), the model had no solution, and with the
write ports made soft the best solution broke exactly one: the junk write
of a step-2 fold in slot 9 met the take of D1:e1z.I into the same file. The
real step-2 fold now reads K1 and D1 two entries apart in four slots and
writes no junk, and the imaginary one keeps the junk-first form. Of the four
combinations of forms, only this one has a solution. Sending D1:e1z.I later
from tile 6 would also free that port, but tile 6 rewrites the entry from
tau 127.

A second search of the same tile, run at the same time, found another
tile 7 (43 slots, 24 contexts) that reads zero lane slots to merge result
moves into the imaginary step-3 fold. It is equally bit-exact in the array
model and was not taken, because the first leaves a context free. It also
showed that a value cannot wait on an eastbound lane for a later tile: every
tile passes the lanes that it does not write, so a slot that no tile west of
the reader writes arrives as zero.

The result staging lanes take x.Q straight from the imaginary step-3 fold,
so it never enters a register file. The fold writes every slot, so its even
slots leave junk in staging lanes 2 and 0, and the real parts, written by a
halving ``MAC`` in the odd slots, replace that junk before the lane-3 write
of each word stages it:

.. list-table::
   :header-rows: 1

   * - Issued at tau
     - Writer
     - Staging index
     - Value
   * - 209
     - real parts, fold 3 imaginary
     - 0, 1
     - x0.I, x0.Q
   * - 210
     - fold 3 imaginary
     - 2
     - junk
   * - 211
     - real parts, fold 3 imaginary
     - 2, 3
     - x1.I, x1.Q (word 0 staged)
   * - 212
     - fold 3 imaginary
     - 4
     - junk
   * - 213
     - real parts, fold 3 imaginary
     - 4, 5
     - x2.I, x2.Q
   * - 214
     - two moves
     - 6, 7
     - x3.I, x3.Q (word 1 staged)

.. list-table::
   :header-rows: 1

   * - Figure
     - P = 48 image (kernel-map-9)
     - P = 32 image
   * - cycles per subcarrier
     - 48
     - 32
   * - latency, tile 0's slot 0 to word 0
     - 242
     - 225
   * - word 1 after word 0
     - 4 cycles
     - 3 cycles
   * - ALU slots, contexts
     - 570, 142
     - 582, 169
   * - SFU contexts
     - 8
     - 11

Checks run on the image: ``Builder.check`` is empty and ``resources``
reports no clash; ``mmse_map.run`` matches ``mmse_ref.equalize`` bit for bit
on 45, 65, 105 and 205 subcarriers (random, full-scale, zero pivot and zero
channel cases) with tile error bits 0, two result words per subcarrier and
word 0 exactly 32 cycles apart; every named value, the SFU registers and
staging lanes included, matches the reference trace (scratch checkers that
read the array model, not kept) (14,670 values on 45
subcarriers, 34,230 on 105, and 8,150 on 25 subcarriers with 8 feed
bubbles); ``python3 -m pytest tests/test_model.py`` passes (80 tests). The
RTL testbench then ran the image through the sign-off command:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 42 s
   figures: bench_cycles_per_subcarrier=32

The test vectors' generator needed one change: its array model run ended
four periods and 64 cycles after the last feed slot, which at P = 32 is
shorter than the 225-cycle latency, so it now runs eight periods. Only the
MMSE program's vector file changed. The gate-level, layout and power reruns
are in make-signoff-5.
