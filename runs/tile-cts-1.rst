tile-cts-1: clock tree and hold repair of the tile
==================================================

This run took ``phasmid_tile`` from the placement of tile-place-1 through
the clock tree and its timing repair, to find out why that repair needed
about 1,750 hold buffers and why the tree seemed to have 135 ps of skew.
Timing is the flow's own mode (func with ``scan_en`` and ``test_mode``
free) on placement parasitics, slow corner for setup and fast for hold,
with 8 ps of hold uncertainty and a 10 ps hold margin.

The tree
--------

The tree is good. Its registers get the clock between 205 and 227 ps at the
slow corner (gated registers 218 to 227 ps, free ones 205 to 217 ps), so
the skew is 22 ps and the insertion delay is within the 260 ps budget. The
135 ps came from ``report_clock_skew`` with both corners loaded, which
takes the early latency at the fast corner and the late one at the slow
corner::

   101.30         network latency g_pe[1].u_pe.issue[37]$_SDFF_PP0_/CLK
           226.73 network latency g_pe[0].u_pe.u_contexts.g_half[15].half_value[0]$_SDFF_PP0_/CLK

Sign-off on the routed tile (tile-route-1) measured 22.1 ps of skew and a
mean insertion delay of 189 ps.

Where the hold buffers went
---------------------------

We sorted every hold endpoint after the tree (slack under the margin) by
start and end:

.. list-table::
   :header-rows: 1

   * - Start, end
     - Endpoints
     - Worst slack
   * - ``scan_en`` port, SE pins
     - 2,064
     - -33.2 ps
   * - ``feed_*`` and ``rst_n`` ports, D pins
     - 186
     - -61.9 ps
   * - link and bus ports, D pins
     - 199
     - -28.9 ps
   * - flop, SI pin (shift path)
     - 195
     - -6.7 ps
   * - ``scan_in`` port, SI pin
     - 2
     - -85.6 ps
   * - flops, output ports
     - 72
     - -64.0 ps

There were three causes, and we fixed each where it arises.

1. The flow's mode gave ``scan_en`` and ``test_mode`` the strip's -55 ps
   minimum input delay and timed their hold at the core period. Neither
   changes while the core clock runs at speed: sign-off holds both
   constant in func and shift, and the tester switches them between shift
   and capture nanoseconds away from any edge. The tile SDC now drops
   their hold checks in the flow's mode only, with that reason.
2. The chains were stitched by location before the tree existed, and all
   195 shift paths near the margin joined flops on different leaves.
   After the tree, ``scan_restitch.tcl`` keeps each chain's flops and
   course but takes the flops of one leaf net together, nearest first.
   That left 2 such endpoints. The chains grew from 8.1 to 10.0 mm (13.2 mm
   with the leaves' flops in their old order).
3. The rest are the port budgets: -55 ps on the strip's inputs (the 100 ps
   skew limit less 45 ps of strip flop and channel), -23 ps on the links,
   -110 and -40 ps on the outputs. At the fast corner a plain buffer adds
   about 10 ps, so the repair strung several on each port path. Hold
   repair now may take the kit's delay cells (``HB1xp67`` to ``HB4xp67``),
   which stay barred for every other step, because the resizer otherwise
   takes them as small port buffers. One port path after the fix::

     11.93   83.85 v _1553_/Y (AND2x2_ASAP7_75t_R)
     30.84  114.69 v hold2286/Y (HB3xp67_ASAP7_75t_R)
     43.47  158.16 v hold2287/Y (HB4xp67_ASAP7_75t_R)
                     19.97   slack (MET)

The same choice of cells applies at global route, where a hook replaces the
flow's own repair, and in the ECO round.

We also found that the flow's timing repair after detailed placement
(``3_6_place_repair_timing``) is a side branch: the clock tree step reads
``3_place``, the placement before it. Its 552 hold buffers and its slack
figures never reached the tree, so ``place-tile`` now stops at
``3_place``. The placement figures of tile-place-1 after "its timing
repair" describe that branch.

Results
-------

The steps one at a time, on the 850-site by 518-row core of that time:

.. list-table::
   :header-rows: 1

   * - Flow
     - Hold endpoints after the tree
     - Cells added for hold
     - Area added
   * - committed flow
     - 2,392
     - 1,741 buffers
     - +3.9%
   * - scan enable hold dropped in the flow's mode
     - 646
     - 1,692 buffers
     - +3.8%
   * - delay cells for hold
     - 645
     - 755
     - +1.7%
   * - chains along the leaves
     - 454
     - 565
     - +1.4%

The committed flow, run again on the same machine through global route,
against the final flow of tile-route-1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - hold endpoints after the tree
     - 1,257
     - 501
   * - hold cells after the tree
     - 1,600
     - 582
   * - hold cells added at global route
     - 422
     - 18
   * - hold cells at global route, area
     - 2,022, 171.2 um2
     - 600, 52.1 um2
   * - worst setup slack at global route
     - +30.4 ps
     - +38.7 ps

The count of scan enable endpoints moves a lot with placement (1,257 in
the committed flow on its 46.98 um die, 2,392 on the 46.944 um die), since
it depends on how far the enable's buffer tree runs behind the clock.

Not checked
-----------

The port hold budgets themselves were kept. Tightening the strip-to-tile
skew budget from 100 ps would remove most of the remaining hold cells, but
the top would then have to guarantee it in flat timing. Shift-mode hold
on the new chain order was checked by sign-off on the routed tile, and no
shift simulation has run through the chains.
