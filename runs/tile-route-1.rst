tile-route-1: routed tile, ECO round and GDS
============================================

This run took ``phasmid_tile`` with the clock tree and hold repair of
tile-cts-1 through global and detailed routing, an ECO round on the routed
database, the final report and the GDS, and wrote the views for the top
from it. It is the first routed tile. The whole flow from synthesis to the
views takes 86 s on 8 threads.

Core size
---------

On the core of tile-place-1 (850 sites by 518 rows, 6,419.6 um2) the
routed tile came out at 56.4%, because tile-cts-1 removed about 1,400 hold
buffers. The floorplan check failed on it::

  FAIL utilization 56.4% of the core (target 58% +-1)

Cells and taps took 3,621 um2, which needs a core of 6,243 um2 at 58%.
We took 838 sites by 511 rows (45.252 x 137.97 um, 6,243.4 um2), 0.54 um
inside the die at the south, west and north. The die width is then held
to a whole number of M5 pitches (48 nm). The tile's south pins sit on its
own M5 tracks, and a copy's pins land on the top's tracks only if the tile
pitch (width and the 5.04 um channel) is a whole number of pitches. 966
pitches give 46.368 um, and the die is 46.368 x 139.05 um (width to height
0.3335).

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 x 518 core
     - 838 x 511 core
   * - die
     - 46.944 x 140.94 um
     - 46.368 x 139.05 um
   * - utilization, routed
     - 56.4%
     - 57.9% (sign-off 57.86%)
   * - worst setup slack at global route
     - +30.7 ps
     - +38.7 ps
   * - tightest global-route cell
     - 103%
     - 101%

Stages
------

Flow's mode, slow corner for setup and fast for hold. Before the tree
the clock is ideal and hold is not repaired.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack
     - TNS
     - Hold slack
     - Utilization
     - Other
   * - detailed placement (``3_place``)
     - +29.3 ps
     - 0
     - not repaired
     - 56.6%
     -
   * - clock tree and repair (``4_cts``)
     - +22.3 ps
     - 0
     - +10.0 ps
     - 57.9%
     - 582 hold cells
   * - global route and repair (``5_1_grt``)
     - +38.7 ps
     - 0
     - +10.05 ps
     - 57.8%
     - overflow 0, 18 hold cells
   * - detailed route (``5_3_fillcell``), extracted
     - +49.9 ps
     - 0
     - +0.47 ps
     - 57.9%
     - 0 violations
   * - ECO round (``5_route``), extracted
     - +49.3 ps
     - 0
     - +6.9 ps
     - 57.9%
     - 0 violations, 23 hold cells

Global routing left no overflow after three extra rounds::

  [INFO GRT-9038] Overflow of the first routes: 688 tracks on 482 gcell edges, 9 edges short of tracks.
  [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
  Total           776491        220233           28.36%             0 /  0 /  0

The flow's own repair after global routing pads hold with plain buffers
(317 of them for 105 endpoints in an earlier run), so a hook
(``grt_repair.tcl``) repairs design rules, setup and hold there instead,
inside one incremental global route.

ECO round
---------

``eco.tcl`` reads the router's database, extracts it, repairs setup and
hold with the same cells as before, moves only new and resized cells,
takes the wires off every net whose pins changed or moved and routes them
again, then fills the rows. Its result is ``5_route``, which the finishing
steps read. Here 92 endpoints had fallen under the hold margin on the
extracted wires, and it added 23 hold cells and resized 72::

  [INFO FLW-0892] 95 cells new or resized, 190 nets to route again.
  [INFO DRT-0199]   Number of violations = 0.
  worst slack max 49.29
  worst slack min 6.91

Sign-off
--------

We ran the sign-off command on ``6_final`` with slack, electrical, clocks,
placement, grid, routing, drc and lvs (a scratch copy of the tile's
configuration pointing at this run's files). All eight passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +58.0 / +245.3 / +330.6 ps
   * - hold slack, func and shift, FF
     - +9.0 ps
   * - setup slack, shift, SS
     - +4,502 ps
   * - clock skew, mean insertion delay at SS, clock slew
     - 22.1 ps, 189 ps, 33 ps
   * - latest register clock at SS, derated, extracted
     - 216 ps (budget 260)
   * - cells, cell area, utilization
     - 21,441, 3,567.7 um2, 57.86%
   * - hold cells (613 delay cells, 10 buffers)
     - 623
   * - Vt
     - 18,239 RVT, 3,202 LVT, no SLVT
   * - wire, router violations, DRC beyond stock markers
     - 125,293 um, 0, 0

The worst setup path is inside the multiplier of ALU PE 1, 25 cells and
1,045 ps from ``g_pe[1].u_pe.e1_b[4]`` to ``g_pe[1].u_pe.e2_product_low[23]``,
at +58.0 ps. The RTL is not at fault anywhere in the tile.
The routed netlist (``6_final``) is equivalent to the RTL with ``scan_en``
held low.

Views
-----

``make abstract-tile`` wrote the LEF and the three Liberty views from
``6_final``, extracted, one corner a session. Clock to ``cfg_out_data[0]``
at the smallest load is 401.6, 280.0 and 211.0 ps at SS, TT and FF.

Not checked
-----------

The sign-off run left out antenna (ASAP7 has no rules), power, IR drop,
the bench, equivalence and the constraint checks. The DRC deck ran on 36 of
the die's 70 windows and found 15,447 markers in the ten rules that stock
blocks also break. Flat timing with the top, the shift simulation and
equivalence in shift mode were not run. The ECO round left the hold margin
at +6.9 ps in the flow's mode, where sign-off reads +9.0 ps.
