tile-route-2: bus outputs that drive the end column, and the tile's sign-off
===========================================================================

This run rebuilt ``phasmid_tile`` from synthesis to GDS and its views with
one change to its constraints, and then ran the whole sign-off command on
the final layout. It is the tile that the top of top-route-1 is built on.

Cause
-----

The first clock tree of the top on the views of tile-route-1 left 60 slew
violations on tile 7's bus outputs. Tile 7's ``cfg_out_*`` and ``res_out_*``
pins leave through the east end column and run down it to the collector in
the strip, up to 100 um of wire, where no cell may stand. The tile drove
them for the 2 fF of a 5 um link, so its view gave up to 425 ps against its
own limit of 320 ps::

  u_tile7/res_out_data[59]    17.6 fF   424.8 ps  (limit 320)
  u_tile7/cfg_out_data[63]              346.4 ps
  tile output pins over 320: 60 u_tile7 60

A buffer in the strip can't help, because the slew is made on the wire
between the tile pin and the strip.

Fix
---

The tile's SDC now loads every bus output with 20 fF, the longest such
wire of the top (17.6 fF at placement) with some margin. All eight copies
are alike, so every tile drives its buses for that load. The links between
neighbours keep their 2 fF. After the change the top's clock tree stage
showed no slew violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-1
     - tile-route-2
   * - tile 7 bus outputs over 320 ps at the top
     - 60 (425 ps worst)
     - 0
   * - cell area, utilization
     - 3,567.7 um2, 57.86%
     - 3,584.2 um2, 58.12%
   * - setup slack, func, SS
     - +58.0 ps
     - +58.4 ps
   * - hold slack, func, FF
     - +9.0 ps
     - +9.4 ps
   * - ECO round in the flow's mode (setup, hold)
     - +49.3 ps, +6.9 ps
     - +47.8 ps, +10.1 ps

The floorplan and constraint checks on ``6_final`` passed (utilization
58.1% of the core, 212 pin pairs with no offset, both chains whole).

Sign-off
--------

The whole command ran on ``6_final`` in 15 minutes on 8 cores, from a
scratch copy of ``signoff/phasmid_tile.toml`` that points at this run's
files and adds ``[[macro]]`` entries with the SRAM models. Without them the
bench, coverage, mutants, gate simulation, power and drop checks stopped,
because the tile is tested in the top's bench::

  %Error-MODMISSING: rtl/sram_256x64.sv:17:3: Cannot find file containing module: 'fakeram_256x64'

With them every check passed but one on the first run::

  FAIL  mutants      1 of 2 items passed, 911 s
        fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

The six survivors lay in the ALU PEs' readout rounding and saturation
constants, an operand select bit and the configuration decode. The bench
and its cases were being extended at the same time, and a second whole run
on a copy of the working tree of about an hour later, with those changes
in it, caught 96.7% (control 100%) and passed::

  SIGNOFF PASS phasmid_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

That pass therefore rests on bench changes that were not yet committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +58.4 / +244.5 / +329.7 ps
   * - hold slack, func, SS / TT / FF
     - +35.9 / +20.3 / +9.4 ps
   * - clock latency (mean, SS), skew, clock slew
     - 186 ps, 23.9 ps, 26.3 ps
   * - power (workload), static drop
     - 4.27 mW, 0.18% (limit 0.5%)
   * - cells, cell area, utilization
     - 21,432, 3,584.2 um2, 58.12%
   * - wire, router violations, DRC beyond stock markers
     - 129,576 um, 0, 0
   * - throughput, line and branch coverage
     - 32 cycles per subcarrier, 97.6%, 96.9%
   * - mutants caught, all and control
     - 96.7%, 100%

The run wrote the tile's rows of ``runs/signoff.csv``.

Not checked
-----------

The DRC deck ran on 36 of the die's 70 windows (16,042 markers in the ten
rules that stock blocks break). The equivalence proofs compare only with
``scan_en`` low, and 134 of 14,978 points of the RTL check rest on random
cycles. Shift-mode simulation through the chains was not run here.
