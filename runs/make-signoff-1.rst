make-signoff-1: make signoff from a clean checkout
==================================================

``make signoff`` ran as one command in a fresh clone of commit 287dd9f with
an empty build folder and an empty home. It synthesized and laid out the
tile to GDS with its views, the top to GDS, ran the sign-off command on both
levels and then the own checks. It took 42 minutes.

.. code-block:: text

   SIGNOFF PASS phasmid_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS phasmid_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS func-SS clk: skew 46.7 ps over 44,180 registers ... (at most 100)
   PASS func-SS clk: insertion delay 453.7 ps ... (at most 595)
   CHECK flat func SS: 0 failed
   CHECK flat func FF: 0 failed
   CHECK vt share: 0 failed
   CHECK scan chains of phasmid_top: 0 failed
   ALIGNMENT PASS

The layouts, timing and own-check figures equal those of tile-route-2,
top-route-1 and own-checks-1, so the flow rebuilds them from committed files.
The lock comparison was not applicable, because the clone had no locked
limits beside it; the project keeps equal copies of them in ``signoff/``,
and later whole runs are made from a checkout that has them. The image was
the front-end one and the RTL that before ``MACN`` and ``MSUN``.
