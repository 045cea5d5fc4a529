drc-draws-5: DRC windows on the layouts of make-signoff-6
=========================================================

The sign-off command runs the kit's DRC deck on a sample of windows, 215 of
the top's 1075 and 36 of the tile's 70 in each draw. Runs drc-draws-1 to
drc-draws-4 had covered 1072 top windows and every tile window, but on the
layouts before the mends, so they say nothing about the layouts of
make-signoff-6. We ran further draws on these layouts, in the
make-signoff-6 clone, with ``--only drc --seed N``, three jobs and a folder
of its own for each draw: up to four top draws and one tile draw at a time,
for the two hours that the session had left.

A draw writes the clips of its windows first and then runs the deck on
them. We read each draw's clips as soon as they were written and stopped
the draws that added fewer than 15 top windows, or no tile window, to those
already checked or running. Only draws that ran to the end count below, and
every one of them passed with no violation.

.. list-table::
   :header-rows: 1

   * - Level
     - Draws that ran to the end (seeds)
     - Windows each
     - Windows covered
     - Violations
   * - tile
     - 7: the default draw of make-signoff-6, and 2011, 2012, 2013, 2015,
       2016 and 2021
     - 36 of 70
     - 70 (100%)
     - 0
   * - top
     - 9: the default draw of make-signoff-6, and 1011 to 1014 and 1021 to
       1024
     - 215 of 1075
     - 708 (65.9%)
     - 0

Each top draw took 55 to 61 minutes and each tile draw 9 to 10. The top
draws added 93, 83, 68 and 59 new windows in the first round and 59, 44, 41
and 41 in the second; the sample is far from uniform, so new windows came
more slowly than independent draws would give. Seeds 2014 and 2017 to 2020
of the tile were screened and stopped. A fault in the first screening
script counted the top's running windows against tile draws, which stopped
seed 2016 once although it held a new window; it was run again to the end,
and the top draws of the second round may have been credited with a few
new windows too few, which only affected the decision to keep them (all
four were kept). The markers in the rules that stock
blocks also break (147,891 to 152,821 a top draw, 15,128 to 16,120 a tile
draw) are not judged by the command and were not read.

The window of each clip was taken as the grid cell (the die divided into
43 by 25 windows at the top and 5 by 14 at the tile) that holds the median
centre of the clip's small shapes. Every draw gave as many distinct cells
as it has windows. The screening and the counting come from scratch
scripts that read the clips with the layout tool's Python module, and they
are not kept.

The other 367 top windows of these layouts have not been checked. A chip
team's full-chip DRC has to cover them.
