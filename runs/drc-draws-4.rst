drc-draws-4: DRC windows on the final layouts, fourth set of draws
==================================================================

Run drc-draws-3 left 16 of the top's 1075 DRC windows unchecked, and the
last draws had found few new ones. We ran more draws of the sign-off
command's DRC sample on the same final layouts (those of make-signoff-4,
which make-signoff-5 and release-1 repeated), with ``--only drc --seed N``,
three jobs and a folder of its own for each draw, four or five draws at a
time.

A draw writes the clips of all its 215 windows in its first five minutes
and then runs the deck on them for about 40 minutes. We read each draw's
clips as soon as they were written, as in the earlier records, and stopped
the draws whose windows had all been checked by earlier draws or were
already in a draw that was still running. Only draws that ran to the end
count below. Every one of them passed with no violation.

.. list-table::
   :header-rows: 1

   * - Level
     - Draws (seeds), all four records
     - Windows each
     - Windows covered
     - Violations
   * - tile
     - 20 (unchanged)
     - 36 of 70
     - 70 (100%)
     - 0
   * - top
     - 65 (drc-draws-3's 54, and 30, 65, 66, 69, 72, 74, 75, 80, 90, 106
       and 501)
     - 215 of 1075
     - 1072 (99.7%)
     - 0

The eleven new draws added 13 windows, all within the first two hours. We
screened and stopped 156 other seeds between 31 and 536, none of which
drew a window that was not already checked or running, the last 133 of
them after the last new window, so we stopped there. Five more draws were
stopped before their clips were read, and none of these counts. The other
three top windows have not been checked. The markers in the rules that
stock blocks also break (147,663 to 152,291 a draw in the new top draws)
are not judged by the command and were not read.

The screening and the window counts come from scratch scripts that read each
window's clip with the layout tool's Python module. They are not kept.
