release-3: the release bars on the layouts of make-signoff-7
============================================================

The sign-off command's ``--release`` judges the same checks as a normal run
and allows nothing open. We ran it on each level on the layouts of
make-signoff-7, in the same clone, brought up to commit 043bb23 (which
changed documents, run records, ``runs/signoff.csv`` and the pending list
only), with a folder of its own for each level, the tile first, with four
jobs for the tile and six for the top while DRC draws ran beside them. The
pending list held only the project's own row for the two-ALU-PE mapping,
and the configurations list no extra bench and no fault.

.. code-block:: text

   SIGNOFF PASS phasmid_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS phasmid_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels pass the release bars. The record check compared every figure
with ``runs/signoff.csv`` as make-signoff-7 wrote it and passed at both
levels. The command's own checks only were run; the project's own checks
are those of make-signoff-7.
