Phasmid-CGRA specification
==========================

Phasmid-CGRA is the uplink MIMO equalizer array of a 5G base-station baseband
chip, one of 16 copies. It takes channel matrices and received symbols from
the channel estimator, equalizes them with a 4-layer Cholesky-based MMSE
kernel that runs on a coarse-grained reconfigurable array, and hands the
equalized symbols to the demapper. The array is eight identical column tiles
(``phasmid_tile``) in one row above a strip of seven SRAMs and the top's own
logic (``phasmid_top``). It is built in ASAP7 and closed at 850 MHz at the
slow corner (SS, 0.63 V, 100 C).

The ports and registers are in the interface specification. This document
covers the function, the instruction set, the kernel mapping, the
microarchitecture, resets, floorplan and clocking.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Notes
   * - ``clk``
     - core clock
     - 850 MHz, period 1.176 ns
   * - ``pclk``
     - APB clock
     - 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - core reset
     - active low; see Resets
   * - ``presetn``
     - APB reset
     - active low; see Resets
   * - ``func``
     - mode
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - mode
     - ``clk`` and ``pclk`` at 10 ns, ``scan_en`` = 1, ``test_mode`` = 1

Every flop outside the reset and crossing synchronizers has a scan twin
and, except the command crossing's held command and response registers (see
Resets), a synchronous reset. Clock gates take ``test_mode`` on their test
enable, and their enable is forced on while the logic behind them is in
reset.

Number formats
--------------

All data are two's-complement integers. I and Q samples are Q1.15. The
following operators are used throughout, and the model implements them
exactly.

``rsh(x, n)``
   Division of ``x`` by 2^n, rounded to nearest with ties away from zero:
   ``x`` for n = 0, ``(x + 2^(n-1)) >> n`` for ``x`` >= 0, and
   ``-((-x + 2^(n-1)) >> n)`` for ``x`` < 0, computed without overflow.

``sat16(x)``, ``sat32(x)``
   Clamp to [-2^15, 2^15 - 1] or [-2^31, 2^31 - 1].

Rounding always happens before saturation.

Tile
----

A tile holds ``ALU_PES`` ALU PEs (PE 0 to ``ALU_PES`` - 1), one
special-function PE (SFU), a modulo-schedule counter, the feed register,
the link registers and one stage each of the configuration bus and the
result bus. ``ALU_PES`` is 3 (see Sizing).

Schedule counter
~~~~~~~~~~~~~~~~

Each tile has a slot counter that counts 0 to P - 1 while the tile runs and
then wraps. P is programmable from 8 to 64 (register ``period``, holding
P - 1; values under 7 are taken as 7). A tile starts when a START word is in
its configuration bus register: the counter reads 0 in the next cycle. Since
the word moves one tile per cycle, tile k runs exactly k cycles behind tile
0. A STOP word stops the counter in the next cycle, and a stopped tile
issues nothing. After reset the tile is stopped.

Contexts
~~~~~~~~

Each ALU PE has eight 64-bit contexts and the SFU has eight 32-bit contexts.
Context *c* of a PE is active in slot *s* if it is enabled and
``start`` <= *s* <= ``start`` + ``len`` - 1. Its offset is
``off`` = *s* - ``start``. A window that runs past P - 1 is cut there; it
does not wrap. Where several contexts of one PE are active in one slot, the
lowest-numbered one issues and the tile's slot-conflict error bit is set.

ALU context format:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``en``
     - context enabled
   * - 6:1
     - ``start``
     - first slot of the window
   * - 10:7
     - ``len_m1``
     - window length minus 1 (1 to 16 slots)
   * - 14:11
     - ``op``
     - operation (table below)
   * - 17:15
     - ``a_kind``
     - source A kind
   * - 21:18
     - ``a_idx``
     - source A index
   * - 23:22
     - ``a_step``
     - source A index step
   * - 26:24
     - ``b_kind``
     - source B kind
   * - 30:27
     - ``b_idx``
     - source B index
   * - 32:31
     - ``b_step``
     - source B index step
   * - 35:33
     - ``d_kind``
     - destination kind
   * - 37:36
     - ``d_pe``
     - destination PE (register file writes)
   * - 40:38
     - ``d_idx``
     - destination index
   * - 42:41
     - ``d_step``
     - destination index step
   * - 45:43
     - ``psh``
     - product shift before accumulation, 0 to 7
   * - 50:46
     - ``osh``
     - output shift, 0 to 31
   * - 51
     - ``clr``
     - the accumulator starts from the first term of each group
   * - 53:52
     - ``grp``
     - accumulate group: 0 the whole window, 1, 2 or 3 groups of 2, 4 or 8
       terms
   * - 63:54
     - ``imm``
     - 10-bit signed immediate

Index steps: 0 keeps the index, 1 adds ``off``, 2 adds ``off >> 1`` and 3
adds ``off >> 2``. The sum wraps within the field (4 bits for sources, 3
bits for the destination).

Source kinds (the value is a 16-bit signed operand):

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Value
   * - 0
     - ``ZERO``
     - 0
   * - 1
     - ``RF``
     - own register file entry ``idx[2:0]``
   * - 2
     - ``FEED``
     - feed lane ``idx`` (lanes 11 to 15 read 0)
   * - 3
     - ``WEST``
     - eastbound link input from the west neighbour, lane ``idx[0]``
   * - 4
     - ``EAST``
     - westbound link input from the east neighbour, lane ``idx[0]``
   * - 5
     - ``SFU``
     - the SFU result register
   * - 6
     - ``IMM``
     - ``imm`` sign-extended to 16 bits
   * - 7
     - (reserved)
     - 0

Destination kinds:

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Target
   * - 0
     - ``NONE``
     - nothing is written
   * - 1
     - ``RF``
     - register ``idx`` of PE ``d_pe`` of this tile (ignored if
       ``d_pe`` >= ``ALU_PES``)
   * - 2
     - ``EAST``
     - eastbound link output lane ``idx[0]``
   * - 3
     - ``WEST``
     - westbound link output lane ``idx[0]``
   * - 4
     - ``RES``
     - result staging lane ``idx[1:0]``, result word ``idx[2]``
   * - 5
     - ``SFU``
     - SFU operand register A (``idx[0]`` = 0) or B (``idx[0]`` = 1)
   * - 6, 7
     - (reserved)
     - nothing is written

Operations (``a``, ``b``: the source values; ``p`` = ``a`` * ``b`` as a
32-bit product):

.. list-table::
   :header-rows: 1

   * - Op
     - Name
     - Effect
   * - 0
     - ``NOP``
     - nothing
   * - 1
     - ``MAC``
     - ``t = rsh(p, psh)``; acc = ``t`` if ``clr`` and ``off`` starts a
       group, else ``sat32(acc + t)``
   * - 2
     - ``MSU``
     - ``t = rsh(p, psh)``; acc = ``sat32(-t)`` if ``clr`` and ``off``
       starts a group, else ``sat32(acc - t)``
   * - 3
     - ``ACA``
     - as ``MAC`` with ``t = rsh(a * 2^15, psh)`` (``a`` taken as a Q1.15
       term times one)
   * - 4
     - ``MUL``
     - d = ``sat16(rsh(p, osh))``
   * - 5
     - ``ADD``
     - d = ``sat16(a + b)``
   * - 6
     - ``SUB``
     - d = ``sat16(a - b)``
   * - 7
     - ``SRA``
     - d = ``rsh(a, osh)`` (``osh`` over 15 gives 0)
   * - 8
     - ``SLA``
     - d = ``sat16(a * 2^osh)``
   * - 9
     - ``MIN``
     - d = min(``a``, ``b``)
   * - 10
     - ``MAX``
     - d = max(``a``, ``b``)
   * - 11
     - ``LT``
     - d = 1 if ``a`` < ``b``, else 0
   * - 12
     - ``ACC``
     - d = ``sat16(rsh(acc, osh))``
   * - 13
     - ``MOV``
     - d = ``a``
   * - 14
     - ``MACN``
     - as ``MAC``, but the term of every odd ``off`` is subtracted
   * - 15
     - ``MSUN``
     - as ``MSU``, but the term of every odd ``off`` is added

``MAC``, ``MSU``, ``ACA``, ``MACN`` and ``MSUN`` are the accumulating
operations. ``MACN``, together with ``MSU``, forms the real and imaginary parts
of complex products from one operand pair. A PE that reads a stream of
(a.I, a.Q) against a held pair (b.I, b.Q) with ``MSU`` gets -Re(a conj(b)),
and one that reads the same stream against the pair in the order (b.Q, b.I)
with ``MACN`` gets a.I b.Q - a.Q b.I, which is -Im(a conj(b)). ``MSUN``
gives the opposite sign.

The accumulating operations work in groups. With ``grp`` = 0 the window is
one group. With ``grp`` = g > 0 a group is 2^g consecutive offsets, starting
at every multiple of 2^g, and the last group ends with the window. ``clr``
restarts the accumulator at the first term of every group, which is
``off`` = 0 for ``grp`` = 0 and otherwise ``off`` a multiple of 2^g. The
destination is written only in the last slot of each group, with
d = ``sat16(rsh(acc, osh))`` of the accumulator after that slot's term, and
the destination index step uses that slot's offset. One context can so
produce up to eight sums, each into its own register or lane. Other
operations write in every slot of the window.

Pipeline timing
~~~~~~~~~~~~~~~

The ALU PE has one timing for every operation, stated in slots of its own
tile. An operation issued in slot *s* reads its sources during slot *s*:

- the register file as written by operations issued in slot *s* - 6 or
  earlier;
- the feed register, the link input registers and the SFU result register
  as they stand during slot *s*.

``ACC`` and the write-out of an accumulating operation see every
accumulator term of operations issued up to and including slot *s*, and no
later one. When the accumulator register itself is updated is left to the
implementation, because nothing else reads it. Its
result is written at the end of slot *s* + 5:

- a register file entry is readable from slot *s* + 6;
- a link output lane holds the value from slot *s* + 6 until it is written
  again; an eastbound value reaches the east neighbour's input register in
  that neighbour's slot *s* + 6, and a westbound value reaches the west
  neighbour's input register in that neighbour's slot *s* + 8;
- an SFU operand register holds the value from slot *s* + 6;
- a result staging lane holds the value from slot *s* + 6.

In a window of an accumulating operation that is cut at P - 1, the
complete groups write as usual, and a group whose last slot would lie past
P - 1 is never written. After reset every register file entry
and the accumulator are 0.

There is no interlock and no bypass. Where several PEs write one register
file entry's PE, one link lane, one staging lane or one SFU operand register
in the same cycle, the lowest-numbered PE wins and the slot-conflict error
bit is set; writes to different registers of one destination never meet,
because each PE's register file has one write port and a conflict is any two
writes to that port.

SFU
~~~

The SFU has operand registers A and B, a result register R and eight
contexts. SFU context format:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``en``
     - context enabled
   * - 6:1
     - ``start``
     - first slot of the window
   * - 10:7
     - ``len_m1``
     - window length minus 1
   * - 12:11
     - ``op``
     - 0 ``NOP``, 1 ``DIV``, 2 ``SQRT``, 3 ``POLY``
   * - 17:13
     - ``ds``
     - divide scale, 0 to 31
   * - 31:18
     - (reserved)
     - written as 0

An SFU context issues in every slot of its window, reading A and B during
that slot.

``DIV``
   R = ``sat16(q)`` with ``q`` = round(``A`` * 2^``ds`` / ``B``), rounded to
   nearest with ties away from zero on the magnitude, then given the sign of
   ``A`` * ``B``. A zero divisor gives 32767 for ``A`` >= 0 and -32768 for
   ``A`` < 0.

``SQRT``
   R = ``min(32767, (isqrt(2^17 * A) + 1) >> 1)`` for ``A`` > 0, where
   ``isqrt`` is the integer square root, so R is sqrt(``A`` * 2^15) rounded
   to nearest. ``A`` <= 0 gives 0. For ``A`` in Qm.n with n odd, R is the
   root in Q format with (n + 15) / 2 fraction bits.

``POLY``
   The segment is ``A[15:12]`` (two's complement, so segment 8 covers
   [-1, -0.875) in Q1.15) and ``u`` = ``A[11:0]`` * 8, the position within
   the segment as a non-negative Q1.15 fraction. With the segment's
   coefficients ``c0``, ``c1``, ``c2`` (Q1.15 by default), R =
   ``sat16(rsh(y1 * u, 15) + c0)`` with ``y1`` =
   ``sat16(rsh(c2 * u, 15) + c1)`` (Horner's rule).

``DIV`` and ``SQRT`` share one digit-recurrence unit that holds one
operation at a time. Issued in slot *s*, the result is written to R at the
end of slot *s* + 11 and is readable from slot *s* + 12. The unit is busy
from slot *s* to slot *s* + 11. A ``DIV`` or
``SQRT`` issued while the unit is busy is dropped and sets the slot-conflict
error bit. ``POLY`` is pipelined: issued in slot *s*, R is written at the end
of slot *s* + 5. If a ``POLY`` result and a ``DIV`` or ``SQRT`` result meet
in one cycle, the divide unit's result is written and the slot-conflict
error bit is set.

The coefficient registers hold one function: 16 segments of ``c0``, ``c1``
and ``c2``, 48 entries of 16 bits, entry 3 * segment + k for ``ck``.

Register file, links, feed and tag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ALU PE has an 8-entry by 16-bit register file and a 32-bit
accumulator. The link outputs hold two 16-bit lanes each way. The feed
register holds the 176-bit feed word as eleven 16-bit lanes:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Feed bits
     - Content
   * - 0 to 7
     - 127:0
     - H row r: I and Q of entries 0 to 3 (lane 2j is I of entry j, lane
       2j + 1 its Q)
   * - 8, 9
     - 159:128
     - y entry r: I, Q
   * - 10
     - 175:160
     - the block's noise variance (Q1.15)

An eastbound output lane whose ``link_pass`` bit is set, and which no PE
writes in a cycle, takes the west neighbour's eastbound lane in that cycle,
straight from the pins. A value sent east in slot *s* so reaches every
passing tile to the east in the same tile-local slot *s*, as the feed
does, and each tile can read it there without spending an operation on
forwarding it. A PE write to the lane takes precedence for that cycle.
After reset both bits are 0.

The tile keeps one subcarrier tag register (valid bit and 8-bit tag). It is
loaded in slot ``tag_slot`` of every period from the feed register's valid
and tag (``tag_src`` = 0) or from the eastbound link input's valid and tag
(``tag_src`` = 1). The tag register takes its new value at the end of slot
``tag_slot``; a word staged by a lane-3 write at that same edge takes the
old value. A STOP word clears the valid bit at the end of the cycle in which
it is in the tile's configuration bus register, ahead of a load in that
cycle. The eastbound link output's valid and tag follow the tag register one
cycle later. A result word takes the tag register's value when it is
staged; while the tag register's valid bit is clear, no result word is
staged, so bubbles, and the writes still in flight when a tile stops, write
no result.

Result bus
~~~~~~~~~~

The result bus carries a valid bit, an 8-bit tag, a word bit (0 for lanes 0
to 3 of a subcarrier's result, 1 for lanes 4 to 7) and 64 data bits (lane 0
in bits 15:0). Each tile registers it once. A write to staging lane 3 makes
the staged word ready, with the word bit from ``idx[2]``. In the next cycle
the tile puts the ready word on its result output if the incoming bus slot
is empty; if it is not, the upstream word passes, the local word is dropped
and the collision error bit is set. Either way the staged word is then no
longer ready.

Configuration bus
~~~~~~~~~~~~~~~~~

A configuration word is 64 bits. Each tile registers the bus once and
decrements the ``tile`` field of every word that it passes on, so the word
is taken by the tile that it reaches with ``tile`` = 0, or by every tile if
``all`` is set. Every word acts at the end of the cycle in which it is in the
tile's configuration bus register.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``all``
     - every tile takes the word
   * - 62:60
     - ``tile``
     - hops to the target tile; decremented (mod 8) by each tile
   * - 59:56
     - ``kind``
     - word kind (table below)
   * - 55:54
     - ``pe``
     - ALU PE
   * - 53:51
     - ``index``
     - context or register
   * - 50
     - ``half``
     - context half: 0 for bits 31:0, 1 for bits 63:32
   * - 49:48
     - (reserved)
     -
   * - 47:0
     - ``data``
     - payload

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Effect
   * - 0
     - ``NOP``
     - none
   * - 1
     - ``ALU_CTX``
     - writes half ``half`` of context ``index`` of PE ``pe`` from
       ``data[31:0]``
   * - 2
     - ``SFU_CTX``
     - writes SFU context ``index`` from ``data[31:0]``
   * - 3
     - ``RF``
     - writes register ``index`` of PE ``pe`` from ``data[15:0]``
   * - 4
     - ``COEF``
     - writes coefficient entry ``data[21:16]`` (0 to 47) from
       ``data[15:0]``
   * - 5
     - ``PERIOD``
     - ``period`` = ``data[5:0]``
   * - 6
     - ``TAGCFG``
     - ``tag_slot`` = ``data[5:0]``, ``tag_src`` = ``data[8]``,
       ``link_pass`` = ``data[10:9]``
   * - 7
     - ``START``
     - starts the counter (see Schedule counter)
   * - 8
     - ``STOP``
     - stops the counter
   * - 9
     - ``CLRERR``
     - clears the sticky error bits
   * - 10 to 15
     - (reserved)
     - none

``ALU_CTX``, ``SFU_CTX``, ``COEF``, ``PERIOD`` and ``TAGCFG`` words are taken
only while the tile is stopped. One that reaches a running tile is ignored
and sets the tile's write-while-running error bit. ``RF`` words are taken at
any time; where one meets a PE write to the same register file in one
cycle, the configuration word wins.

Edge registers and reset state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every tile output on the west or east edge comes straight from a flop. Every
input on those edges reaches its flop in the same tile stage, through at
most the stage's own small logic: the 3-bit hop decrement and the START and
STOP decode of the configuration bus, and the insert select of the result
bus. The links and buses are therefore one cycle flop to flop across the
channel.

After reset a tile is stopped, every context and coefficient is 0,
``period`` reads 7, ``tag_slot`` and ``tag_src`` are 0, and the tag
register's valid bit is clear. A ``COEF`` word for entry 48 or above is
ignored. While ``res_out_valid`` is low, ``res_out_tag``, ``res_out_word``
and ``res_out_data`` carry no meaning.

Error bits
~~~~~~~~~~

``tile_err[0]`` is the result-bus collision, ``tile_err[1]`` the slot
conflict and ``tile_err[2]`` the write while running. They are sticky and
cleared by reset or ``CLRERR``. A result-bus collision, an ALU context
conflict, a write conflict and a write while running show in ``tile_err``
from the cycle after the event (the output, issue, write or configuration
cycle); a dropped divide, an SFU result clash and an SFU context conflict a
cycle later. ``CLRERR`` clears the bits at the end of the cycle in which it
is in the tile's configuration bus register, and an error raised in that
cycle stays set.

Top
---

Data flows west to east along the south strip and up into the tiles.

Input writer
~~~~~~~~~~~~

A block is a header word marked by ``in_first``, then five words per
subcarrier: H rows 0 to 3 (each four complex Q1.15 entries, entry j in bits
32j + 31:32j, Q above I), then y (the same layout). The header holds the
subcarrier count in bits 7:0 and the noise variance in bits 31:16. The block
ends with ``in_last`` on its last word. Up to 96 subcarriers make up to 481
words.

The writer fills one of two banks. It drops the block and sets the input
framing error bit when the header's count is 0 or over 96, when ``in_last``
comes before or after word 5 * count, or when ``in_first`` comes inside an
open block. In the last case the word with ``in_first`` is taken as the
header of a new block. After reset, and after any error, the writer drops
words until the next ``in_first``. Outside a block, a word without
``in_first`` is dropped without an error. ``in_ready`` is low while both
banks are full or waiting to be fed.

Feeder and feed strip
~~~~~~~~~~~~~~~~~~~~~

The feeder starts a block when its bank is full, the array runs, and the
output buffer has a free row for each of its subcarriers. It reserves those
rows, and the tag of each subcarrier is its reserved row. Per subcarrier it
reads the five words into staging registers, then in slot *s* of the period
presents the feed word of table entry *s*: H row ``ft[s]``, entry ``ft[s]``
of y, and the noise variance. A slot with no subcarrier carries valid = 0.
The period that START opens carries no subcarrier, and the period in which a
waiting block then starts is left to the implementation.
Successive blocks follow with no gap. One plain register per tile carries
the feed along the strip, so tile k sees each word k cycles after tile 0,
in the same tile-local slot.

Collector and output streamer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two output SRAMs form one 256-row circular buffer of 128-bit rows (word
0 of a row in one SRAM, word 1 in the other). The collector writes each
result word from tile 7 into row ``tag``. It records which words of each row
have arrived; a word for a row that is not reserved or that has already
arrived is dropped and counted as an error. A word for a block that has
closed is dropped and counted as an error. Blocks close in the order in
which they started. A block closes when both words of all its rows have
arrived, or when its window has run out. The window counts from the cycle
*t* in which tile 0 is in the last slot of the block's last subcarrier: a
word for the block that tile 7 puts on its result output in cycle *t* +
``window`` or later is refused and counted as an error, and the block closes
once its missing words have been counted. A block's window runs out only
after every earlier block has closed. At closing, each missing word reads as
zero and is counted as an error. A ``WINDOW`` write applies to blocks whose
last subcarrier leaves the feeder after the core takes it. The streamer
sends the rows of closed blocks in order, with ``out_first`` on a block's
first row and ``out_last`` on its last, and frees each row as it is sent.
Collector writes have priority on the SRAM ports; the streamer waits a cycle
where a write takes the port.

Coefficient store and loader
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One 256x64 SRAM holds 16 functions of 16 segments. Row 16f + g holds
segment g of function f: ``c0`` in bits 15:0, ``c1`` in 31:16, ``c2`` in
47:32. The loader copies function f into the coefficient registers of the
tiles in a mask, as 48 ``COEF`` words per tile (or per broadcast when the
mask is all ones).

APB registers and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers live in the ``pclk`` domain. Each command into the core
domain crosses by one four-phase request and acknowledge handshake with its
data held stable, and ``apb_pready`` stays low until the core acknowledges.
Status returns through two-flop synchronizers.

Configuration sender
~~~~~~~~~~~~~~~~~~~~

The top sends one configuration word at a time into tile 0 and waits for
its echo from tile 7, which confirms that the word has reached every tile.
Each tile decrements ``tile`` once, so the echo equals the word sent. An
echo that differs, or none within 16 cycles, sets the echo mismatch error
bit, and the sender goes on with the next word.

Run control
~~~~~~~~~~~

START sends the ``PERIOD`` and ``START`` words to every tile and starts the
feeder in step with tile 0. STOP lets the feeder finish its current block
and start no other; when the collector has closed every started block, the
top sends ``STOP`` to every tile and reports the array stopped. Writes that
change the schedule are refused with ``apb_pslverr`` from STOP's request
until the array is stopped.

Resets
------

Each reset is synchronized in its own domain for both edges, so no port
output changes in mid-cycle. The synchronized reset gates the stream
handshakes or ``apb_pready`` in the same cycle in which it resets the logic
behind them. On release the logic leaves reset first and the port opens a
cycle later. The
``pclk``-domain core-in-reset flag is the core reset synchronized into
``pclk`` by two flops. While it is set, a pending or new core-side access
ends with ``apb_pslverr``, and no new request is raised until the flag has
cleared and the returning acknowledge is low.

Minimum reset lengths:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it must cover
   * - ``rst_n``
     - 24 ``clk`` cycles and 4 ``pclk`` cycles
     - synchronizer, tile reset stage, feed strip, collector, crossing flag
   * - ``presetn``
     - 4 ``pclk`` cycles and 8 ``clk`` cycles
     - synchronizer, handshake request

A core reset alone loses every block in flight and the core side of any
command in flight that it has not yet acknowledged. A command acknowledged
before the reset completes normally with its response, because the response
registers are not reset; an access that ends with ``apb_pslverr`` for that
reason may have written the coefficient store. An APB reset alone clears the
APB registers and drops the request. The core finishes a command that it
had already taken, and it can still take the dropped command in the two
``clk`` cycles after the drop; the host sees no completion of either. The
held command bits have no reset and change only in the cycle that raises a
request, so they survive an APB reset, and the core copies only a command
that was requested and is held stable.

Floorplan
---------

The tile is 46.368 x 139.05 um (width to height 1:3) with its core 0.54 um
inside the die, sized so that cells and taps fill 58% of the core on the
final layout. Its east and west bus and link pins stand at the same heights
on both edges on M4 and M6, and the feed, clock, reset, scan and error pins
lie on the south edge on M5, with the clock pin at its centre. Signals use
M1 to M6; the supply has M1/M2 rails, M5/M6 straps and pins on M6. The
placer places the PEs freely, because fenced regions stacked from the south
cost 22% more wire and 55 ps of slack in trials (run tile-place-1).

The top is 426.384 x 241.11 um: eight tiles in R0 along the north edge with
5.04 um channels, and a 10.08 um routing column at each end that carries
tile 0's west pins and tile 7's east pins down to the strip. The strip sits
below the tiles across a 5 um channel, with the SRAMs upright (their pins
face the logic that uses them): the coefficient store and APB logic at the
west end, the four input SRAMs with the writer and feeder in the west half,
and the two output SRAMs with the collector and streamer under tile 7. The
stream pins lie on the south edge under their SRAMs, in the order the
interface specification gives, and APB, clocks, resets and scan on the west
edge. Top signals use M1 to M7; M8 and M9 carry a supply mesh fed from bumps
on M9, each rail on a 50 um grid with the rails offset by 25 um. No cell
sits in a channel.

Clocking
--------

``clk`` enters on the west edge. An H-tree of LVT buffers on M6 and M7 in
the strip's top row brings it to each tile's clock pin with the same wire
and cells, and each tile builds its own tree below its pin (budget 260 ps).
The strip's registers have a tree of their own that trails the tile pins by
the tile's mean latency, so that registers of both levels see the clock
together, and each SRAM has a buffer fed from its nearest register leaf.
The budgets are 565 ps of insertion before the 5% late derate (280 ps
trunk, 260 ps tile, 25 ps in hand), 595 ps after it, 100 ps of skew across
both levels, and 30 ps between neighbouring tiles' clock pins. The tile's
link hold budget covers that pin imbalance plus the derate of the
neighbour's tree and of the trunk the two tiles do not share, 71 ps in all.
``pclk`` has its own tree at the west end. The measured figures are in the
README and run make-signoff-7.

Sizing and freeze
-----------------

The first synthesis gave 18,968 cells per tile with three ALU PEs and
14,268 with two, against a plan of 26,000, so ``ALU_PES`` is 3 (run
tile-place-1). The RTL was frozen at commit cf967e7, the RTL that the first
sign-off of both levels judged; the README's RTL freeze section lists the
changes since. The kernel mapping document describes the configuration
image: the whole kernel at P = 32, one subcarrier every 32 cycles, as the
plan asks of three ALU PEs.
