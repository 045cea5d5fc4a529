Phasmid-CGRA MMSE kernel
========================

The array equalizes each subcarrier with a 4-layer MMSE solve,
x = (H^H H + sigma^2 I)^-1 H^H y, built on a Cholesky factorization. The
configuration image runs the whole kernel with three ALU PEs per tile at a
period of 32 cycles, so the array takes one subcarrier every 32 cycles, as
the specification asks. The section Period tells how the schedule got
there. The reference model defines the arithmetic bit for bit, and the array
model and the RTL testbench match it on every subcarrier they run.

Algorithm
---------

We factor the Hermitian 9 x 9 matrix [[G, Z^H, I], [Z, 0, 0], [I, 0, 0]] with a
right-looking Cholesky over its first four pivots only. Here G = H^H H +
sigma^2 I and Z = -conj(z) with z = H^H y. Row z then ends as -conj(w) with
w = L^-1 z, and rows e0 to e3 end as the rows of L^-1, so that after the
fourth pivot row e_m, column z holds x_m. We negate Z so that this entry is
x itself and no sign change is left at the end. Every step k does the same
three things:

1. take the pivot d_k, its root L_kk = sqrt(d_k) and the reciprocal 1/L_kk,
2. scale the entries below the pivot, l_a = K_ak / L_kk,
3. update the trailing entries, K_ab = K_ab - l_a conj(l_b).

Only the entries that later steps read are kept: the lower triangle of the G
block, row z against the G columns, and rows e against the G columns and
against column z. Step k updates 15, 14, 11 and 6 values for k = 0 to 3 and
creates 8, 6, 4 and 2 new values in row e_k.

We use this form instead of a back substitution at the end because the back
substitution reads the first column of L last, about 180 cycles after it is
formed, and every value that lives that long must be copied several times.

An update is formed in two parts. A delta, -l_a conj(l_b), is rounded once to
the entry's format, and the delta is then added to the entry with 16-bit
saturation, or becomes the entry where the row is new. The diagonal entry of
the next pivot column is the exception: the next pivot is that entry at 2^15
less the square of its scaled value, rounded once, because it lies on the
critical path and a separate addition would cost six cycles per step.

Number formats
--------------

The inputs use the headroom of the interface specification, section Input
headroom. Every product is exact in the 32-bit accumulator.

.. list-table::
   :header-rows: 1

   * - Value
     - Format
     - Range covered
     - How it is formed
   * - H, y
     - Q1.15
     - [-0.5, 0.5)
     - input
   * - sigma^2
     - Q1.15
     - [2^-12, 0.5)
     - input
   * - G (sigma^2 on the diagonal), Z = -conj(z)
     - Q3.13
     - G_ii < 2.5, other entries < 2
     - 8 products with ``psh`` 2, sigma^2 by ``ACA`` with ``psh`` 2, ``osh`` 15
   * - pivot d_k
     - Q3.13
     - [0, 2.5)
     - Gram diagonal, or the next-pivot accumulation
   * - L_kk
     - Q2.14
     - [0, 1.59)
     - ``SQRT`` of d_k
   * - 1/L_kk
     - Q7.9
     - up to 64 (L_kk >= 2^-6 follows from sigma^2 >= 2^-12)
     - ``DIV`` with A = 1, B = L_kk, ``ds`` 23
   * - l (scaled G and Z entries)
     - Q2.14
     - abs(L_ik) <= sqrt(G_ii) < 1.59, abs(w_k) <= norm(y) < 1.42
     - K times 1/L_kk taken twice, ``osh`` 9
   * - rows e against G columns
     - Q8.8
     - up to 101
     - delta of Q7.9 and Q2.14 products with ``osh`` 15, then ``ADD``
   * - scaled rows e (rows of L^-1)
     - Q7.9
     - up to 64
     - as l; the new row e_k is (1/L_kk, 0)
   * - rows e against column z, and x
     - Q3.13
     - [-4, 4)
     - delta with ``osh`` 10, then ``ADD``

A scaled value is the product of K and 1/L_kk taken twice and shifted by 9,
which is the product rounded once to the 8-bit shift. The image forms it as
one ``MUL`` with ``osh`` 8, which gives the same value for every operand
pair, so the pivot tile sends one scaled value a slot.

Edge cases have defined results because every step is one of the
specification's operators:

- A pivot that is zero, or made negative by rounding, has root 0, and the
  divide by zero gives 1/L = 32767, just under 64. The column then scales to
  saturated values instead of faulting.
- All writes saturate to 16 bits, so inputs outside the agreed headroom give
  saturated but bit-exact results.

For example, H = 0.25 I and sigma^2 = 2^-12 give x = y / 0.2510, and
y = (0.0625, -0.03125) comes out as (2040, -1020), that is (0.2490,
-0.1245).

Accuracy
--------

We compared the fixed-point kernel with a floating-point solve over 1000
random channels: every I and Q of H uniform over the full input range,
QPSK symbols of 0.125 per component, sigma^2 log-uniform in [2^-12, 2^-4]
and y quantized to Q1.15. The command and its output:

.. code-block:: text

   $ python3 -m model.mmse_ref
   cond(G) <= 100   cases   835  median     8.4  p99    53.5  max    158.4 LSB  error power  -42.6 dB
   cond(G) <= 1000  cases   993  median     9.9  p99   161.2  max    783.2 LSB  error power  -34.1 dB
   all              cases  1000  median     9.9  p99   253.1  max   1368.0 LSB  error power  -30.9 dB

The error is in LSB of Q3.13, and the error power is relative to the power of
the floating-point x. The test suite checks the first line on 300 channels:
error power below -40 dB, 99th percentile below 80 LSB and largest error
below 256 LSB. Most of the error comes from rounding G and z to Q3.13, which
the inverse then amplifies, so it grows with the condition number.

Mapping
-------

Each step's pivot tile takes the square root and the reciprocal and then
streams its scaled column east. One PE of the pivot tile holds the column's
entries as (I, Q) pairs in adjacent registers, in the order of
``COLUMN_ROWS``, and sends one scaled value a slot by ``MUL`` with ``osh`` 8
against the reciprocal in the SFU's result register. The rows, the scaled
values of the rows that later columns update, go out on lane 0, and the new
row e_k follows as 256 times the reciprocal and then a zero. The heads, the
scaled values of the later pivot columns, go out one column at a time, each
shortly before the rows that need it. A tile that updates column b needs
that column's head for the whole pass of the rows, so its east neighbour
copies the head from a lane onto its westbound pair, where it arrives eight
slots later and stays. Two PEs then read each row pair (l.I, l.Q) from
lane 0 against the held pair. ``MSU`` with the pair as (h.I, h.Q) gives the
real delta, and ``MACN`` with the pair as (h.Q, h.I) the imaginary delta,
each in groups of two terms, one group a row. A diagonal delta is one
``MSU`` of the held pair against itself.

The sums that the next stream sends must end up as pairs in the sending PE.
A delta window with ``d_step`` 1 writes every other register, and so does an
``ACA`` in groups of two terms with ``osh`` 15, which over a (K, D) pair in
adjacent registers gives sat16(K + D) exactly. The real deltas of a column
therefore land in the odd registers of one PE and the imaginary deltas in
those of another, next to the old entries in the even registers, and the
two folds write the real and imaginary sums into alternate registers of the
sender. A new row's delta is paired with a register that holds a zero
constant.

Two more places hold a value without a register. A tile whose SFU has no
pivot to take can use it as a keep: an op writes SFU operand A, and a
``POLY`` with identity coefficients (for segment s, c0 = 4096 s with s taken
as a signed 4-bit number, c1 = 4096, c2 = 0) copies A exactly into the
result register R, which all three PEs read until the next SFU result. A
value written into A in the feed period and copied at tau 68 can so be read
until about tau 100 with no ALU op at all. The image loads these
coefficients into every tile with ``COEF`` words. The result staging lanes
hold their values too, so the imaginary step-3 fold of tile 7 writes x.Q
straight into them.

The tiles have these roles:

.. list-table::
   :header-rows: 1

   * - Tile
     - Role
   * - 0
     - Gram values for other tiles: column 1's rows 2, 3 and z for tile 2,
       on lane 0 at tau 57 to 62 when tile 2 takes them; Gz0 for
       tile 1 on lane 1; Gz3.Q for tile 5, kept once and on lane 0 at tau
       106
   * - 1
     - column 0: its Gram values, pivot 0 and stream 0
   * - 2
     - column 1: step 0 update, pivot 1 and stream 1
   * - 3
     - column 2: steps 0 and 1, pivot 2 and stream 2; holds column 1's head
       for tile 2
   * - 4
     - column 2's Gram values for tile 3, kept once and sent west onto its
       pair; row e0's step-0 delta of column 2; column z's step-2 deltas,
       sent east; holds column 2's heads for tile 3
   * - 5
     - column 3, steps 0 and 1, with its own Gram values (Gz3.I kept in the
       SFU); sends the step-1 sums and the next pivot's diagonal entry to
       tile 6; holds column z's step-2 head for tile 4
   * - 6
     - pivot 3, column 3's step 2 and stream 3; column z's step-1 and
       step-3 deltas; holds column 3's heads for tile 5
   * - 7
     - column z: step 0 (kept in the SFU), the folds of steps 1 to 3 and the
       result words; holds column z's step-1 and step-3 heads and column
       3's step-2 head for tile 6

The pivot chain sets the timing. The next pivot needs the head of its
column, which leaves the pivot tile seven slots after the reciprocal, so a
step takes at least 43 cycles, while at P = 32 a value can be read for at
most 37 cycles after the op that writes it issues. Every entry carried from
one step to the next therefore needs its fold placed late in that window or
a copy, and the slots below were chosen so that most folds land late
enough (run records kernel-map-6, kernel-map-10 and kernel-map-13). In
subcarrier time (tile-local slots counted from the subcarrier's first feed
slot):

.. list-table:: Stream timing, P = 32
   :header-rows: 1

   * - Step
     - Pivot tile
     - Square root issued
     - First head on lane 1
     - First row on lane 0
   * - 0
     - 1
     - 14
     - 50
     - 64
   * - 1
     - 2
     - 57
     - 94
     - 109
   * - 2
     - 3
     - 105
     - 142
     - 156
   * - 3
     - 6
     - 151
     - 187
     - none

The rows of stream k are, in order, rows k+2 to 3, z and e_0 to e_k for
k = 0 to 2. Stream 3's rows e0 to e3 never leave tile 6, whose sender
holds them for the column z step-3 windows of its own PEs. Each column
updates a contiguous run of rows, so one window of each part covers a
column's whole step. The feed table repeats rows 0 to 3 (ft[s] = s mod 4),
so a Gram window of 8 slots that starts on a multiple of 4 with index step
3 walks rows 0 to 3 on the I lanes and then on the Q lanes.

Every Gram value is formed in tau 0 to 37, but step 0's deltas land from
tau 71, later than such a value can be read. The 14 Gram values that step 0
folds therefore reach their folds in one of these ways:

- Tile 0 forms column 1's values as late as the feed allows, and they pass
  on lane 0 at tau 57 to 62, when tile 2 takes them into the even registers
  of its fold PEs.
- Tile 4 forms column 2's values, keeps them once and sends them west at
  tau 77 onto tile 3's held pair, from which tile 3's step-0 folds read them
  at tau 85 to 87.
- Tile 5 forms G33 and folds it with the square of the passing head at tau
  67. Gz3.I goes into tile 5's SFU and is read from R at tau 97. Gz3.Q is
  formed and kept in tile 0 and reaches tile 5's fold on lane 0 at tau
  106.

Some other placements need a word of explanation:

- Tile 4's step-2 deltas of column z pass on lane 0 in the slot in which
  l0:z.Q passes a period earlier, so tile 5 takes row z of stream 0 from the
  heads on lane 1 into registers and its step-0 windows read it there.
- Tile 6 keeps column z's step-1 deltas in free entries and sends them to
  tile 7 at tau 122 to 126, so that tile 7's step-1 sums can still be read
  when the step-2 deltas pass at tau 164 to 168.
- Tile 7 forms column z's step 0 as two single products against 1/L00 and
  keeps both parts in its SFU, one after the other, until the step-1 folds
  at tau 128 and 131. Its step-2 folds are ``ADD`` windows over the passing
  deltas. The imaginary one starts a slot early and writes junk that the
  next slot replaces, so that it steps through every second entry. The real
  one cannot, because D1:e1z.I lands in the same register file in that
  cycle, so it reads K1 and D1 two entries apart in four slots. The step-2
  sums must live past one period, and each is copied once into the file of
  its step-3 fold.

Every value in a register file is written again within the 32 cycles before
it is last read, and no lane slot carries two values that a later tile
needs. ``map_builder.Builder.check`` holds the schedule to this: the
schedule records every value that it writes and reads by name (the SFU's A
and R and the staging lanes included), and the check reports any read that
would see another value. The image uses these resources, as
``mmse_map.resources`` counts them from the configuration words (the
register counts leave out the zero constants, which only configuration
words write):

.. list-table:: Full image per tile, P = 32
   :header-rows: 1

   * - Tile
     - ALU slots
     - ALU contexts
     - Register entries
     - SFU contexts
   * - 0
     - 82
     - 19
     - 10
     - 0
   * - 1
     - 83
     - 19
     - 15
     - 2
   * - 2
     - 76
     - 17
     - 22
     - 2
   * - 3
     - 74
     - 22
     - 22
     - 2
   * - 4
     - 74
     - 24
     - 16
     - 0
   * - 5
     - 60
     - 22
     - 21
     - 1
   * - 6
     - 80
     - 23
     - 22
     - 2
   * - 7
     - 53
     - 23
     - 20
     - 2

That is 582 of the 768 ALU slots and 169 of the 192 contexts. Tile 4 uses
all 24 of its contexts, and tiles 6 and 7 all but one.

The tag follows the data. Tile 0 loads its tag register from the feed in
slot 4, and tile t loads its own from the eastbound link 30 t slots later in
subcarrier time, so tile 7 holds the subcarrier's tag from tau 215 to 246.
Each output row holds x0 to x3 as the interface specification lays out
entries. The step-3 folds of tile 7 run from tau 201 (real parts, into
registers) and 209 (imaginary parts, straight into staging indices 1 to
5).
A ``MAC`` in groups of two, each x.I taken twice and halved, writes the real
parts of x0 to x2 into staging indices 0, 2 and 4 (word bit and lane) in
the odd slots 209 to 213, which also replaces the junk that the imaginary fold leaves in its even
slots. Two single moves at tau 214 write x3. Lane 3 is written exactly once
per word, last: x1.Q at tau 211 stages word 0 and x3.Q at tau 214 stages
word 1. From tile 0's slot 0 of a subcarrier, word 0 leaves tile 7 after 225
cycles and word 1 three cycles later. A bubble in the feed gives no result
words, because tile 0 then loads a clear valid bit.

Period
------

The kernel needs about 580 ALU slots, which fit the 768 of the array at
P = 32 with room to spare. Slots were never the limit. What made 32 hard
is the length of a pivot step against the life of a value. A step takes at
least 43 cycles from one square root to the next, while a value can be
read for at most 37 cycles after the op that writes it issues. Every entry
carried from one step to the next therefore needs its fold late in that
window or a copy, and so do the 14 Gram values that step 0 folds, which
are formed in the feed period and wanted from tau 71. Each copy costs a
slot, usually a context and a register, and the tiles near the end of the
chain carry the most of them.

The first mapping ran at P = 64 and did not compress. A retiming for 32
failed on three counts (the Gram values' life, four operations for three
PEs in every pivot tile, and column z's held pair wanted by two steps), so
the work needed a new division among the tiles (run record kernel-map-6).
The single-operation forms found then (the one-PE ``MUL`` send, column z's
step-0 delta against 1/L00, the diagonal delta from the held pair) and the
step timing solved exactly at P = 48 gave the P = 48 image (kernel-map-8
and kernel-map-9). With those building blocks, four placements of the
kernel-map-6 division at P = 32 fitted tiles 0 to 4 and came out one
context or one register short in tiles 5 to 7 (kernel-map-10).

Two changes closed the gap. The SFUs of tiles 5 and 7 keep values
(section Mapping), which took Gz3.I and column z's step 0 off the register
files and the lanes and let tiles 5 and 6 fit with column 3's first two
steps in tile 5 and pivot 3 in tile 6 (kernel-map-12). Tile 7 then still
ran out of register entries in two placements, until its imaginary step-3
fold wrote x.Q straight into the result staging lanes and its real step-2
fold took a form without a junk write, which freed the one register file
write port that bound (kernel-map-13). The square roots issue at 14, 57,
105 and 151, the timing of kernel-map-10.

History
-------

.. list-table::
   :header-rows: 1

   * - Mapping
     - Count that failed
     - Change that followed
   * - First, context store
     - 142 contexts against 192, and the updates of step 0 alone filled all
       24 contexts of a tile, because each accumulated value took a context.
       With two ALU PEs the array has 128.
     - Accumulate groups (ALU context bits 53:52). A ``MAC``, ``MSU`` or
       ``ACA`` context restarts and writes out every 2, 4 or 8 terms.
   * - Second, ALU slots
     - Tile 5 needed 128 of 96 ALU slots and about 32 of 24 contexts. Of the
       601 slots of the array, 99 forwarded values from tile to tile.
     - Eastbound pass-through (``TAGCFG`` ``link_pass``). A lane that no PE
       writes takes the west neighbour's lane.
   * - Third, held operand pair
     - One pass of the rows against the held pair gave only the real or the
       imaginary part of an update, and the column-3 tile needed about 124
       of 96 ALU slots.
     - ``MACN`` and ``MSUN`` (operations 14 and 15), which negate every
       second term, so that two PEs form both parts in one pass.
   * - Fourth, full kernel
     - Mapped at P = 64 and bit-exact. At P = 48 a lane slot clash between
       tiles 6 and 7; at P = 32 the limits in the section Period.
     - Retiming at P = 32.
   * - Fifth, retiming at P = 32
     - Gram values read until tau 68 against deltas from tau 69, four
       operations for three PEs in two slots of every pivot tile, and 9
       slots of column z's held pair wanted where 5 are free.
     - A new division of the work.
   * - Sixth, new divisions at P = 32
     - Two divisions overload a held pair. A third keeps the held pairs and
       PEs within bounds but breaks lane values in every one of 49,152
       orders and lane choices, until column 3's step-0 diagonal comes
       from its held pair. That leaves a candidate timing.
     - None yet. The full schedule on the candidate timing is not built, and
       the throughput target stands open at 64 cycles.
   * - Seventh, P = 48 with three ALU PEs
     - Every step starts at nearly the same phase, so the held pairs of
       tiles 3, 4 and 6 are wanted by two steps at once. Heads sent on their
       own and column z's first two steps moved give step timings that pass
       the held pairs and lanes, but the step-1 folds of tile 3 find no
       free PE.
     - The timing conditions solved exactly (eighth).
   * - Eighth, P = 48 step timing solved exactly
     - With streams 1 to 3 sent from two PEs, no timing exists in the
       searched ranges, because the pivot tiles' PEs and the held pairs
       bind together. One of
       kernel-map-7's three searches had ranges that closed tile 3's fold
       window by construction.
     - Every stream sent by ``MUL`` from one PE, which gives timings for
       every first slot from 14 to 20.
   * - Ninth, P = 48 schedule
     - Mapped at P = 48 and bit-exact on the timing with square roots at 14,
       58, 104 and 151. Tile 0 needs 112 of the 96 ALU slots that P = 32
       offers.
     - Retiming for P = 32 with the new building blocks (tenth).
   * - Tenth, P = 32 with the P = 48 building blocks
     - Four placements of the kernel-map-6 division. Tiles 0 to 4 fit, and
       every arrangement of tiles 5 to 7 is one context or one register
       short, the closest by one context in tile 7.
     - The SFU as a keep register (twelfth).
   * - Eleventh, P = 48 with two ALU PEs
     - Counted form by form, the kernel needs about 436 ALU slots and 88
       contexts, within the 768 and 128 of two PEs. No step timing exists
       in kernel-map-8's division, because tiles 3 and 5 must issue their
       pivot's operands while both PEs run their own column's previous
       deltas, nor in 8,764 other divisions searched.
     - None. The two-PE configuration stays unmapped.
   * - Twelfth, P = 32 with SFU keeps
     - Gz3.I and column z's step 0 kept in SFUs, tiles 0 to 6 placed and
       bit-exact. Tile 7's register files overflow in two placements, by 4
       entry-slots at best.
     - Staging lanes as the home of x.Q (thirteenth).
   * - Thirteenth, P = 32 schedule
     - Mapped at P = 32 and bit-exact, latency 225. One register file
       write port in tile 7 bound until the real step-2 fold lost its junk
       write.
     - None needed for throughput.
   * - Fourteenth, P = 48 with two ALU PEs, pivot tiles without column work
     - The pivot operands leave every conflict, but the delta passes of
       successive steps fall in the same slots of the period and need both
       PEs of their tile, so fourteen divisions have no step timing and two
       are undecided.
     - None. The two-PE configuration stays unmapped.
   * - Fifteenth, P = 48 with two ALU PEs, stretched steps
     - Longer steps part the passes of successive steps in a column tile,
       but the pivot 3 tile, which runs column 3's last step, holds that
       step under one period, the tile of pivot 2 and column 2 needs 578 of
       its 528 register-slots once every step takes 52 cycles, and no
       division fits 16 contexts in every tile.
     - None. The two-PE configuration stays unmapped.
   * - Sixteenth, P = 48 with two ALU PEs, relaxed timing
     - With the Gram work left out, moves of carried entries free, 16-slot
       windows split and passes allowed on their own pivot tile, a tile
       with a 16-slot window beside two delta passes still has no timing.
       Three of 15,031 divisions avoid that and then fail 16 contexts a tile.
     - None. The two-PE configuration stays unmapped.
   * - Seventeenth, P = 48 with two ALU PEs, step-oriented division
     - No tile runs passes of two steps, so each step takes a pivot tile
       and a pass tile and the chain fills the array. The step timing
       passes without the Gram windows, but the tile of pivot 3 needs 17
       contexts, and with the Gram windows placed the pass tiles have no PE
       slots and the pivot tiles no contexts for them.
     - None. The two-PE configuration stays unmapped.

With two ALU PEs the array has 128 contexts, fewer than the 169 that this
schedule uses. The Gram values alone need 36 of them, because every
imaginary part and every diagonal takes two contexts of its own, and with
the cheapest forms found the whole kernel counts about 88 before any moves
between tiles. The step timing has no solution with two PEs in the division
of the P = 48 schedule or in the 8,764 other divisions that we searched (run
record kernel-map-11). Pivot tiles that do no column work take that conflict
away, but then the delta passes of successive steps fall in nearly the same
slots of the period, since a step takes about one period, and two PEs cannot
take them beside the Gram windows in any of fourteen such divisions, with
two more undecided (run record kernel-map-14). Stretching the steps parts
those passes, but it lengthens the life of every carried entry, so the tile
that holds a pivot beside a column with two steps runs out of register
entries, and a pivot tile that runs its column's last step can hold that
step under one period again (run record kernel-map-15). Leaving out every
Gram window and freeing every move between tiles does not change that. A
tile that holds a stream's ``MUL`` or a column's 16-slot feed fold beside two
delta passes has no timing, and the few divisions that avoid such tiles run
more passes from registers and need more than 16 contexts in a tile (run
record kernel-map-16). A division by step instead of by column parts the
passes of successive steps, but every step then needs a pivot tile and a
pass tile, every column's deltas must travel to the tile that holds it, the
pivot tiles, which also take the head copies and the columns' folds, run out
of contexts, and the pass tiles have no PE slots left for the Gram windows
(run record kernel-map-17). That configuration is not mapped.

Model interface
---------------

.. list-table::
   :header-rows: 1

   * - Call
     - Returns
   * - ``mmse_map.build_image(alu_pes)``
     - ``Image`` with ``words``, ``start_word``, ``feed_table``, ``period``,
       ``latency`` and ``reference``; two ALU PEs raise ``ValueError``
   * - ``mmse_map.builder()``
     - the ``map_builder.Builder`` with every placed context and every value
       written and read
   * - ``mmse_map.run(image, subcarriers)``
     - x per tag from the array model, and its ``RunResult``
   * - ``mmse_ref.equalize(H, y, sigma2, trace)``
     - x in Q3.13, bit-exact with the arithmetic above; ``trace`` collects
       every intermediate value by name
   * - ``mmse_map.resources(image)``
     - per tile, the ALU slots and contexts, SFU contexts, busy slots,
       ``POLY`` issues and results, register entries and link lanes
       written, and any clash of issue slots, write ports, the divide unit
       or two SFU results in one slot
   * - ``phasmid_array.Array(alu_pes).run(config, feed, cycles)``
     - result words on tile 7's ``res_out`` and the error bits

``python3 -m pytest tests/test_model.py`` checks the operators, ``MACN`` and
``MSUN``, accumulate groups of 2, 4 and 8 terms (restart, write-out, stepped
destination and a window cut at P - 1), the 10-bit immediate, the link
cases, a result-bus collision, the kernel image bit for bit against the
reference on 45 subcarriers (including inputs beyond the headroom, a zero
pivot, a zero channel and feed bubbles) with its latency and period, the
placement check on the image and on a late read and a stray lane write, the
resource counts with four deliberate clashes (ALU issue, divide unit, SFU
issue and SFU result), the identity ``POLY`` over every input, the three
single-operation
forms above against the reference on edge and random values, and the
floating-point bound above.
