bench-mutants-2: function checks after the bench drives every tile
===================================================================

The first run (bench-mutants-1) left twenty survivors, seventeen of them
in tiles whose SFU, coefficient registers or result staging the bench
never drove. The bench now broadcasts its arithmetic edge programs to all
eight tiles and reads one tile per block, loads coefficient functions by
``LOAD`` to a tile mask and by broadcast, checks their complement, and
holds ``test_mode`` high while blocks are written to the input buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - bench-mutants-1
     - bench-mutants-2
   * - mutants caught, all
     - 21 of 30 (70%)
     - 30 of 30 (100%)
   * - mutants caught, control
     - 12 of 20 (60%)
     - 18 of 20 (90%)
   * - lines, branches
     - 96.4%, 95.9%
     - 96.7%, 95.9%
   * - bench run time (twelve runs)
     - 10.7 s
     - 11.7 s

Two control survivors remain. One (``core_ctrl``, the state after
START) only costs a cycle of START latency while the sender is busy, which
the specification leaves free. The other (``in_wr``, the read select
updated without a read) changes a value that no read uses unless
``test_mode`` is high while blocks are fed. Both stay as survivors; the
bars allow them.
