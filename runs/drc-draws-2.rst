drc-draws-2: DRC windows on the final layouts, second set of draws
==================================================================

Run drc-draws-1 left 189 of the top's 1075 DRC windows and 3 of the tile's
70 unchecked. We ran more draws of the sign-off command's DRC sample on the
same final layouts (those of make-signoff-4, which make-signoff-5
repeated), with ``--only drc --seed N`` and a folder of its own for each
draw. Every draw that ran to the end passed with no violation, and the
markers in the rules that stock blocks also break (about 147,000 to
151,500 at the top and 15,900 in the tile) were again not judged by the
command and not read.

.. list-table::
   :header-rows: 1

   * - Level
     - Draws (seeds), both records
     - Windows each
     - Windows covered
     - Violations
   * - tile
     - 18 (the default, 2 to 18)
     - 36 of 70
     - 68 (97.1%)
     - 0
   * - top
     - 29 (the default, 2 to 23 and 32 to 37)
     - 215 of 1075
     - 1012 (94.1%)
     - 0

We counted the windows by reading the clip of every window's GDS, as in
drc-draws-1, so windows drawn twice count once. The draws do not pick
windows evenly: on the top, some windows came up in every one of the 29
draws while 176 came up once, and each of the last six draws added only 3
to 9 new windows. The two tile windows that 18 draws never picked are the
two at the tile's north-east corner. They and the 63 top windows that no
draw picked are unchecked.

One draw (seed 24) stopped when the disk of the machine filled up, before
its report was written, and does not count. The window counts come from a
scratch script that reads each window's clip with the layout tool's Python
module; it is not kept.
