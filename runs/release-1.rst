release-1: the release bars on the final layouts
================================================

The sign-off command's ``--release`` judges the same checks as a normal run
and allows nothing open. We ran it on each level, at commit a180f27, on the
final layouts of make-signoff-4, which make-signoff-5 repeated, with
three jobs and a folder of its own for each level. The pending list then
held only the project's own row for the two-ALU-PE mapping, which the
command does not judge. The configurations list no extra bench and no
fault, so nothing was left out or added at the release.

.. code-block:: text

   SIGNOFF PASS phasmid_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS phasmid_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels pass the release bars. Every figure in ``runs/signoff.csv``,
which make-signoff-5 wrote, came out the same to the last digit, so the
record check passed at both levels. The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - setup, hold
     - +53.1 ps, +5.8 ps
     - +116.3 ps, +5.4 ps
   * - bench cycles per subcarrier
     - 32
     - 32
   * - power
     - 4.25 mW
     - 75.2 mW with its tiles
   * - coverage, lines and branches
     - 98.6%, 98.0%
     - 97.1%, 96.6%
   * - mutants caught, all and control
     - 96.7%, 100%
     - 100%, 90%
   * - run time
     - 28 minutes
     - 67 minutes (DRC 66 of them, beside other DRC draws)

The DRC check ran on its default sample (36 of the tile's 70 windows and 215
of the top's 1075), as in every other run, and found nothing. The flat
timing and the other own checks are not part of the command and were not
rerun, since the layouts and netlists are those of make-signoff-5.
