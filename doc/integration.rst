Phasmid-CGRA integration notes
==============================

``phasmid_top`` is one hard block, 426.384 x 241.11 um, that the chip
places 16 times beside the channel estimator and the demapper, both to its
south. It contains eight copies of the hard tile ``phasmid_tile``, which the
block's GDS and netlist already hold, so the chip sees only
``phasmid_top``. The figures here come from run make-signoff-7 (commit
5a9f6af) unless a line says otherwise.

Both levels are signed off: every check of the sign-off command passes,
and the configuration image equalizes one subcarrier every 32 cycles per
array, as the specification asks (kernel mapping document). The image is
loaded over APB, so a later image changes no hardware or view.

Hand-off set
------------

``make signoff`` ends with ``make handoff``, which writes one folder per
level under ``build/handoff``. The layout, netlist and abstract come from
the level's final stage, and the parasitics, constraints and timing reports
from its sign-off run.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``NAME.gds``
     - final layout; the top's includes the tiles
   * - ``NAME.v``, ``NAME_pg.v``
     - final netlist, without and with supply pins
   * - ``NAME.lef``
     - abstract: outline, signal pins, supply pins, every layer obstructed
   * - ``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``
     - timing models at SS (0.63 V, 100 C), TT and FF, one corner a session
   * - ``NAME_ss.spef``, ``NAME_tt.spef``, ``NAME_ff.spef``
     - extracted parasitics per corner
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - constraints of each mode as the sign-off run applied them
   * - ``timing/MODE_CORNER_REPORT.rpt``
     - setup, hold, slew, capacitance and pulse width reports of each mode
       at SS, TT and FF; an empty report has nothing to list
   * - ``NAME_pins.csv``
     - every signal pin with its side, order along the side, layer and
       centre
   * - ``NAME_scan_chains.txt``
     - each scan chain's input and output ports, length and polarity

The pin table is written from the abstract, so it is the pin order as
built. The south-edge order of both streams is the one agreed with the
estimator and the demapper (interface specification, South-edge bit
order).

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - south
     - input stream (132 pins) under the input SRAMs, output stream (132
       pins) under the output SRAMs
     - M5
   * - west
     - APB, ``irq``, ``clk``, ``pclk``, ``rst_n``, ``presetn``,
       ``scan_en``, ``test_mode``, 9 scan inputs and outputs
     - M4, M6

Signals use M1 to M7 inside the block. M8 and M9 carry the block's supply
mesh, and ``VDD`` and ``VSS`` are pins on M9. The abstract obstructs every
layer over the whole outline, so chip routes and the chip's own mesh go
around the block, and the chip's bumps land on the block's M9 rails. The
sign-off drop analysis feeds each rail from bump points on a 50 um grid,
``VSS`` offset from ``VDD`` by 25 um in both directions, starting 12.5 um
from the block's origin. Bumps placed otherwise must be analysed again.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 850 MHz
     - insertion 497.1 ps after the 5% late derate (limit 595 ps), skew
       60.0 ps across tiles and top at SS
   * - ``pclk``
     - 100 MHz
     - asynchronous to ``clk``; every crossing is inside the block
   * - ``clk``, ``pclk`` in shift
     - 100 MHz
     - ``scan_en`` and ``test_mode`` high

The specification holds the block's insertion to 595 ps so that it matches
the other arrays, and the chip's tree only has to balance the ``clk`` pins
of the arrays. The timing models carry the insertion as the clock tree
path, so a chip run with propagated clocks sees it.

Port timing
-----------

The block closed its ports to these budgets, which the chip must keep:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Clock
   * - input stream (``in_*``)
     - input delay 420 ps
     - ``clk``
   * - output stream (``out_*``)
     - output delay 590 ps
     - ``clk``
   * - APB inputs and outputs
     - 4.5 ns each way
     - ``pclk``

The models leave out the path exceptions that use ``-through`` or ``-to``.
In this block those are only the bounds between ``clk`` and ``pclk`` on the
crossings inside it, which no port arc passes, so the port arcs keep the
constraints that the block was signed off with. ``rst_n`` has setup arcs
to both clocks and ``presetn`` to ``pclk``, and neither has hold arcs,
because the block checks no hold on them. The SRAMs have
typical-only timing views in the kit, so every path that starts or ends at
an SRAM, in the block and in its models, is an estimate.

The models are written in the func mode. Read with the block's own
constraints, 5% cell and net derates included, each model's port slacks
match its block's within 0.1 ps on the optimistic side and 5.3 ps on the
pessimistic side, in both modes at SS and FF (run make-signoff-7, ``make
model-timing``). Each port's buffer and each clock pin's buffer stand
within 3.1 um of their pins, so the pins' capacitances hold no long wire.
The models have no arcs for ``scan_en`` and ``test_mode``, which both modes
hold constant and which change only between shift and capture.
The reset bounds ignore clock latency, which the model's setup arcs hold,
so a chip run reads up to 98 ps (``rst_n``) and 97 ps (``presetn``) more
slack there than the block has. The block's own bound leaves 1089 ps and
1108 ps at SS, and the chip's wire to those pins must fit within that.

Supply and power
----------------

The specification's 3% static drop per rail is shared out as 2.5% for the
top and 0.5% for each tile. The block measured 1.28% and 0.24%, with the
specification's SRAM estimates of 3 mW per 256x128 and 2 mW per 256x64
macro. With the sign-off workload (the full kernel at P = 32) the block
draws 76.5 mW with its tiles, and the tile's own sign-off gives 4.42 mW a
tile. The chip's own drop up to the M9 pins is outside this share.

Resets and bring-up
-------------------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Each is synchronized inside the block, so both may be asserted and released
at any time, but each must last at least its minimum length (specification,
section Resets): 24 ``clk`` and 4 ``pclk`` cycles for ``rst_n``, 4 ``pclk``
and 8 ``clk`` cycles for ``presetn``. No port takes a transfer while the
logic behind it is in reset.

Software then loads the kernel and starts the array, all over APB:

1. ``PERIOD`` with P - 1 and ``FEED`` 0 to P - 1 with the image's feed
   table.
2. Every configuration word of the image, low half to ``CFG_LO`` and then
   high half to ``CFG_HI``. A ``CFG_HI`` write ends when the configuration
   sender takes the word, which is after the previous word's echo from the
   last tile, or 16 ``clk`` cycles without one.
3. ``WINDOW`` with the collector window, derived from the image's latency.
4. ``CTRL`` bit 0 (START). The estimator may then send blocks.

``mmse_map.build_image`` in the model gives the words, feed table, period
and latency (kernel mapping document, Model interface). The image's words
include broadcast ``COEF`` words that load the identity function into every
tile's coefficient registers, because the kernel uses ``POLY`` to keep
values in the SFUs of tiles 5 and 7. A coefficient ``LOAD`` from the store
overwrites them, so after one the image must be loaded again. Writes that change
the schedule are refused with ``apb_pslverr`` while the array runs, so a
new image needs STOP first. ``irq`` is the OR of the enabled sticky error
bits (interface specification, APB).

Test
----

The block has full scan with nine chains. Chains 0 to 7 each pass through
one tile's two chains and the strip's ``clk`` flops beside that tile
(about 5,520 flops each), and chain 8 holds the 450 ``pclk`` flops. In
shift mode ``scan_en`` and ``test_mode`` are high and both clocks run at
100 MHz, and clock gates take ``test_mode`` on their test enable.
``NAME_scan_chains.txt`` gives each chain's ports, length and polarity as
traced in the final netlist, and ``make signoff`` shifts a pattern through
every chain of that netlist in simulation.

What is estimated or unchecked
------------------------------

- DRC covers the windows that the sign-off command samples: every one of
  the tile's 70 windows, but 605 of the top's 1075, over all draws run on
  these layouts (run drc-draws-6), all clean. The other 470 top windows
  must be checked by the chip's own DRC.
- SRAM timing and the block's drop rest on the kit's typical-only SRAM
  views and on the specification's SRAM power estimates.
- The kernel is mapped for three ALU PEs only, the configuration that the
  block is built with. The RTL's two-PE size is run only by the tile unit
  testbench, with a short program (run unit-benches-1), and no layout run
  uses it.
