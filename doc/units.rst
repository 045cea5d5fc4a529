Phasmid-CGRA unit interfaces
============================

The RTL is split into units with the ports below. Each unit is one module in
one file under ``rtl/``, named as the module. Resets inside the core are
synchronous and active high (``rst``) unless a port says otherwise. Every
module keeps these names, so that units written apart fit together.

Conventions
-----------

- All flops are rising-edge ``clk`` (or ``pclk``) flops with a synchronous
  reset, except inside ``sync_2ff`` and ``reset_sync``.
- "Valid during cycle c" means the signal holds the value for the whole of
  cycle c, from the edge that starts it.
- Widths of 16-bit lanes: lane k of a bus is bits 16k + 15 to 16k.

Tile units
----------

``phasmid_tile`` (tile integration) holds the slot counter, the
configuration bus stage and decoder, the feed register, the link
registers, the tag register, the result staging and bus stage, the write
arbitration between PEs, the error bits and the reset stage. It instantiates
``ALU_PES`` copies of ``alu_pe`` and one ``sfu``.

The tile registers ``rst_n`` once: ``rst`` = the registered inverse. Every
other tile flop is reset by ``rst``.

``slot_next`` and ``run_next`` are the slot and run state of the next
cycle: the tile computes them combinationally from its counter and the
configuration word in its bus register, and registers them into its own
counter at the same edge. A PE or the SFU registers its decode of
``slot_next`` so that the selected context is in its issue register during
the slot that it names.

``alu_pe``
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - clock, synchronous reset
   * - ``test_mode``
     - in
     - 1
     - to the test enable of its clock gates
   * - ``ctx_we``
     - in
     - 1
     - write half ``ctx_half`` of context ``ctx_index`` at the end of this
       cycle
   * - ``ctx_index``, ``ctx_half``, ``ctx_data``
     - in
     - 3, 1, 32
     - context write address and data
   * - ``run_next``, ``slot_next``
     - in
     - 1, 6
     - run state and slot of the next cycle
   * - ``feed_data``
     - in
     - 176
     - the tile's feed register
   * - ``west_data``
     - in
     - 32
     - eastbound link input register (from the west neighbour)
   * - ``east_data``
     - in
     - 32
     - westbound link input register (from the east neighbour)
   * - ``sfu_result``
     - in
     - 16
     - SFU result register
   * - ``rf_we``, ``rf_index``, ``rf_data``
     - in
     - 1, 3, 16
     - the register file's write port, written at the end of this cycle
   * - ``wb_valid``
     - out
     - 1
     - a write-back of an operation issued in slot *s*, valid during slot
       *s* + 5
   * - ``wb_kind``, ``wb_pe``, ``wb_index``, ``wb_data``
     - out
     - 3, 2, 3, 16
     - destination kind, PE, index (after stepping) and value
   * - ``conflict``
     - out
     - 1
     - two contexts active in the slot being decoded (a one-cycle pulse)

``wb_valid`` is low for ``d_kind`` ``NONE`` and reserved kinds, for ops that
write nothing and for accumulating operations outside the last slot of each
group.

``sfu``
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``, ``test_mode``
     - in
     - 1
     - as for ``alu_pe``
   * - ``ctx_we``, ``ctx_index``, ``ctx_data``
     - in
     - 1, 3, 32
     - context write
   * - ``coef_we``, ``coef_index``, ``coef_data``
     - in
     - 1, 6, 16
     - coefficient register write (entries 0 to 47)
   * - ``run_next``, ``slot_next``
     - in
     - 1, 6
     - as for ``alu_pe``
   * - ``opa_we``, ``opa_data``
     - in
     - 1, 16
     - write operand register A at the end of this cycle
   * - ``opb_we``, ``opb_data``
     - in
     - 1, 16
     - write operand register B at the end of this cycle
   * - ``result``
     - out
     - 16
     - result register R
   * - ``conflict``
     - out
     - 1
     - a dropped divide, or a result clash (one-cycle pulse)

Top units
---------

``phasmid_top`` instantiates the units below and the eight tiles. Tile 0's
``res_in_*``, ``west_in_*`` and tile 7's ``east_in_data`` are tied to zero.
``scan_out`` is tied to zero in the RTL; the chains are stitched in the
layout.

Host side (``pclk`` and the core side of commands)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reset_sync``
   ``clk``, ``rst_async_n`` in; ``port_rst``, ``rst`` out (active high).
   ``rst_async_n`` is sampled by a two-flop synchronizer on both edges;
   ``rst`` is the synchronized reset and ``port_rst`` is ``rst`` or its
   one-cycle-delayed copy, so that ports close in the cycle in which the
   logic is told to reset, and on release the logic leaves reset one cycle
   before the ports open. The tiles' ``rst_n`` is ``~rst``.

``sync_2ff``
   ``clk``, ``d`` in; ``q`` out. Two flops, no reset, named
   ``sync_q1`` and ``sync_q2`` inside.

``clock_gate``
   ``clk``, ``enable``, ``test_enable`` in; ``gclk`` out. Instantiates
   the kit's integrated clock gate.

``sram_256x128``, ``sram_256x64``
   ``clk``, ``test_mode``, ``ce``, ``we``, ``addr[7:0]``, ``wdata``
   in; ``rdata`` out. Wrap ``fakeram_256x128`` and ``fakeram_256x64``;
   ``ce_in`` is held low while ``test_mode`` is high. Read data are valid
   in the cycle after a read.

``apb_regs``, ``cmd_cdc``, ``core_ctrl``, ``cfg_tx``, ``coef_ld``
   The APB registers, the crossing, the core-side command executor and run
   control, the configuration sender, and the coefficient store with its
   loader. Their ports among themselves are the host side's own.

Host side to stream side (``clk`` domain)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Width
     - Meaning
   * - ``run_feed``
     - ``core_ctrl``
     - 1
     - the feeder may start a new block
   * - ``start_pulse``
     - ``cfg_tx``
     - 1
     - high in the one cycle in which the ``START`` word is on tile 0's
       ``cfg_in`` pins; tile 0 is then in slot 0 two cycles later
   * - ``period_m1``
     - ``core_ctrl``
     - 6
     - P - 1 (at least 7)
   * - ``ft_we``, ``ft_index``, ``ft_row``
     - ``core_ctrl``
     - 1, 6, 2
     - feed table write
   * - ``window``
     - ``core_ctrl``
     - 16
     - collector window in cycles
   * - ``array_idle``
     - stream side
     - 1
     - no block is being fed and the collector has no open block
   * - ``err_input``, ``err_collect``
     - stream side
     - 1
     - one-cycle error pulses; ``core_ctrl`` holds the sticky bits

Stream side
~~~~~~~~~~~

``in_wr``, ``feeder``, ``feed_strip``, ``collector`` and ``out_rd``, with
the four ``sram_256x128`` and two ``sram_256x64`` of the data path. Their
ports among themselves are the stream side's own. ``port_rst`` gates
``in_ready`` and ``out_valid``.
