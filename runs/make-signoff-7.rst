make-signoff-7: both levels laid out with port and clock buffers at their pins
==============================================================================

Commit 5a9f6af moves each port's buffer beside its pin, adds a buffer
beside each clock pin and writes the timing views in the func mode, after
run model-timing-2 found why the tile's SS model missed. Every stage of
both levels changes, so ``make signoff SIGNOFF_FLAGS=--record`` ran as one
command in a fresh clone of 5a9f6af, placed beside the locked limits, with
an empty build folder and an empty home. It took 59 minutes and ended with
exit status 0.

.. code-block:: text

   SIGNOFF PASS phasmid_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS phasmid_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS setup WNS +55.0 ps, TNS 0.0 ps        (flat, func, SS)
   PASS hold WNS +3.9 ps, TNS 0.0 ps          (flat, func, FF)
   CHECK model phasmid_tile func SS: 0 failed  (and the seven other sessions)

Both levels are signed off, and every own check passed: flat timing in
both modes at SS and FF, clock balance, Vt share, the floorplan checks with
the new port net check, scan chains and their shift, the reset run, pin
alignment, the hand-off set and the model timing check. The tile's final
netlist is the same file as the one laid out in the working tree for run
model-timing-2.

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-6 (6315479)
     - make-signoff-7 (5a9f6af)
   * - tile setup, hold (sign-off)
     - +50.5 ps, +4.4 ps
     - +66.1 ps, +9.2 ps
   * - top setup, hold (sign-off)
     - +118.8 ps, +7.5 ps
     - +133.9 ps, +8.5 ps
   * - flat setup (SS), hold (FF)
     - +38.2 ps, +10.0 ps
     - +55.0 ps, +3.9 ps
   * - timing models, most optimistic port
     - 7.4 ps (tile, SS)
     - 0.1 ps (both levels, every session)
   * - timing models, most pessimistic port
     - 7.4 ps (tile, SS)
     - 5.3 ps (tile, shift, SS)
   * - furthest cell on a port net
     - 98.8 um (tile; the check did not run on the top)
     - 2.6 um (tile), 3.1 um (top)
   * - clock skew at SS, FF
     - 30.2 ps, 24.8 ps
     - 60.0 ps, 41.1 ps
   * - clock insertion at SS
     - 463.8 ps
     - 497.1 ps
   * - tile clock pins at SS, and to a tile's latest register
     - 265.4 to 266.9 ps, up to 202.3 ps more
     - 245.9 to 248.0 ps, up to 237.3 ps more
   * - neighbouring tile clock pins
     - within 1.5 ps
     - within 1.2 ps
   * - cells after synthesis, tile and top
     - 18,935 and 15,524
     - 18,935 and 15,509
   * - tile utilization
     - 58.16%
     - 58.70%
   * - power, tile and top with its tiles
     - 4.26 mW, 75.4 mW
     - 4.42 mW, 76.5 mW
   * - static IR drop, tile and top
     - 0.21%, 1.28%
     - 0.24%, 1.28%
   * - coverage, lines and branches (top)
     - 97.1%, 96.6%
     - the same
   * - mutants caught, top (tile)
     - 100%, 90% (96.7%, 100%)
     - the same

The worst flat hold path at FF is the top's own ``u_out_rd.out_data[10]``
register to its output port, +3.9 ps. The tile's power rose by 0.16 mW,
0.15 mW of it in the clock network (1.31 mW against 1.16 mW in
make-signoff-6), where the new clock pin buffer drives the wire to the
tree's root. The top's synthesis reads the tile's new views, and gave 15
cells fewer.

Clock balance
-------------

The skew doubled, within its 100 ps limit. Each tile's tree is about 20 ps
longer with the buffer at its clock pin, and ``TILE_CLOCK_LATENCY`` rose
from 186 to 204 ps to match. The top's balance, on placement estimates after
the tree, ended with the tile registers 3.5 ps from the strip's on average.
In the flat timing the strip's 4,812 registers are at 408.4 to 432.4 ps
and the tiles' at 432.1 to 468.4 ps, so the strip runs about 30 ps early.
At SS the estimate after the tree puts the strip's registers 30 ps later
(478.6 against 448.3 ps on average) and the tile pins 10 ps later (271.8
against 261.3 ps) than the routed layout with its own parasitics does. In
make-signoff-6 the same estimate erred the same way, but there the strip
ran early against a tile tree that was itself 20 ps shorter. A try in the
working tree, with the top's clock pin buffer put in ahead of the balance,
changed the estimate by 1.2 ps and the flat skew by 0.6 ps, and was not
kept. The balance was left as it is.

The record check wrote the new figures to ``runs/signoff.csv``. The layout
picture in the README was drawn again from this run's top.
