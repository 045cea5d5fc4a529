make-signoff-2: the full kernel and MACN, from a clean checkout
=================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command in a fresh clone
of commit 6fdb409, placed beside the locked limits so that the lock was
compared, with an empty build folder and an empty home. The RTL carries
``MACN`` and ``MSUN``, the bench runs the full kernel image, and the flow
keeps port drivers out of hold repair (run port-slew-1). It took 47
minutes.

.. code-block:: text

   SIGNOFF PASS phasmid_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   OPEN  goals        0 of 1 items passed
         fail bench_cycles_per_subcarrier: 64 (at most 32) [open: 64 against 32: ...]
   SIGNOFF OPEN phasmid_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   PASS setup WNS +40.9 ps, TNS 0.0 ps        (flat, func, SS)
   PASS hold WNS +9.6 ps, TNS 0.0 ps          (flat, func, FF)
   PASS func-SS clk: skew 28.1 ps ... insertion delay 442.9 ps
   CHECK scan chains of phasmid_top: 0 failed
   FIGURE unknown_control_samples 0
   ALIGNMENT PASS

The record check was renewed by ``--record`` in this run, and the figures it
wrote are committed as ``runs/signoff.csv``. Against make-signoff-1 (the RTL
before ``MACN``, the front-end image):

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-1
     - make-signoff-2
   * - tile synthesized cells
     - 18,967
     - 18,990
   * - tile setup, hold
     - +58.4 ps, +9.4 ps
     - +53.1 ps, +5.8 ps
   * - top setup, hold
     - +108.1 ps, +7.1 ps
     - +116.3 ps, +5.4 ps
   * - flat setup (SS), hold (FF)
     - +47.8 ps, +10.5 ps
     - +40.9 ps, +9.6 ps
   * - skew, insertion (SS)
     - 46.7 ps, 453.7 ps
     - 28.1 ps, 442.9 ps
   * - power, tile and top (workload)
     - 4.27 mW, 77.1 mW
     - 4.42 mW, 77.3 mW
   * - coverage, top lines and branches
     - 96.7%, 95.9%
     - 97.1%, 96.6%
   * - mutants, top (control)
     - 100% (90%)
     - 100% (90%)
   * - throughput figure
     - 32 (front end)
     - 64 (full kernel)
   * - top synthesized cells, placed cells of both levels
     - 15,534, 167,236
     - 15,535, 167,421
   * - tile utilization, outline width to height
     - 58.12%, 0.3335
     - 58.21%, 0.3335
   * - static IR drop, tile and top
     - 0.18%, 1.28%
     - 0.24%, 1.28%
   * - skew at FF, neighbouring tile clock pins (SS)
     - 32.4 ps, 1.1 ps
     - 26.5 ps, 2.4 ps

DRC ran on the windows that the command samples, 36 of the tile's 70 and
215 of the top's 1075, with no violation outside the classes that stock
blocks break. A second draw (``--only drc --seed 2`` on the same layouts)
passed as well, on another 36 and 215 windows that may overlap the first.
The top is not signed off because of the throughput goal.
