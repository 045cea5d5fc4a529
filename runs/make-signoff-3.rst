make-signoff-3: the same layouts again, with the hand-off set
==============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command in a fresh clone
of commit 6fd00cc, placed beside the locked limits, with an empty build
folder and an empty home. Since make-signoff-2 only the kernel mapping
records, the model tests and the documents had changed, and ``make signoff``
now ends with ``make handoff``. It took 38 minutes.

.. code-block:: text

   SIGNOFF PASS phasmid_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   OPEN  goals        0 of 1 items passed
         fail bench_cycles_per_subcarrier: 64 (at most 32) [open: 64 against 32. ...]
   SIGNOFF OPEN phasmid_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   PASS setup WNS +40.9 ps, TNS 0.0 ps        (flat, func, SS)
   PASS hold WNS +9.6 ps, TNS 0.0 ps          (flat, func, FF)
   PASS func-SS clk: skew 28.1 ps ... insertion delay 442.9 ps
   CHECK scan chains of phasmid_top: 0 failed
   FIGURE unknown_control_samples 0
   ALIGNMENT PASS
   phasmid_tile: 620 signal pins (south 196, west 212, east 212) in build/handoff/phasmid_tile/phasmid_tile_pins.csv
   phasmid_top: 370 signal pins (south 264, west 106) in build/handoff/phasmid_top/phasmid_top_pins.csv

The record check wrote exactly the figures of make-signoff-2, so
``runs/signoff.csv`` is unchanged: with the thread counts pinned, the
layouts repeat. The README's figures therefore stand for both runs.

The hand-off step wrote both levels' sets. The top's abstract and timing
views at SS, TT and FF were new, because the top's flow had named no
typical libraries before. In the same clone, ``make handoff`` at commit
22efbee then added the scan chain tables and dropped the fanout reports,
which are empty: 152 MB for the tile and 208 MB for the top. The sets
were listed and their pin and chain tables read, but no chip-level run
used the views.
