Top floorplan, first pass
=========================

This run sets up the floorplan, pins, power grid and placement of
``phasmid_top`` and takes the top through placement and its timing repair.
The eight tiles stand in one row along the north edge and the seven SRAMs
stand upright on a strip below them. The run rests on a snapshot of the top
RTL as it was being written (15,316 cells with 15 macros, 5,252 registers),
on the flow mode of the top's constraints, and on provisional tile views.

Provisional tile views
----------------------

The tile's own abstract and Liberty did not exist yet. We wrote a LEF with
``write_abstract_lef`` from the tile run's floorplan database (outline
47.52 x 142.56 um, its pin plan as placed, supply pins on M6), and one
Liberty view per corner with ``write_timing_model`` from its clock-tree
database, with the tile constraints less their ``set_driving_cell`` lines.
They live in the build area and are not committed. Every top figure below
that involves a tile pin therefore rests on an abstract and is an estimate.
The SRAM figures rest on the kit's typical-only models and are estimates
too.

Die size
--------

The width is set by the tile row. The height is set by the tile and by the
84 um SRAMs with a narrow band on each side of them.

.. list-table::
   :header-rows: 1

   * - Item
     - First estimate (um)
     - This floorplan (um)
   * - End columns, 2 x
     - 10
     - 10.08
   * - Tiles, 8 x
     - 47
     - 47.52
   * - Channels between tiles, 7 x
     - 5
     - 5.04
   * - Die width
     - 431
     - 435.60
   * - Core margin at the south edge
     - 1
     - 1.08
   * - South band (stream pin escape and port registers)
     - 5
     - 5.40
   * - SRAMs
     - 84
     - 84.00
   * - North band (feed registers under the tiles)
     - 5
     - 5.10
   * - Channel between strip and tiles
     - 5
     - 5.22
   * - Tiles
     - 140
     - 142.56
   * - Margin at the north edge
     - 0
     - 1.27
   * - Die height
     - 240
     - 244.632

The channel widths are multiples of the M5 track pitch (48 nm). The tiles'
y origin is a multiple of 0.192 um, the common pitch of the M4 and M6 tracks
that carry their edge pins, so every tile pin lies on a track of the top.
That snap costs the 0.18 um between the tile tops and the core's north edge.

Strip plan
----------

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - x (um)
     - Pins face
   * - Coefficient store
     - R0
     - 19.44
     - host logic at the west edge
   * - Input SRAMs 0 and 1
     - MY, R0
     - 36.18, 72.90
     - the logic column between them (20 um)
   * - Input SRAMs 2 and 3
     - MY, R0
     - 89.64, 126.36
     - the logic column between them (20 um)
   * - Output SRAMs 0 and 1
     - MY, R0
     - 375.08, 411.80
     - the logic column between them, under tile 7

Every SRAM stands on y = 6.48 um. The input stream pins take the south edge
from 36.6 to 142.7 um (132 pins, 0.58 um apart at least) and the output
stream pins from 375.3 to 428.3 um (132 pins, 0.19 um apart at least), both
on M5 in the interface's south-edge order. The 106 west pins span 7.3 to
89.7 um on M4 and M6. One hard placement blockage covers the tile row down
to the strip, and the rows under it are deleted, so no cell or tap lies in
a channel or end column (0 cells found there after placement).

Power grid
----------

The strip repeats the tile's grid (M1 and M2 rails, M5 and M6 straps at
5.4 um). M7 straps (0.544 um) cross the whole core and land on the tiles' M6
pins, and M8 and M9 straps (1.6 um) form the mesh that only the supply uses.
All three repeat every 10 um with VDD and VSS 5 um apart, so that the VDD
bumps at (12.5 + 50i, 12.5 + 50j) um and the VSS bumps 25 um from them in
both directions sit on straps of their own rail. That gives 45 VDD and 40
VSS feed points on M9. The M9 straps are the block's supply pins.

An early drop run with ``analyze_power_grid`` on the detailed placement used
those points, TT libraries, an activity of 0.2, 12.7 mW per tile (the tile's
clock-tree database at the same activity) and 3 mW and 2 mW per SRAM. With
M8 and M9 at the 0.01 resistance that sign-off takes, it gave 131 mW and a
worst drop of 1.76% on VDD and 1.75% on VSS, against the top's 2.5%. The
worst spot is a cluster of the feeder's clock gates in the second input
logic column.

Results
-------

The flow's own report after placement repair, in flow mode::

   place repair timing report_worst_slack
   worst slack max 55.59
   clk period_min = 1120.41 fmax = 892.53
   setup violation count 0
   hold violation count 0

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Value
   * - Synthesis
     - standard cells, area
     - 15,301, 2,537 um2
   * - Global placement
     - HPWL, overflow
     - 285,466 um, 0.0998
   * - Global placement, func, slow, ideal clocks
     - WNS, TNS
     - -432.8 ps, -1,143 ps
   * - Global placement, func
     - worst functional endpoint
     - ``u_collector.deadline[15]``, -68.3 ps
   * - Placement repair, func
     - WNS, TNS, worst slack
     - 0, 0, +55.6 ps
   * - Placement repair, func
     - worst functional endpoint, ports
     - ``u_feeder.row_q[0]`` +85.9 ps, ``out_valid`` +107.8 ps,
       ``in_ready`` +109.7 ps
   * - Placement repair, flow
     - slew, capacitance, fanout, hold violations
     - 0, 0, 0, 0
   * - Placement repair
     - strip utilization (18,423 cells, 3,127 um2 on 32,335 um2 of rows)
     - 9.7% (10.2% with taps)
   * - Trial global route
     - overflow, wire length
     - 0 after 7 rounds, 386,327 um
   * - Alignment
     - tile pairs, column pins, misaligned
     - 1,484, 424, 0

The WNS at global placement is the scan wire from ``scan_in[7]`` on the
west edge to tile 7, stitched after placement and not yet buffered. The
tile's timing model keeps a check on ``scan_in`` in func mode, so that wire
is timed at the core period. Placement repair buffers it. Shift mode meets
with more than 4.3 ns everywhere.

Congestion
----------

A trial global route of the detailed placement (M2 to M7, 0.25 adjustment)
ended with no overflow, after a first pass of 87,993 tracks over on 21,003
gcell edges. The router put its tightest spot at (99.2, 95.8) to (101.5,
98.0) um, just above the strip under tile 1, at 95% of what detailed
routing can fill. We read the usage of every gcell by region.

.. list-table::
   :header-rows: 1

   * - Region
     - Mean use of M2, M4, M6
     - Gcells at 90% or more, M2, M4, M6
   * - South band under the input SRAMs
     - 51%, 47%, 60%
     - 4%, 5%, 4%
   * - South band under the output SRAMs
     - 54%, 40%, 46%
     - 1%, 0, 0
   * - North band (feed registers), y 90.5 to 95.6 um
     - 81%, 82%, 85%
     - 35%, 45%, 28%
   * - Channel between strip and tiles
     - 62%, 60%, 66%
     - 12%, 11%, 8%

The 264 stream pins are a moderate load. The risk lies along the north band,
where the 185-bit feed word hops from one tile's registers to the next
beside the taps into each tile. If detailed routing fails there, we will
let the feed registers use more of the strip below tiles 3 to 6, or add
5.4 um to the north band.

Causes and fixes
----------------

While the top RTL was still being written, we developed the floorplan on a
stand-in netlist in the build area with the real ports and macros. Its
first floorplan stopped in the grid step, because the tile grid's halo
overlapped 1,077 rows. Tapcell does not cut rows under a placement
blockage, so the rows of the tile band were still there and had taps in the
channels. The macro script
now deletes every row that reaches into the band. ``place_macro`` also
rounded the tile origin up to the track grid, which put the tiles 12 nm
above the core. The script now snaps it down.

The first early sign-off run on the placed DEF failed three checks. We gave
the scan ports false paths in func mode, but their chain heads keep their
scan input checks there, so the ports counted as unconstrained and the false
paths matched nothing. They now carry the 40% tester budget in every mode.
The SRAMs' typical-only view needs 10% derates each way, which the
constraints now set on their library cells. The other ``sdc`` items ask for
port entries that the sign-off configuration lacks (``irq``, the scan
ports, the drivers of clocks, resets and test inputs, and every port in
shift mode). With those entries in a scratch copy of the configuration the
early run passed.

.. list-table::
   :header-rows: 1

   * - Early sign-off check
     - First run
     - After the fixes
   * - constrained
     - FAIL, 17 of 19
     - PASS, 19 of 19
   * - exceptions
     - FAIL, 2 of 3
     - PASS, 3 of 3
   * - sdc
     - FAIL, 14 of 23
     - FAIL, 15 of 23 (PASS, 23 of 23 with the port entries)

The flow mode first gave ``scan_en`` and ``test_mode`` 40% of a core cycle
outside, and the buffer tree to every flop of the strip missed by 7.85 ps.
They now get a fifth of the cycle.

The alignment script was also run on a copy of the floorplan DEF with tile 3
moved up by one M4 track (48 nm)::

   u_tile2/cfg_out_valid  u_tile3/cfg_in_valid  M4:M4  -48  FAIL
   FIGURE misaligned 424
   ALIGNMENT FAIL

Open and unchecked
------------------

- Clock tree, routing, hold at the fast corner and every sign-off check
  after placement were not run.
- The tile views are provisional. The floorplan stops if the real outline
  differs, and the alignment script must be run again on the real abstract.
- The resizer warned that 140 tile link inputs could exceed the tile's
  input slew limit (``u_tile7/west_in_data[29]`` at 224 ps against an aim
  of 170 ps). That is the drive of the tile's own edge flops.
- The flow's constraint check flags ``rst_n`` and ``presetn`` (no input
  delay) and the three first stages that they feed, which sign-off accepts
  as asynchronous inputs bounded by ``set_max_delay``.
- The drop figures use estimated powers and no workload activity.
