kernel-map-9: the kernel at P = 48
==================================

kernel-map-8 found step timings for P = 48 with three ALU PEs once every
stream is sent by ``MUL`` from one PE, but it checked necessary conditions
only. This run placed the whole schedule on one of those timings, with
square roots at tau 14, 58, 104 and 151 and first rows at 73, 112, 151 and
210, and the image is bit-exact in the array model and the RTL bench. The
array now takes one subcarrier every 48 cycles.

The slots were placed by hand in ``model/mmse_map.py`` and corrected with
``Builder.check`` and ``resources``. No search or solver was used in this
run. Three things did not follow the plan that kernel-map-8 handed over.

- Tile 2's and tile 3's Gram values are read at tau 81 to 94, later than a
  value written in the feed period can be read. Tile 0 forms them and sends
  them on lane 0 when those tiles take them, so tile 2 needs 16 contexts
  instead of about 25.
- Tile 3's step-1 folds did not fit as one window each. The next
  subcarrier's step-0 deltas land in the same odd registers from tau 130,
  which puts the folds in slots 27 to 32, where the step-0 windows hold two
  PEs. Each fold is now two windows, the first reading its two deltas at tau
  119 to 125.
- The imaginary window of column z's step 3 reads the Q part of the held
  head in its first slot, tau 210, so the head must be captured by tau 201,
  and tile 6's pair holds step 2's head until tau 158. The step-3 head goes
  out at 199 on lane 1, and the step-1 z head moved from 104 to 106 to free
  that lane's slots 7 and 8. Column 2's step-1 head is taken from the
  critical send at 97 instead of a send of its own.

The checks:

.. code-block:: text

   $ python3 -m pytest -q tests/test_model.py
   79 passed in 0.88s
   $ signoff run signoff/phasmid_top.toml --only design,bench,coverage,mutants -j 4
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 64 s
   PASS  coverage     3 of 3 items passed, 86 s
   PASS  mutants      2 of 2 items passed, 658 s
   figures: bench_cycles_per_subcarrier=48

The bench ran on the vectors that ``tests/cases/gen_cases.py`` writes from
the new image, and only ``mmse.cfg.hex`` changes. Its workload gives 48.00
cycles per subcarrier in every block. The mutants that survive are the top's
96 and 99, as before, which run mutant-proofs-1 proved equal to the design
after reset. Beyond the test suite, scratch
scripts (not kept) ran 1000 further subcarriers with feed bubbles (random,
full-range, extreme, negative noise variance and zero columns), which
matched the reference in the array model, and compared every value that the
schedule names with the reference's trace on 7 subcarriers.

.. list-table::
   :header-rows: 1

   * - Figure
     - P = 64 image
     - P = 48 image
   * - period
     - 64
     - 48
   * - latency to word 0
     - 236 cycles
     - 242 cycles
   * - ALU slots
     - 552 of 1536
     - 570 of 1152
   * - ALU contexts
     - 139 of 192
     - 142 of 192
   * - bench cycles per subcarrier
     - 64
     - 48

The target of 32 cycles stays open. At P = 32 tile 0 would need 112 of 96
ALU slots, and the two-ALU-PE configuration, with 128 contexts, stays
unmapped. The gate-level bench, the layout and the power figures of the
sign-off workload were not rerun in this run. Run make-signoff-4 reran
them on the new vectors.
