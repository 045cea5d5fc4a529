port-slew-1: link drivers resized into delay cells
==================================================

The first top sign-off on the RTL of d705005 (the tile with ``MACN`` and
``MSUN``) failed one check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 56 pins over; worst u_tile1/east_in_data[16] 0.4458 ns (at most 0.297)
         fail slew/shift/SS: 56 pins over; worst u_tile1/east_in_data[16] 0.4458 ns (at most 0.297)

The failing pins are link inputs of the tiles, and their drivers sit in the
neighbouring tile. Hold repair had resized that tile's output port buffers
into the kit's delay cells to meet the link hold budget: 45 ``HB1xp67`` and 3
``HB2xp67`` drove output ports, against 21 on the earlier RTL, whose layout
passed by a small margin. A delay cell's output edge is slow at SS, and the
tile's own check sees only the 2 fF that its constraints put on the port.

The repair steps (after the tree, after global routing and in the ECO) now
source one hold script, which marks the cells that drive output ports and
the port nets as not to be touched while hold repair runs. Hold repair then
pads the paths ahead of the port buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - tile output ports driven by delay cells
     - 48
     - 0
   * - top electrical
     - 11 of 13, 56 pins over the slew limit
     - 13 of 13
   * - tile setup, hold (sign-off, SS and FF)
     - +58.4 ps, +9.4 ps (earlier RTL)
     - +53.1 ps, +5.8 ps
   * - top setup, hold
     - +108.1 ps, +7.1 ps (earlier RTL)
     - +116.3 ps, +5.4 ps
   * - flat timing, setup at SS and hold at FF
     - +47.8 ps, +10.5 ps (earlier RTL)
     - +40.9 ps, +9.6 ps
   * - clock skew, insertion at SS
     - 46.7 ps, 453.7 ps
     - 28.1 ps, 442.9 ps

The after column comes from a rebuild of both levels with the fix
(commit b06aac8) and the sign-off command's electrical, slack and corner
checks, then the flat timing and clock balance scripts. The whole sign-off
of this layout is run make-signoff-2.
