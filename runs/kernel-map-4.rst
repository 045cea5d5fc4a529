kernel-map-4: the whole MMSE kernel at P = 64
==============================================

The third mapping attempt stopped because one pass of a row stream against a
held operand pair gave only the real or the imaginary part of an update.
``MACN`` and ``MSUN`` (commit d705005) answer that: with the held pair read
as (h.Q, h.I), ``MACN`` gives a.I h.Q - a.Q h.I in the same pass in which
``MSU`` gives the real part. The fourth mapping (commits 4966e20, 63fb910)
then places the whole kernel. Each pivot tile streams heads on lane 1 and
rows ten slots later on lane 0, each later column keeps one block of deltas
per step and folds it into K with ``ADD``, column 3 is split over tiles 4
and 5 and column z over tiles 6 and 7, and tile 0 computes the Gram values
that tiles 2 to 4 fold in and sends them in the slots of those folds.

The schedule is written in subcarrier time with the name of every value that
it writes and reads, and ``map_builder.Builder.check`` reports a read that
would see another value. Two faults got past it and the array model found
them: the real part of every matched-filter entry read lanes 0 and 1 instead
of entry j's lanes, and tile 7 loaded its tag four cycles after the first
result word was staged, so word 0 carried the previous subcarrier's tag.
Both are fixed.

.. list-table::
   :header-rows: 1

   * - Figure
     - front-end image (bench-mutants-2)
     - full image
   * - result
     - first column of L and conj(w0)
     - x0 to x3 in Q3.13
   * - period P
     - 32
     - 64
   * - ALU slots, contexts
     - 85, 19
     - 552, 139
   * - latency, feed slot 0 to word 0 out
     - 61 cycles
     - 236 cycles
   * - array model against the reference
     - 96 subcarriers bit for bit
     - 45 subcarriers bit for bit (model tests), 34 more in a trial with
       bubbles
   * - RTL bench (``signoff run --only lock,design,bench``)
     - 12 runs pass
     - 12 runs pass, on vectors from the full image
   * - ``bench_cycles_per_subcarrier``
     - 32
     - 64

A P = 48 schedule was laid out on paper and not built. With square roots
in slots 14, 64, 120 and 181, tile 6 writes column z's imaginary deltas on
lane 1, and every slot that its step-3 window can take clashes with a head
of column z that tile 7 must take from that lane. With those deltas kept in
tile 6, a scratch search over the four steps' timing (not kept) found
feasible timings only with 62 to 80 cycles between streams, more than the
53 cycles a value can be read at P = 48, and none with gaps of 60 or less. At P = 32, tiles 0 and 1 need 101 and 105 of 96 ALU slots and a
value cannot outlive the 44-cycle pivot step; register capacity is not the
limit (2538 entry cycles of live values per subcarrier against 6144 per
period). The throughput goal stays open at 64 cycles, and the two-PE
configuration is not mapped (128 contexts against 139).
