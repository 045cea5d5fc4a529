drc-draws-3: DRC windows on the final layouts, third set of draws
=================================================================

Run drc-draws-2 left 63 of the top's 1075 DRC windows and 2 of the tile's
70 unchecked. We ran more draws of the sign-off command's DRC sample on the
same final layouts (those of make-signoff-4, which make-signoff-5 and
release-1 repeated), with ``--only drc --seed N``, three jobs and a folder
of its own for each draw, four or five draws at a time. Every draw that ran
to the end passed with no violation. The markers in the rules that stock
blocks also break (147,599 to 152,121 a draw at the top, about 15,300 to
15,600 in the tile) are not judged by the command and were not read.

.. list-table::
   :header-rows: 1

   * - Level
     - Draws (seeds), all three records
     - Windows each
     - Windows covered
     - Violations
   * - tile
     - 20 (the default, 2 to 20)
     - 36 of 70
     - 70 (100%)
     - 0
   * - top
     - 54 (the default, 2 to 29, 32 to 43, 46 to 51, 54 to 58, 62 and 63)
     - 215 of 1075
     - 1059 (98.5%)
     - 0

The tile's two north-east corner windows came up in seed 19, so every
window of the tile has now been checked. On the top, the 25 new draws added
47 windows, and the last six added three between them. We counted the
windows by reading the clip of every window's GDS, as in the earlier
records, so windows drawn twice count once. A top draw took 41 to 51
minutes with four or five running at once.

The 16 top windows that no draw picked are unchecked. Once the tile was
covered we stopped its draw of seed 21, and at the end five top draws
(seeds 30, 44, 52, 59 and 64) were stopped before their reports were
written. None of these counts, and seed 31 was not run. The window
counts come from a scratch script that reads each window's clip with the
layout tool's Python module; it is not kept.
