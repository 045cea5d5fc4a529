top-route-1: the top's clock tree, routing, ECO round, GDS and sign-off
=====================================================================

This run took ``phasmid_top`` from the placement of top-place-1, on the
views of tile-route-2, through its clock tree, the timing repair after it,
global and detailed routing, the ECO round and the GDS, and then ran the
whole sign-off command on both levels. Figures that involve the SRAMs rest
on their typical-only models, and the top's own sign-off times the tiles
by their views, so both are estimates. The flat timing below reads every
copy of the tile from its own netlist and parasitics.

Clock tree
----------

The tree builder's first tree put the tiles and SRAMs on one macro tree and
brought every register of the strip up to the latest tile's pin plus that
tile's own tree. The tile pins were not balanced among themselves, so the
strip ended far later than the tiles' registers::

  tile pins, late arrival at SS      174 to 271 ps (u_tile1 174, u_tile2 255)
  strip registers                    511 to 546 ps, SRAMs up to 549 ps

Tiles 1 and 2 were 81 ps apart against the 30 ps budget, and the skew
across both levels was about 220 ps.

The tree is now built in three parts (``flow/top/cts_setup.tcl`` and
``cts_repair.tcl``):

- The tile and SRAM clock pins are taken off the clock net, and the tree
  builder builds a tree for the strip's registers alone (latency 328 to
  343 ps at placement, 15 ps of skew).
- The tiles get an H-tree of nine LVT buffers in the strip's top row, two
  repeaters from the port to its root at the middle of the tile row and
  three levels that halve the row, so that every tile pin is 180 um of
  wire and the same cells from the root. Its nets reach no register pin,
  so the router keeps them on M6 and M7 (``MIN_CLK_ROUTING_LAYER``), and
  the tree's wire estimate is set to those layers.
- Each SRAM gets a buffer of its own beside its clock pin, fed from the net
  of the nearest leaf buffer of the register tree. Hung on that leaf
  directly, the two output SRAMs slowed its edges to 82.7 ps against the
  60 ps clock slew limit at the typical corner (27 register pins over).
- Buffers then go in ahead of the strip's tree until its mean arrival
  trails the tile pins by ``TILE_CLOCK_LATENCY`` (186 ps, the tile's own
  mean latency at SS). Three were needed.

.. list-table::
   :header-rows: 1

   * - Figure, late arrival at SS with 5% derate
     - One tree with the macros
     - Planned tree, flat, extracted
   * - tile clock pins
     - 174 to 271 ps
     - 272.0 to 273.1 ps
   * - neighbouring tile pins, largest difference
     - 81 ps
     - 1.1 ps
   * - strip registers
     - 511 to 546 ps
     - 423.4 to 463.8 ps
   * - tile registers
     - about 340 to 480 ps (pins plus the views' tree)
     - 446.6 to 474.9 ps
   * - skew across the registers of both levels
     - about 220 ps
     - 51.5 ps (35.0 ps at FF)
   * - latest register
     - 549 ps
     - 474.9 ps

These arrivals count from the SDC's driver ahead of the clock port, which
adds about 21 ps. From the port, the trunk reaches the tile pins in about
252 ps with the derate (240 ps before it, within the 280 ps budget), and
the project's clock balance check below reads 46.7 ps of skew and
453.7 ps of insertion against 100 and 595 ps.

Timing repair, routing and the ECO round
----------------------------------------

The repair after the tree found three scan wires still short in the flow's
mode (``scan_in[7]`` to tile 7 at -48.9 ps, tiles 5 and 6 within 7 ps),
since that run's placement stretched them further. The repair on the
global routes closed them (+83.3 ps), and they stay closed through the
ECO round.

Global routing ended with no overflow in its final report. The incremental
route after the repair on it left seven gcell edges one track over the
adjusted capacity, none short of real tracks. An earlier draw at a
placement density of 0.60 had left six edges over capacity on M4 and M6
beside the SRAM edges in the final report, and 0.45 spreads the logic
columns enough.
Two other faults were mended on the way:

- Detailed routing left two M4 spacing violations between SRAMs that stood
  back to back 20 nm apart (the coefficient store against input SRAM 0,
  and input SRAMs 1 and 2). Their obstructions cover them whole, so
  ``macros.tcl`` now keeps such pairs 72 nm apart, the spacing of wide M4.
- The setup repair after the tree removed the input buffer of
  ``in_valid``, which sign-off reported (``port_buffers: in_valid``). The
  ECO round now buffers any input left without one before it repairs (it
did so for ``in_valid`` in one draw, and found nothing to do in the last).

Trunk cells and nets first took one name each, which Verilog does not
allow, and the flat timing found their nets without parasitics. They now
use the tree builder's prefixes (``clkbuf_``, ``clknet_``).

.. list-table::
   :header-rows: 1

   * - Stage (flow's mode)
     - Setup
     - TNS
     - Hold
     - Other
   * - detailed placement, ideal clocks
     - -167.9 ps
     - -379.5 ps
     - not repaired
     - scan wires to tiles 4 to 7
   * - clock tree and repair
     - -48.2 ps
     - -56.7 ps
     - +9.0 ps
     - 303 hold cells
   * - global route and repair
     - +83.3 ps
     - 0
     - +10.1 ps
     - overflow 0
   * - detailed route, extracted
     - +97.9 ps
     - 0
     - +4.9 ps
     - 0 violations
   * - ECO round, extracted
     - +97.1 ps
     - 0
     - +10.1 ps
     - 32 hold cells, 67 nets routed again, 0 violations

The GDS merges the tile's own ``6_final.gds``. The layout's checks on
``6_final`` passed (15 macros legal, channels 5.04 um, no cell in a channel
or end column, 16 tile chains in nine top chains, all 5,255 strip flops
scanned), and the alignment script found 1,484 pairs and no offset.

Sign-off
--------

The first whole run took the top's configuration as it stood, with only
its file paths pointed at this run, and failed seven checks::

  FAIL  structure    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
  FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: in_valid
  FAIL  crossings    fail unlisted/func: 138 crossings with no [[crossing]] entry
  FAIL  equiv        fail macros: 16 of 4005 macro inputs differ from the synthesised netlist: u_tile7/scan_in[0], ...
  FAIL  clocks       fail slew/func/TT: 82.688 ps (at most 60), u_collector.write_data[49]$_SDFF_PP0_/CLK; 27 of 5255 pins over
  FAIL  levels       fail phasmid_tile: no run of its own has judged this GDS
  SIGNOFF FAIL phasmid_top (not signed off): 22 passed; failed: equiv, rtl, structure, crossings, clocks, electrical, levels

The clock slew and the port buffer were layout faults, mended as described
above. The rest asked for entries in the configuration:

- ``apb_paddr[1:0]`` are unread because the registers sit on word
  addresses. They are listed under ``[[allow]]``.
- The crossings are the two reset synchronizers, the request, acknowledge
  and status synchronizers, and the command and response words that are
  held while the handshake is open. They are listed as ``reset``,
  ``synchroniser`` and ``qualified``.
- The tiles' ``scan_in`` pins are tied low in the synthesized netlist and
  driven by the chains in the layout. Holding them at 0 in ``[[inserted]]``
  compares them as the RTL has them, which also settled four registers
  that the RTL check had left undecided beside that difference.
- The tile's earlier run had been made with its files outside the project,
  so no run of the tile had judged the GDS that the top merges.

The last whole run used a copy of the working tree with those entries,
with the build folder linked to this run and the tile's run made from the
same copy (SIGNOFF PASS, tile-route-2). It took 25 minutes on 8 cores,
most of it in the DRC deck::

  PASS  clocks       16 of 16 items passed, 229 s
  PASS  drc          3 of 3 items passed, 1502 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS phasmid_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +108.1 / +247.5 / +326.7 ps
   * - hold slack, func, SS / TT / FF
     - +37.7 / +23.0 / +7.1 ps
   * - setup slack, shift, SS
     - +911.4 ps
   * - top registers: latency (SS), skew, clock slew
     - 412 ps, 21.8 ps, 31.3 ps
   * - power, static drop
     - 77.1 mW (tiles at 4.27 mW each), 1.28% (limit 2.5%)
   * - cells, cell area (strip)
     - 21,376, 3,450.6 um2
   * - wire, router violations, DRC beyond stock markers
     - 350,242 um, 0, 0
   * - mutants caught, all and control
     - 100%, 90%
   * - cells of both levels
     - 167,236

The run wrote the top's rows of ``runs/signoff.csv``. The layout picture
of the routed top was drawn with ``scripts/layout_picture.tcl``.

Flat timing
-----------

The project's flat timing and clock balance checks read both levels
flat, each tile from its routed netlist and SPEF, with the top's SDC. All
four sessions and the balance passed::

  PASS func-SS clk: skew 46.7 ps over 44,180 registers (at most 100)
  PASS func-SS clk: insertion delay 453.7 ps to u_tile6/...half_value[26]$_SDFF_PP0_/CLK (at most 595)
  PASS func-SS: 7 neighbouring tile clock pin pairs at most 1.1 ps apart (at most 30)
  CHECK clock balance: 0 failed

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Worst link between tiles (setup, hold)
   * - func, SS
     - +47.8 ps
     - +33.7 ps
     - +551.1 ps, +195.8 ps
   * - func, FF
     - +309.5 ps
     - +10.5 ps
     - +844.3 ps, +80.9 ps
   * - shift, SS and FF
     - +907.2 ps, +1,051.2 ps
     - +33.7 ps, +10.5 ps
     -

Skew is 32.4 ps and insertion 273.6 ps at FF. Neither level has an SLVT
cell.

Not checked
-----------

The DRC deck ran on a fifth of the top's windows. The SRAM timing
and the tiles' power in the top's drop analysis are estimates. The scan
shift simulation and the four-state reset simulation were not run with
this layout.
