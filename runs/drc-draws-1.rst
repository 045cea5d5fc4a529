drc-draws-1: more DRC windows on the final layouts
==================================================

The sign-off command runs the kit's DRC deck on a sample of 10 um windows,
36 of the tile's 70 and 215 of the top's 1075, and ``--seed`` draws
another sample. We ran further draws with ``--only drc`` on the final
layouts of make-signoff-4, whose DEF files make-signoff-2 to make-signoff-5
all repeat, to see more of each die. Every draw passed with no violation.
The markers in the rules that stock blocks also break (about 150,000 at the
top and 16,000 in the tile) are not judged by the command and were not
read.

We counted the windows covered by reading the clip of every window's GDS,
so windows drawn twice count once:

.. list-table::
   :header-rows: 1

   * - Level
     - Draws (seeds)
     - Windows each
     - Windows covered
     - Violations
   * - tile
     - 12 (the default, 2 to 12)
     - 36 of 70
     - 67 (95.7%)
     - 0
   * - top
     - 17 (the default, 2 to 17)
     - 215 of 1075
     - 886 (82.4%)
     - 0

A top draw took 30 to 56 minutes on three or four cores, so the remaining
189 top windows were left unchecked, as were the three tile windows that
twelve draws never picked. The window counts come from a scratch script
that reads each window's clip with the layout tool's Python module; it is
not kept.
