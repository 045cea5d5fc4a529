own-checks-1: flat timing, clock balance, Vt share, scan shift and reset
==========================================================================

This run brought up the project's own checks, the ones that the sign-off
command leaves to us, and ran them on the first routed top and the tile
routed for it (both from the working tree after 786a035). Every check was
also run once on an input that must fail, and did. The SRAMs are timed on
their typical-only views, so the flat figures that involve them are
estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Runs in
   * - flat setup and hold, links between tiles
     - ``scripts/flat_timing.tcl``, one session per mode and corner
     - the router's timer (see below)
   * - skew, insertion delay, tile clock pins
     - ``scripts/clock_balance.py`` on the sessions' arrivals
     - Python
   * - SLVT share of each level
     - ``scripts/vt_share.py`` on the final netlists
     - Python
   * - scan shift through every chain
     - ``scripts/scan_chains.py`` traces the chains, ``tb/scan/`` shifts them
     - the simulator, from X with the kit's cell models
   * - control outputs after reset
     - ``tb/reset/reset_x_tb.sv`` on the top RTL
     - the simulator, four states from X

The tile's utilization and outline on its final DEF, and the channel
widths at the top, are already held by ``check_floorplan.py`` (57.9% and
0.3335 on this tile), so no script repeats them. Neither SDC sets a slew
limit on clock paths (``set_max_transition -clock_path``), so there is no
clock slew check of our own.

Flat timing
-----------

Each session reads the top's final netlist and SPEF, the tile's netlist
once and its SPEF once for every copy (``read_spef -path u_tileK``), and the
top SDC with ``SIGNOFF_MODE`` set to ``func`` or ``shift``, with the clock
tree taken as built so that the port budgets count from the mean register
arrival of both levels. It fails if a loaded net has no parasitics, if a
register has no clock, or on any negative setup or hold slack. It reports
the worst path of each link between neighbouring tiles, found through the
sending tile's edge pins, and writes every register's clock arrival.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Worst link, setup
     - Worst link, hold
   * - func, SS
     - +47.8 ps
     - +30.5 ps
     - +548.6 ps (tile 3 to 4)
     - +197.9 ps (tile 3 to 4)
   * - func, FF
     - +296.2 ps
     - +5.6 ps
     - +842.9 ps
     - +82.0 ps
   * - shift, SS
     - +916.7 ps
     - +30.5 ps
     - +9,372.6 ps
     - +197.9 ps
   * - shift, FF
     - +1,051.7 ps
     - +5.6 ps
     - +9,666.9 ps
     - +82.0 ps

TNS is 0 everywhere. The worst setup path is the multiplier of ALU PE 0 in
every tile, ``g_pe[0].u_pe.e1_b[14]`` to ``e2_product_high[18]``. The worst
hold path is ``u_out_rd.out_data[17]`` to its port at FF. The links have a
lot of hold slack, because the tile pads its link inputs for the -23 ps
budget and the two tiles' clock pins arrive within 2.1 ps of each other.
Tiles 3 and 4 hang on the two halves of the top's trunk, which is why
their links are the worst.

OpenSTA could not read the top's SPEF::

  Warning 1652: .../6_final.spef line 101296, pin clk_trunk:57 not found.
  FAIL 25 loaded nets without parasitics, first clk_trunk/Y clk_trunk_0/A ...

The trunk's buffers have the same names as the nets that they drive
(``clk_trunk``, ``clk_trunk_0`` and so on), and OpenSTA reads the net's
node ``clk_trunk:57`` as pin 57 of the instance. The router's timer reads
the same file without a fault, and takes 25 s a session against about
4 minutes. On a copy with the nine trunk nets renamed, OpenSTA gave +49.0 ps
setup and +30.5 ps hold at func SS, every link within 0.2 ps of the
router's figures, 53.7 ps of skew and 455.1 ps of insertion delay. Naming the trunk nets apart from their buffers would let
either timer run.

Clock balance
-------------

Skew is taken on the nominal arrival, midway between early and late, since
the sessions already time the 5% derates. Insertion delay runs from the
clock port to the latest derated register arrival. The limits are the
specification's: 100 ps skew, 595 ps insertion and 30 ps between the clock
pins of neighbouring tiles.

.. list-table::
   :header-rows: 1

   * - Corner
     - Skew over 44,180 registers
     - Insertion delay
     - Tile clock pins
     - Neighbours apart
   * - SS
     - 53.8 ps
     - 455.5 ps
     - 256.9 to 259.8 ps
     - 2.1 ps at most
   * - FF
     - 38.4 ps
     - 275.0 ps
     - 155.2 to 156.8 ps
     - 1.1 ps at most

At SS the top's registers get the clock between 393.4 and 440.9 ps and the
tiles' between 419.1 and 447.2 ps. Inside a tile the latest register is
201.9 ps after the clock pin, within its 260 ps budget. The shift sessions
give the same figures, and ``pclk`` (450 registers, 2.9 ps skew) is
reported but not held to the limits.

Vt share, scan and reset
------------------------

Neither level uses SLVT. The tile has 21,432 cells (3,000 LVT) and the top
21,238 (1,820 LVT), against a limit of 25% SLVT at each level.

The chains are traced in the netlist from each ``scan_in`` to its
``scan_out`` through buffers, inverters, assigns and the tiles' own
netlist, so the lengths do not come from the flow's chain list. Each
``SDFHx1`` inverts, and the bench expects unknown bits for exactly as many
shifts as a chain has flops, then the 256 random bits shifted in, inverted
where the chain inverts.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain
     - Result
   * - tile
     - 2
     - 2,460 and 2,461
     - every bit back, 1 s
   * - top
     - 9
     - 5,521 or 5,522 through each tile's pair, 450 on ``pclk``
     - every bit back, 3 s

The reset bench starts the top RTL from X with data inputs unknown, holds
each reset for its minimum length in both clocks and then releases it. From
the end of the minimum lengths, every sample of ``in_ready``, ``out_valid``,
``out_first``, ``out_last`` (400 ``clk`` cycles) and of ``apb_pready``,
``apb_pslverr`` and ``irq`` (40 ``pclk`` cycles) was known, and a read of
``ID`` returned 0x50484331.

Inputs that must fail
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - flat timing
     - the placed top before its tree, with placement parasitics
     - FAIL, setup -13,660 ps, hold -9,786 ps
   * - flat timing
     - no top netlist
     - FAIL, input missing
   * - clock balance
     - arrivals of that placed top
     - FAIL, skew 12,370 ps, insertion 15,200 ps, tile pins up to 2,460 ps apart
   * - Vt share
     - the tile netlist with every third cell made SLVT
     - FAIL, 33.33%
   * - scan shift
     - the tile netlist with the SE pin of ``u_config.cfg_out_data[11]`` tied low
     - FAIL, chain 0 gives 256 of 256 bits wrong
   * - reset
     - ``in_wr`` without the reset of ``write_bank``
     - FAIL, ``in_ready`` unknown in 401 samples

Not checked
-----------

The flat sessions read the tile's SPEF for every copy and the SRAMs'
typical views. The scan bench checks shifting only, not capture. The reset
bench covers both resets released from power-up, not each reset alone in
mid-traffic, which the main testbench covers.
