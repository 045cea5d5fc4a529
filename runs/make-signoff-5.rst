make-signoff-5: sign-off with the P = 32 image
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command in a fresh clone
of commit b8fae44, placed beside the locked limits, with an empty build
folder and an empty home. Since make-signoff-4 the configuration image had
changed to P = 32 (run kernel-map-13), with its tests, the ``mmse``
configuration vectors that the bench loads and the pending list, from which
the throughput row was taken out. The RTL, constraints and flow were the
same, and both layouts came out with the same DEF as before. The command
now also ends with ``make model-timing`` (run model-timing-1). It took 54
minutes.

.. code-block:: text

   SIGNOFF PASS phasmid_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS phasmid_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS setup WNS +40.9 ps, TNS 0.0 ps        (flat, func, SS)
   PASS hold WNS +9.6 ps, TNS 0.0 ps          (flat, func, FF)

Both levels are signed off. The bench, gate-level simulation, coverage and
mutants ran on the new vectors and passed at both levels, and the own
checks (flat timing, clock balance, Vt share, scan shift, reset, pin
alignment, model timing) passed. Every layout and timing figure repeated
exactly. Only the throughput and the power moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-4 (P = 48 image)
     - make-signoff-5 (P = 32 image)
   * - bench cycles per subcarrier
     - 48
     - 32
   * - tile power, the workload as seen by tile 0
     - 4.50 mW
     - 4.25 mW
   * - top power with its tiles
     - 77.7 mW
     - 75.2 mW
   * - mutants caught, top (tile)
     - 100%, 90% (96.7%, 100%)
     - the same
   * - coverage, lines and branches (top)
     - 97.1%, 96.6%
     - the same
   * - setup, hold (tile, top, flat)
     - +53.1, +5.8 / +116.3, +5.4 / +40.9, +9.6 ps
     - the same
   * - static IR drop (tile, top)
     - 0.24%, 1.28%
     - 0.23%, 1.28%

The power fell slightly although the array now issues more operations a
cycle. The energy of the workload run hardly moved, while the run itself
grew longer, and the figure is its average over the run:

.. list-table::
   :header-rows: 1

   * - Figure of the power check
     - make-signoff-4
     - make-signoff-5
   * - workload run
     - 55,817.9 ns
     - 58,247.9 ns
   * - tile energy, tile 0's activity
     - 251.1 nJ
     - 247.5 nJ
   * - top energy with its tiles
     - 4,335.1 nJ
     - 4,382.7 nJ
   * - SRAM share of the top's power
     - 70.9 mW
     - 68.9 mW

The run is 2.4 us longer, and the configuration image that it loads
first has 860 words against 671. We did not split the run's time further
between loading and the blocks. The sign-off counts every tile with the
activity of tile 0, whose share of the work changed with the image, and
the SRAMs' share rests on the specification's estimates.

The design record's claimed throughput was still 64, which the sign-off
command notes and does not judge. It is now 32, and a rerun of
``lock,design,bench,goals`` on the top afterwards passed. The record
check wrote the new figures to ``runs/signoff.csv``.
