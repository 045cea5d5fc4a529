make-signoff-4: sign-off with the P = 48 image
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command in a fresh clone
of commit 628b781, placed beside the locked limits, with an empty build
folder and an empty home. Since make-signoff-3 only the configuration image
had changed (run kernel-map-9): the model's schedule, its tests and the
``mmse`` configuration vectors that the bench loads. The RTL, constraints
and flow were the same, and so were both layouts. It took 39 minutes.

.. code-block:: text

   SIGNOFF PASS phasmid_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   OPEN  goals        0 of 1 items passed
         fail bench_cycles_per_subcarrier: 48 (at most 32) [open: 48 against 32. ...]
   SIGNOFF OPEN phasmid_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   PASS setup WNS +40.9 ps, TNS 0.0 ps        (flat, func, SS)
   PASS hold WNS +9.6 ps, TNS 0.0 ps          (flat, func, FF)

The bench, gate-level simulation, coverage and mutants ran on the new
vectors and passed at both levels. The measured throughput went from 64 to
48 cycles per subcarrier, which is still over the limit of 32, so the top
stays open on that goal alone. Every layout figure repeated exactly, and
only the power moved, because the sign-off workload now keeps the array
busier:

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-3 (P = 64 image)
     - make-signoff-4 (P = 48 image)
   * - bench cycles per subcarrier
     - 64
     - 48
   * - tile power, its own workload
     - 4.42 mW
     - 4.50 mW
   * - top power with its tiles
     - 77.3 mW
     - 77.7 mW
   * - setup, hold (tile, top, flat)
     - +53.1, +5.8 / +116.3, +5.4 / +40.9, +9.6 ps
     - the same
   * - static IR drop (tile, top)
     - 0.24%, 1.28%
     - the same

Most of the top's power (70.9 mW) is the SRAMs' share, which rests on the
specification's estimates, so the change that the image makes is small.
The record check wrote the new figures to ``runs/signoff.csv``. The hand-off
set was written again and not used in a chip-level run.
