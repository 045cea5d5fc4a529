Phasmid-CGRA interface
======================

This page gives what is seen at the ports and registers of ``phasmid_top``
and ``phasmid_tile``, fully enough to verify from. The function behind them
is in the specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - west
     - APB clock
   * - ``presetn``
     - in
     - 1
     - async
     - west
     - APB reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - west
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     -
     - west
     - chains 0 to 7 on ``clk``, chain 8 on ``pclk``
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - ``clk``
     - south
     - input stream handshake
   * - ``in_data``
     - in
     - 128
     - ``clk``
     - south
     - input word
   * - ``in_first``, ``in_last``
     - in
     - 1
     - ``clk``
     - south
     - header word, last word of a block
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - ``clk``
     - south
     - output stream handshake
   * - ``out_data``
     - out
     - 128
     - ``clk``
     - south
     - one subcarrier's equalized symbols
   * - ``out_first``, ``out_last``
     - out
     - 1
     - ``clk``
     - south
     - first and last row of a block
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - west
     - byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - west
     - APB control
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - ``pclk``
     - west
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - west
     - APB completion and error
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - west
     - level interrupt

A transfer on either stream happens in a cycle where valid and ready are
both high. A stream word is held while valid is high and ready is low.
While ``rst_n`` is synchronized low, ``in_ready`` and ``out_valid`` are low;
while ``presetn`` is synchronized low, ``apb_pready`` is low.

Stream words
~~~~~~~~~~~~

Complex entry j of a word lies in bits 32j + 31 to 32j, with I in the lower
16 bits and Q in the upper 16. The input header holds the subcarrier count
in bits 7:0 and the noise variance (Q1.15, non-negative) in bits 31:16;
bits 15:8 and 127:32 are ignored. An output row holds x entries 0 to 3 in
the same layout.

South-edge bit order
~~~~~~~~~~~~~~~~~~~~

The input stream pins run west to east as ``in_valid``, ``in_ready``,
``in_first``, ``in_last``, then ``in_data[0]`` to ``in_data[127]``, which is
the estimator's order. The output stream pins run west to east as
``out_valid``, ``out_ready``, ``out_first``, ``out_last``, then
``out_data[0]`` to ``out_data[127]``, which is the demapper's order.

Input headroom
~~~~~~~~~~~~~~

Every I and Q of H and y lies in [-0.5, 0.5) (magnitude under 2^14 as an
integer), and the noise variance lies in [2^-12, 0.5). Words outside this
range are processed, and the results saturate as the kernel mapping states.

APB
---

Accesses follow AMBA APB with wait states. Every register is 32 bits.
Unlisted addresses read 0, ignore writes and end with ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x50484331
   * - 0x004
     - ``CTRL``
     - WO
     - bit 0 START, bit 1 STOP (core command)
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 running (stays set while stopping), bit 1 stopping, bit 2 core
       in reset, bit 3 loader busy
   * - 0x00C
     - ``ERROR``
     - RO, W1C
     - sticky errors (table below); a write is a core command
   * - 0x010
     - ``IRQ_EN``
     - RW
     - bits 5:0; ``irq`` = OR of ``ERROR`` & ``IRQ_EN``
   * - 0x014
     - ``PERIOD``
     - RW
     - bits 5:0: P - 1 (core command)
   * - 0x018
     - ``CFG_LO``
     - RW
     - bits 31:0 of the next configuration word
   * - 0x01C
     - ``CFG_HI``
     - RW
     - bits 63:32; a write sends the word (core command)
   * - 0x020
     - ``COEF_ADDR``
     - RW
     - bits 7:0: coefficient store row
   * - 0x024
     - ``COEF_LO``
     - RW
     - ``c1`` in 31:16, ``c0`` in 15:0
   * - 0x028
     - ``COEF_HI``
     - RW
     - ``c2`` in 15:0; a write stores the row (core command); a read
       fetches row ``COEF_ADDR`` (core command) and returns ``c2``, and
       loads ``COEF_LO`` with ``c1`` and ``c0``
   * - 0x02C
     - ``LOAD``
     - WO
     - bits 3:0 function, bits 15:8 tile mask (core command)
   * - 0x030
     - ``WINDOW``
     - RW
     - bits 15:0: collector window in ``clk`` cycles (core command)
   * - 0x034
     - ``TAGCFG``
     - (reserved)
     - reads 0
   * - 0x100 to 0x1FC
     - ``FEED[0..63]``
     - RW
     - bits 1:0: the H row fed in slot (address - 0x100) / 4 (core
       command)

After ``presetn`` the registers read: ``PERIOD`` 31, ``WINDOW`` 1024,
``FEED`` 0 and ``IRQ_EN`` 0, and ``CFG_LO``, ``CFG_HI``, ``COEF_ADDR`` and
``COEF_LO`` read 0. ``ERROR`` is core state, which an APB reset alone
leaves as it is. The core keeps its own copies of ``PERIOD``, ``WINDOW``
and the feed table, which ``rst_n`` returns to the same values.
Readback comes from the ``pclk`` registers, so after either reset alone the
two can differ, and software must write them again. Writes to ``ID``,
``STATUS`` and the reserved address 0x034 are ignored without an error.
``CTRL`` and ``LOAD`` read 0.

``CTRL`` with both bits set acts as STOP. START while running does nothing;
START while stopping waits until the array has stopped and then starts
(``apb_pready`` stays low meanwhile). A ``CFG_HI`` word of kind ``START`` or
``STOP`` goes to the tiles only and does not start or stop the feeder.
``ERROR`` bits 2 to 4 are set while any tile's bit is set and stay set until
a W1C, which clears them only once a ``CLRERR`` word has cleared the tiles'
bits.

``ERROR`` bits: 0 input framing, 1 collector (missing, duplicate or stray
result word), 2 result-bus collision in a tile, 3 slot conflict in a tile,
4 write while running in a tile, 5 configuration echo mismatch.

A core command ends with ``apb_pslverr`` when the core is in reset (see the
specification's Resets), and when it would change the schedule while the
array runs or stops: writes to ``PERIOD``, ``FEED``, ``LOAD``, and
``CFG_HI`` with kind ``ALU_CTX``, ``SFU_CTX``, ``COEF``, ``PERIOD`` or
``TAGCFG``. A refused command has no effect.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - result bus slot in a tile
     - an upstream word and a ready local word
     - the upstream word passes, the local word is dropped, collision bit set
   * - a PE's issue slot
     - two active contexts
     - the lower-numbered context issues, slot-conflict bit set
   * - a register file write port, link lane, staging lane, SFU operand
     - writes from several PEs in one cycle
     - the lowest-numbered PE's write is taken, slot-conflict bit set
   * - a register file write port
     - a configuration ``RF`` word and a PE write
     - the configuration word is taken; no error
   * - the SFU divide unit
     - a ``DIV`` or ``SQRT`` while busy
     - the new one is dropped, slot-conflict bit set
   * - the SFU result register
     - ``POLY`` and ``DIV`` or ``SQRT`` completing in one cycle
     - the divide unit's result is written, slot-conflict bit set
   * - an output SRAM port
     - a collector write and a streamer read
     - the write is taken, the read waits a cycle
   * - the coefficient store port
     - an APB access and the loader
     - the loader finishes its function; the APB access waits
   * - the configuration bus sender
     - an APB ``CFG_HI``, the loader, and START or STOP
     - served in order of request; one waits for the other
   * - a core command and a core reset
     - reset in any cycle of the handshake
     - the access ends with ``apb_pslverr``; see the specification's Resets
   * - a schedule write and a running array
     - see the APB table
     - refused with ``apb_pslverr``

Tile ports
----------

``phasmid_tile`` has one parameter, ``ALU_PES`` (default 3). Every port on
the west or east edge comes straight from a flop or goes straight into one.
East and west pins of one signal pair lie at the same height.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronized core reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - south
     - the tile's two scan chains
   * - ``cfg_in_valid``, ``cfg_in_data``
     - in
     - 1, 64
     - west
     - configuration bus from the west
   * - ``cfg_out_valid``, ``cfg_out_data``
     - out
     - 1, 64
     - east
     - configuration bus to the east
   * - ``res_in_valid``, ``res_in_tag``, ``res_in_word``, ``res_in_data``
     - in
     - 1, 8, 1, 64
     - west
     - result bus from the west
   * - ``res_out_valid``, ``res_out_tag``, ``res_out_word``,
       ``res_out_data``
     - out
     - 1, 8, 1, 64
     - east
     - result bus to the east
   * - ``west_in_valid``, ``west_in_tag``, ``west_in_data``
     - in
     - 1, 8, 32
     - west
     - eastbound link from the west neighbour
   * - ``east_out_valid``, ``east_out_tag``, ``east_out_data``
     - out
     - 1, 8, 32
     - east
     - eastbound link to the east neighbour
   * - ``east_in_data``
     - in
     - 32
     - east
     - westbound link from the east neighbour
   * - ``west_out_data``
     - out
     - 32
     - west
     - westbound link to the west neighbour
   * - ``feed_valid``, ``feed_tag``, ``feed_data``
     - in
     - 1, 8, 176
     - south
     - feed word for the next slot
   * - ``tile_err``
     - out
     - 3
     - south
     - sticky error bits
