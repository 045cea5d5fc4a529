drc-draws-6: DRC windows on the layouts of make-signoff-7
=========================================================

The sign-off command runs the kit's DRC deck on a sample of windows, 215 of
the top's 1075 and 36 of the tile's 70 in each draw. Both levels were laid
out again in make-signoff-7, so the draws of drc-draws-5 say nothing about
these layouts. We ran further draws in the make-signoff-7 clone, with
``--only drc --seed N`` and a folder of its own for each draw: the tile's
with two or three jobs, the top's with three, three top draws at a time.

A draw writes the clips of its windows first and then runs the deck on
them. After six tile draws only one tile window was left, so the tile
seeds from 3017 on were started one at a time and stopped once their clips
were written if they did not hold that window; 3017 to 3020 were stopped,
3021 held it and ran to the end. Every top draw ran to the end. Only draws
that ran to the end count below, and every one of them passed with no
violation.

.. list-table::
   :header-rows: 1

   * - Level
     - Draws that ran to the end (seeds)
     - Windows each
     - Windows covered
     - Violations
   * - tile
     - 8: the default draw of make-signoff-7, and 3011 to 3016 and 3021
     - 36 of 70
     - 70 (100%)
     - 0
   * - top
     - 7: the default draw of make-signoff-7, and 4011 to 4013 and 4021
       to 4023
     - 215 of 1075
     - 605 (56.3%)
     - 0

The tile draws added 36, 14, 8, 6, 0, 3, 2 and 1 new windows in the order
above; the top draws 215, 92, 84, 70, 54, 52 and 38. Each top draw took 59
to 63 minutes and each tile draw 9 to 14. The markers in the rules that
stock blocks also break are not judged by the command and were not read.

The window of each clip was taken as the grid cell (the die divided into
43 by 25 windows at the top and 5 by 14 at the tile) that holds the median
centre of the clip's small shapes. Every draw gave as many distinct cells
as it has windows. The counting comes from a scratch script that reads the
clips with the layout tool's Python module, and it is not kept.

The other 470 top windows of these layouts have not been checked. A chip
team's full-chip DRC has to cover them.
