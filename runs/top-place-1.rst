top-place-1: the top on the tile's own views, and its CI path
=============================================================

This run replaced the hand-made tile views of top-floorplan-1 with views
that the tile's flow writes, sized the top's die to the real tile, made the
top's checks pass on it, and placed the top on the views of the routed
tile (tile-route-1). The SRAM figures still rest on their typical-only
models, and every figure that involves a tile pin rests on its abstract,
so both are estimates.

Tile views
----------

``make abstract-tile`` writes ``phasmid_tile.lef`` and
``phasmid_tile_ss.lib``, ``_tt.lib`` and ``_ff.lib`` into
``build/phasmid_tile/views`` (beside the flow's work folder), where the
top's ``config.mk`` looks for them. Each Liberty view comes from a session
with only that corner's libraries, from the latest tile stage (``3_place``,
``4_cts``, ``5_route`` or ``6_final``; a later stage older than an earlier
one stops it), in the flow's mode so that the scan arcs are kept, and with
extracted parasitics once the tile is routed.

The tile SDC leaves out its ``set_driving_cell`` lines when the views are
written. A driver on the clock adds about 25 ps to every arc of the model,
and we measured that the data drivers move the checks too: with them the
setup of ``cfg_in_data[0]`` read 107.1 ps and its hold -81.4 ps, without
them 110.4 and -78.2 ps. The top times its own drivers. Derates have no
effect on the written model (a late derate of 1.5 left every arc as it
was), so the top's own 5% applies once.

Die
---

The tile is now 46.368 x 139.05 um, so the die shrank from 435.6 x
244.632 um:

.. list-table::
   :header-rows: 1

   * - Item
     - um
   * - end columns, 2 x 10.08
     - 20.16
   * - tiles, 8 x 46.368
     - 370.944
   * - channels, 7 x 5.04
     - 35.28
   * - die width
     - 426.384
   * - core margin, south band, SRAMs
     - 1.08, 5.40, 84.00
   * - tile row origin (first multiple of 0.192 um clear of the strip,
       its north band and the 5.04 um channel)
     - 100.80
   * - tiles, core top (885 rows), margin
     - 139.05, 240.03, 1.08
   * - die height
     - 241.11

The tile pitch (51.408 um) is 1,071 M5 pitches, so every tile's south pins
lie on the top's tracks. The bumps of the sign-off configuration all stay
inside the die.

Links between tiles
-------------------

The first global placement on the real views buffered 28 links between
tiles, most of them configuration bits. No cell may stand
in a channel, so those buffers went into the strip's north band, and each
such link ran down the tiles' sides and back. The alignment script then
found no partner for those pins::

  u_tile1/cfg_in_data[7]     (no partner)     M4     -  FAIL
  FIGURE misaligned 56

The tile's edge drivers carry a 5 um link well (slew 183 ps into 20 fF,
+650 ps of setup slack at placement), so ``macros.tcl`` now marks every
net that joins one tile's output to its neighbour's input as not to be
touched by repair (1,484 nets). Alignment then passed with 1,484 tile
pairs, 424 column pins and no offset.

Checks
------

The constraint check failed in every mode on the asynchronous resets::

  Warning: There are 2 input ports missing set_input_delay.
  Warning: There are 3 unconstrained endpoints.

``ASYNC_INPUTS`` in ``config.mk`` names ``rst_n`` and ``presetn``. The
check now exempts exactly those ports and the register data pins in their
fan-out (the first stages of the three reset synchronizers), because
``set_max_delay`` alone bounds them and sign-off accepts that for
asynchronous inputs. Every other warning still fails.

The floorplan check now holds the top's targets too: die against the tile
row and the north margin, channels at most 10 um, tiles in R0 in one row,
every tile pin on a track of the top, macros legal and in their allowed
orientations, west and south pins in plan order under their SRAMs, signal
layers up to M7 with supply pins only on M9, no cell in the channels, and
the chains through the tiles. On a copy of the placed DEF with tile 7
moved east by 5.04 um, tile 2 mirrored, one stream pin on the north edge
and one buffer in a channel, it failed as it should::

  FAIL 132 input stream pins on the south edge under the input SRAMs, in plan order: in_data[5] on M5 off the south edge
  FAIL 15 macros placed in their orientations, inside the die, apart: u_tile2 in MY
  FAIL 8 tiles in R0 in one row at y 100.800 um
  FAIL channels between tiles 5.040 to 10.080 um (at most 10.00)
  FAIL die 426.384 um wide: the tile row and end columns of 10.080 and 5.040 um (plan 10.080)
  FAIL no cell in the channels, end columns or the tile band: input190
  CHECK 3_3_place_gp_bad: 6 failed

The sign-off command's early run passed lock, placement, constrained,
exceptions and sdc on the globally placed DEF with the views (75 s), and
on the tile's (90 s).

Placement on the routed tile's views
------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells on the strip
     - 3,349 um2 on 31,467 um2 of rows (10.6%)
   * - worst setup slack, func and flow modes, detailed placement
     - -179.9 ps, TNS -320.4 ps
   * - worst functional endpoint
     - ``out_valid``, +64.0 ps
   * - worst hold slack, ideal clocks
     - +2.6 ps (``u_collector.u_word1.u_macro/wd_in[63]``)
   * - alignment
     - 1,484 pairs, 0 misaligned

Three endpoints fail, all scan wires from the west edge to the tiles at the
far end, timed at the core period because the top's SDC keeps the 40%
tester budget on scan ports in func mode too::

  u_tile7/scan_in[0] (phasmid_tile)     860.03 1039.93 -179.90 (VIOLATED)
  u_tile6/scan_in[0] (phasmid_tile)     859.84  964.22 -104.38 (VIOLATED)
  u_tile5/scan_in[0] (phasmid_tile)     831.41  867.53  -36.12 (VIOLATED)

The wire to tile 7 has only slew buffers (five ``BUFx3`` of about 100 ps
each). The flow's repair after placement, which the clock tree step does
not read, buffered them to +37.2 ps with no hold violation, so the top's
repair after its own tree is expected to close them. No RTL path is at
fault.

CI path
-------

From an empty folder on 6 threads: tile synthesis, global placement,
checks and equivalence 45 s; tile detailed placement and views 16 s; top
synthesis, global placement and checks 37 s; alignment 1 s. That is 99 s,
and the two early sign-off runs take 90 s side by side.

Not checked
-----------

The top's clock tree, routing, flat timing across the levels, hold at the
fast corner on real clocks and the drop were not run. The tile's clock pin
latency in the views (mean 189 ps at SS) is not yet balanced against the
strip's registers.
