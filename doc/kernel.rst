Phasmid-CGRA MMSE kernel
========================

The array equalizes each subcarrier with a 4-layer MMSE solve,
x = (H^H H + sigma^2 I)^-1 H^H y, built on a Cholesky factorization. The
configuration image runs the whole kernel with three ALU PEs per tile at a
period of 48 cycles, so the array takes one subcarrier every 48 cycles. The
plan's 32 cycles is not reached, and the section Period says what stands in
the way. The reference model defines the arithmetic bit for bit, and the array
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

For example, H = 0.25 I and sigma^2 = 2^-12 give x = y / 0.2539, and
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

The tiles have these roles:

.. list-table::
   :header-rows: 1

   * - Tile
     - Role
   * - 0
     - Gram values of columns 1 and 2 for tiles 2 and 3, sent on lane 0 in
       the slots in which those tiles take them
   * - 1
     - column 0: its Gram values, pivot 0 and stream 0
   * - 2
     - column 1: step 0 update, pivot 1 and stream 1
   * - 3
     - column 2: steps 0 and 1, pivot 2 and stream 2; holds column 1's head
       for tile 2
   * - 4
     - column 3, steps 0 and 1, with its own Gram values; sends the sums and
       the next pivot's diagonal entry to tile 5; holds column 2's heads for
       tile 3
   * - 5
     - column 3, step 2, pivot 3 and stream 3; column z, step 1, sent east
       on both lanes; holds column 3's heads for tile 4
   * - 6
     - column z: step 0, the step-1 fold, step 2 with its sums sent to
       tile 7, and the step-3 deltas; holds column z's step-1 head and column 3's step-2 head
       for tile 5
   * - 7
     - column z: the step-3 fold and the result words; holds column z's
       step-2 and step-3 heads for tile 6

The pivot chain sets the timing. The next pivot needs the head of its
column, which leaves the pivot tile seven slots after the reciprocal, so a
step takes at least 44 cycles. At P = 48 a value can be read for at most 53
cycles after the op that writes it issues, so every step starts at nearly
the same phase of the period, and the slots below are those of an exact
solution of the step timing conditions (run record kernel-map-8). In
subcarrier time (tile-local slots counted from the subcarrier's first feed
slot):

.. list-table:: Stream timing, P = 48
   :header-rows: 1

   * - Step
     - Pivot tile
     - Square root issued
     - First head (lane)
     - First row on lane 0
   * - 0
     - 1
     - 14
     - 51 (1)
     - 73
   * - 1
     - 2
     - 58
     - 97 (0)
     - 112
   * - 2
     - 3
     - 104
     - 142 (0)
     - 151
   * - 3
     - 5
     - 151
     - none
     - 210

The heads that the captures take reach the lanes at these slots:

.. list-table::
   :header-rows: 1

   * - Step
     - Column, slot and lane
   * - 0
     - 1 at 61 (0), 2 at 65 (1), 3 at 67 (1), z at 71 (1)
   * - 1
     - 2 at 97 (0, the first head), 3 at 102 (1), z at 106 (1)
   * - 2
     - 3 at 142 (0, the first head), z at 144 (1)
   * - 3
     - z at 199 (1)

The rows of stream k are, in order, rows k+2 to 3, z and e_0 to e_k for
k = 0 to 2, and e_0 to e_3 for step 3. Each column updates a contiguous run
of them, so one window of each part covers a column's whole step. The feed
table repeats rows 0 to 3 (ft[s] = s mod 4), so a Gram window of 8 slots
that starts on a multiple of 4 with index step 3 walks rows 0 to 3 on the I
lanes and then on the Q lanes.

Some placements need a word of explanation:

- Tiles 2 and 3 use their Gram values at tau 81 to 94, later than a value
  written in the feed period can still be read. Tile 0 forms them in the
  feed period and sends them on lane 0, with the I and Q parts in alternate
  slots. Tile 2 takes them with a ``MOV`` into the even registers of its two
  fold PEs, and the odd registers take junk that the delta windows overwrite
  before the folds read them. Tile 3's step-0 fold is an ``ADD`` that reads
  them straight from the lane.
- Tile 3's step-1 fold is split into two windows for each part. The next
  subcarrier's step-0 deltas land in the same odd registers from tau 130,
  and a single window would need the PEs on which the step-0 windows run.
- Tile 4 forms the diagonal of column 3 on its own PE, from two diagonal
  deltas, and sends it to tile 5 at tau 141 for the next pivot. It sends
  the sums of rows z and e0 twice each and that of e1 once, so that tile 5
  takes all three with one ``MOV`` into every other register.
- Column z's step 0 needs no held pair, because the new row e0 is
  (1/L00, 0). Tile 6 takes the z head into registers and forms the two
  deltas with ``MSU`` and ``MUL`` against 1/L00 as it passes on lane 0.
- Tile 6 folds the step-1 deltas from tile 5 as they pass, and tile 7 folds
  the step-3 deltas as they arrive. Such a fold reads each entry twice, and
  the even slot writes a sum with whatever the lane holds in that slot,
  which the odd slot overwrites one cycle later. The step-2 sums go from
  tile 6 to tile 7 between the two.

Every value in a register file is written again within the 48 cycles before
it is last read, and no lane slot carries two values that a later tile
needs. ``map_builder.Builder.check`` holds the schedule to this: the
schedule records every value that it writes and reads by name, and the
check reports any read that would see another value. The image uses these
resources, as ``mmse_map.resources`` counts them from the configuration
words (the register counts leave out the zero constants, which only
configuration words write):

.. list-table:: Full image per tile, P = 48
   :header-rows: 1

   * - Tile
     - ALU slots
     - ALU contexts
     - Register entries
     - SFU contexts
   * - 0
     - 112
     - 22
     - 12
     - 0
   * - 1
     - 93
     - 23
     - 8
     - 2
   * - 2
     - 61
     - 16
     - 22
     - 2
   * - 3
     - 76
     - 22
     - 22
     - 2
   * - 4
     - 67
     - 19
     - 16
     - 0
   * - 5
     - 69
     - 18
     - 22
     - 2
   * - 6
     - 50
     - 14
     - 14
     - 0
   * - 7
     - 42
     - 8
     - 14
     - 0

That is 570 of the 1152 ALU slots and 142 of the 192 contexts.

The tag follows the data. Tile 0 loads its tag register from the feed in
slot 4, and tile t loads its own from the eastbound link 30 t slots later in
subcarrier time, so tile 7 holds the subcarrier's tag from slot 214 until
after its second result word. Each output row holds x0 to x3 as the
interface specification lays out entries. Tile 7 writes the real parts to
staging indices 0, 2, 4 and 6 and the imaginary parts a slot later to 1, 3,
5 and 7, each x value taken twice in a group of two and halved, so that only
the odd slots write. From tile 0's slot 0 of a subcarrier, word 0 leaves
tile 7 after 242 cycles and word 1 four cycles later. A bubble in the feed
gives no result words, because tile 0 then loads a clear valid bit.

Period
------

The kernel needs about 570 ALU slots, which fit the 768 of the array at
P = 32 with room to spare, but the image reaches only 48. The first mapping
ran at P = 64, and its schedule did not compress to 48. A search of its step
timings at P = 48 found timings only with 62 to 80 cycles between
successive streams, against the 53 cycles for which a value can be read at
that period. The reason is the phase of the steps (run record
kernel-map-7). A step takes at least 44 cycles and, without copies, at most
53, so every step starts within 9 slots of the same phase of the period, and
a tile that holds heads of two steps needs them at nearly the same slots.

Four changes made room. Each head is sent on its own shortly before its
column's rows, which shortens the holdings. Column z's step 0 is formed by
``MSU`` and ``MUL`` against 1/L00, and its step 1 runs on tile 5's held pair.
Every stream is sent by ``MUL`` with ``osh`` 8 from one PE, which frees the
PEs of the pivot tiles. With these, the step timing conditions solved
exactly have timings for every first square root slot from 14 to 20 (run
record kernel-map-8), and the schedule above is built on one of them (run
record kernel-map-9). While streams 1 to 3 were sent from two PEs, the same
conditions held no timing in the searched ranges.

At P = 32 more would have to change. Tile 0 needs 112 ALU slots in the
P = 48 schedule against the 96 of that period, so part of its Gram work must
move to other tiles, and all eight tiles are already in use. A value can be
read for at most 37 cycles after the op that writes it issues, while a pivot
step takes at least 44, so every entry carried from one step to the next
needs its fold placed late in that window or a copy. Register file capacity
is not the limit. The P = 64 schedule kept 2538 entry cycles of live values
per subcarrier, against 6144 that the array offers per period at P = 32.

We retimed the building blocks of the P = 64 schedule for P = 32, with the
square roots issued at 14, 58, 102 and 146 (the 44-cycle chain) and each
stream's rows 11 slots after its first head, the earliest slot at which
every consumer holds its head. We worked the slots out with a scratch
script, which is not kept, and stopped before writing a schedule, because
three counts already fail:

- A Gram window must lie within the first period, so its value can be read
  until tau 68 at the latest, while the first delta of step 0 is readable
  from tau 69. Each of the 14 Gram values that step 0 folds in needs a copy.
- In the pivot tile of step b, the two delta windows of stream b - 1 and the
  I and Q parts of stream b's rows all issue in the slots 10 and 11 after
  that step's square root, which is four operations for three PEs in every
  pivot tile. Sending each stream's rows a few slots later than the one
  before separates them, but it delays every delta.
- Tile 6 holds column z's heads for 5, 7, 9 and 9 slots in the four steps,
  from the capture's arrival to the end of the window. The first three steps
  leave free only the slots 6 to 10, 18 to 20 and 30 to 0, and the last
  step needs 9 in a row, so column z's deltas need the held pair of a second
  tile.

Tile 7 has no east neighbour and so no held pair, and every other tile
already had a role. A schedule at P = 32 therefore needs a new division of
the work among the tiles (column z's deltas over two tiles with held pairs,
the Gram work spread over tiles with free slots in the first period, and
each stream's rows later against the previous one's), not a retiming.

We then designed new divisions for P = 32 and searched their step timings
before writing a schedule (run record kernel-map-6). The single-operation
forms that the P = 48 schedule now uses came from that work: the one-PE
``MUL`` send, column z's step-0 delta as two operations against 1/L00, and
the diagonal delta as one ``MSU`` of the held pair against itself. With a
single Gram tile, pivots in tiles 1, 2, 3 and 5, column 3's first two steps
in tile 4, column z's steps 1 to 3 on the held pairs of tiles 5 and 6, and
column 3's step-0 diagonal from tile 4's pair, the search finds a timing
that keeps every held pair free of overlaps, every tile's fixed-slot
operations within three PEs and both eastbound lanes clear. Its square roots
issue at 14, 57, 105 and 151. It is a candidate, not a schedule, because the
Gram windows, folds, copies, register entries, contexts, column z's
transport to tile 7 and the result words are not yet placed on it. The other
divisions we tried overload a held pair or the lanes.

With the building blocks of the P = 48 schedule we placed that division
again at P = 32, four times (run record kernel-map-10). Tiles 0 to 4 and
tile 5's column-3 work were placed and match the reference value for value
in the array model, but every arrangement of tiles 5 to 7 came out one
context or one register short. Every Gram value lands by tau 37 and can be
read until 68, while the step-0 deltas land from 71, so all 14 Gram values
that step 0 folds need a keep or a send timed to their fold, and tile 0 can
form exactly one value beyond its own columns' work. In the closest
arrangement, Gz3.I formed in tile 7 and passed west over two held pairs
lets tiles 5 and 6 fit together, and tile 7 then counts about 25 contexts
of 24. Tiles 6 and 7 and the result words were never placed at P = 32.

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
     - None yet. The throughput target stands open at 48 cycles.
   * - Eleventh, P = 48 with two ALU PEs
     - Counted form by form, the kernel needs about 436 ALU slots and 88
       contexts, within the 768 and 128 of two PEs. No step timing exists
       in kernel-map-8's division, because tiles 3 and 5 must issue their
       pivot's operands while both PEs run their own column's previous
       deltas, nor in 8,764 other divisions searched.
     - None. The two-PE configuration stays unmapped.

With two ALU PEs the array has 128 contexts, fewer than the 142 that this
schedule uses. The Gram values alone need 36 of them, because every
imaginary part and every diagonal takes two contexts of its own, and with
the cheapest forms found the whole kernel counts about 88 before any moves
between tiles. The step timing has no solution with two PEs in the division
of this schedule or in the 8,764 other divisions that we searched (run
record kernel-map-11), so that configuration is not mapped.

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
     - per tile, the ALU slots and contexts, SFU contexts and busy slots,
       register entries and link lanes written, and any clash of issue slots,
       write ports or the divide unit
   * - ``phasmid_array.Array(alu_pes).run(config, feed, cycles)``
     - result words on tile 7's ``res_out`` and the error bits

``python3 -m pytest tests/test_model.py`` checks the operators, ``MACN`` and
``MSUN``, accumulate groups of 2, 4 and 8 terms (restart, write-out, stepped
destination and a window cut at P - 1), the 10-bit immediate, the link
cases, a result-bus collision, the kernel image bit for bit against the
reference on 45 subcarriers (including inputs beyond the headroom, a zero
pivot, a zero channel and feed bubbles) with its latency and period, the
placement check on the image and on a late read and a stray lane write, the
resource counts with two deliberate clashes, the three single-operation
forms above against the reference on edge and random values, and the
floating-point bound above.
