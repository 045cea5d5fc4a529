Phasmid-CGRA MMSE kernel
========================

The array equalizes each subcarrier with a 4-layer MMSE solve,
x = (H^H H + sigma^2 I)^-1 H^H y, built on a Cholesky factorization. The
configuration image runs the whole kernel with three ALU PEs per tile at a
period of 64 cycles, so the array takes one subcarrier every 64 cycles. The
plan's 32 cycles is not reached; the section Period says what stands in the
way. The reference model defines the arithmetic bit for bit, and the array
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
     - ``MAC`` of K times 1/L_kk taken twice, ``osh`` 9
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

A scaled value is the product of K and 1/L_kk taken twice in one accumulate
group and shifted by 9, which is the product rounded once to the 8-bit shift.
The pivot tile so reads each entry of K once per slot from consecutive
register file entries and writes its lane only at the end of each group.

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
streams its scaled column east on the two eastbound lanes, which every later
tile passes through. The heads, the scaled values of the later pivot
columns, go out on lane 1. The rows, the scaled values of the rows that
later columns update, follow on lane 0 ten slots later. A tile that updates
column b needs that column's head for the whole pass of the rows, so its east
neighbour copies the head from lane 1 onto its westbound pair, where it
arrives eight slots later and stays. Two PEs then read each row pair
(l.I, l.Q) from lane 0 against the held pair: ``MSU`` with the pair as
(h.I, h.Q) gives the real delta, and ``MACN`` with the pair as (h.Q, h.I) the
imaginary delta, each in groups of two terms, one group a row.

The tiles have these roles:

.. list-table::
   :header-rows: 1

   * - Tile
     - Role
   * - 0
     - Gram values that tiles 2 to 4 fold in, sent on the lanes in the slots
       in which those folds run
   * - 1
     - column 0: its Gram values, pivot 0 and stream 0
   * - 2
     - column 1: step 0 update, pivot 1 and stream 1; its own Gram values
       except the imaginary parts
   * - 3
     - column 2: steps 0 and 1, pivot 2 and stream 2; holds column 1's head
       for tile 2
   * - 4
     - column 3, steps 0 and 1; sends column 3 to tile 5; holds column 2's
       head for tile 3
   * - 5
     - column 3, step 2, pivot 3 and stream 3; holds column 3's head for
       tile 4
   * - 6
     - column z: the deltas of all four steps, sent east on both lanes; holds
       column 3's head for tile 5
   * - 7
     - column z: folds the deltas into x and writes the result words; holds
       column z's head for tile 6

Column 3 is split over tiles 4 and 5 because the delta blocks of its three
steps, with the lifetimes that this timing gives them, need more register
file entries than one tile has. Column z is split over tiles 6 and 7 for the
same reason: tile 6 forms the deltas and keeps none of them, and tile 7 keeps
the running sums. Tile 7 folds each delta in the slot
in which it arrives. A fold window there reads each entry twice, and the
even slot writes a sum with whatever the lane holds in that slot, which the
odd slot overwrites with the delta's sum one cycle later.

The pivot chain sets the timing. The next pivot needs the head of its column,
which leaves the pivot tile seven slots after the reciprocal, so a step takes
at least 44 cycles. Some steps wait a few slots longer so that no window
crosses the end of the period and no lane slot or held pair is wanted by two
values. In subcarrier time (tile-local slots counted from the subcarrier's
first feed slot):

.. list-table:: Stream timing, P = 64
   :header-rows: 1

   * - Step
     - Pivot tile
     - Square root issued
     - First head on lane 1
     - First row on lane 0
   * - 0
     - 1
     - 14
     - 51
     - 64
   * - 1
     - 2
     - 58
     - 95
     - 105
   * - 2
     - 3
     - 102
     - 143
     - 156
   * - 3
     - 5
     - 152
     - 192
     - 204

The rows of stream k are, in order, rows k+2 to 3, z and e_0 to e_k for
k = 0 to 2, and e_0 to e_3 for step 3. Each column updates a contiguous run
of them, so one window of each part covers a column's whole step. The feed
table repeats rows 0 to 3 (ft[s] = s mod 4), so a Gram window of 8 slots
that starts on a multiple of 4 with index step 3 walks rows 0 to 3 on the I
lanes and then on the Q lanes.

Every value in a register file is written again within the 64 cycles before
it is last read, and no lane slot carries two values that a later tile needs.
``map_builder.Builder.check`` holds the schedule to this: the schedule
records every value that it writes and reads by name, and the check reports
any read that would see another value. The image uses these resources, as
``mmse_map.resources`` counts them from the configuration words:

.. list-table:: Full image per tile, P = 64
   :header-rows: 1

   * - Tile
     - ALU slots
     - ALU contexts
     - Register entries
     - SFU contexts
   * - 0
     - 101
     - 21
     - 11
     - 0
   * - 1
     - 105
     - 22
     - 8
     - 2
   * - 2
     - 86
     - 19
     - 12
     - 2
   * - 3
     - 70
     - 19
     - 15
     - 2
   * - 4
     - 43
     - 13
     - 12
     - 0
   * - 5
     - 49
     - 16
     - 8
     - 2
   * - 6
     - 42
     - 9
     - 0
     - 0
   * - 7
     - 56
     - 20
     - 14
     - 0

That is 552 of the 1536 ALU slots and 139 of the 192 contexts.

The tag follows the data. Tile 0 loads its tag register from the feed in
slot 4, and tile t loads its own from the eastbound link 30 t slots later in
subcarrier time, so tile 7 holds the subcarrier's tag from slot 214 until
after its second result word. Each output row holds x0 to x3 as the
interface specification lays out entries: tile 7 writes the real parts to
staging indices 0, 2, 4 and 6 and the imaginary parts a slot later to 1, 3, 5
and 7, each x value taken twice in a group of two and halved, so that only
the odd slots write. From tile 0's slot 0 of a subcarrier, word 0 leaves tile
7 after 236 cycles and word 1 four cycles later. A bubble in the feed gives
no result words, because tile 0 then loads a clear valid bit.

Period
------

The kernel needs about 550 ALU slots, which fit the 768 of the array at
P = 32 with room to spare, but the schedule above does not compress to that
period. We looked at P = 48 first. Laid out by hand with square roots issued in
slots 14, 64, 120 and 181, tile 6 writes the imaginary deltas of column z
on lane 1, and every slot that its step-3 window can take puts one of them
in a slot in which tile 7 must take a head of column z from that lane.
Keeping those deltas in tile 6 and sending them on later removes that
clash. A search over the timing of the four steps (square root issue,
first head, first row) under the lane, held-pair, window and PE-slot
limits of these tile roles then finds timings, but only with 62 to 80
cycles between successive streams, against the 53 cycles for which a value
can be read at that period; no timing with gaps of 60 or less exists. Every
entry carried from one step to the next would need a copy, and tiles 6 and
7 have no contexts left for them. The search was a scratch aid and is not
kept in the repository.

The reason for those gaps is the phase of the steps (run record kernel-map-7).
At P = 48 a step takes at least 44 cycles and, without copies, at most 53, so
every step starts within 9 slots of the same phase of the period, and a tile
that holds heads of two steps needs them at nearly the same slots. Tiles 3 and
4 hold two steps each and tile 6 four. Sending each head on its own shortly
before its column's rows shortens the holdings, and with column z's step 0
formed by ``MUL`` and its step 1 on tile 5's held pair, step timings pass our
checks of the held pairs and lanes. The folds then bind. In the timing with
square roots at 14, 58, 104 and 150, for example, tile 3's step-1 folds must
start in slots 25 to 32, where the step-0 delta windows hold one PE from slot
25 and two from slot 27, and the two folds need two PEs because their operands
do not fit in one PE's registers.

Solved exactly (run record kernel-map-8), the same conditions with the folds
tied to their PEs hold no timing in the searched ranges while streams 1 to 3
are sent from two PEs, where the PEs of the pivot tiles 3 and 5 and the held
pairs bind together. With every stream sent by ``MUL`` with ``osh`` 8 from
one PE, as stream 0 already is, timings exist for every first square root
slot from 14 to 20, for example square roots at
14, 60, 105 and 151 and first rows at 73, 112, 153 and 210. Tile 3's
step-1 folds then have tau 121 to 129. These are necessary conditions only:
the registers that the one-PE sends need, the Gram windows and their
transport, the contexts and the result words are not yet placed on that
timing.

At P = 32 more would have to change. Tiles 0 and 1 need 101 and 105 ALU
slots in this schedule against 96, so part of their Gram work must move to
other tiles, and all eight tiles are already in use. A value can be read for
at most 37 cycles after the op that writes it issues, while a pivot step
takes at least 44, so every entry carried from one step to the next needs
its fold placed late in that window or a copy. Register file capacity is not
the limit: the schedule keeps 2538 entry cycles of live values per
subcarrier, against 6144 that the array offers per period at P = 32.

We then retimed the same building blocks for P = 32, with the square roots
issued at 14, 58, 102 and 146 (the 44-cycle chain) and each stream's rows 11
slots after its first head, the earliest slot at which every consumer holds
its head. We worked the slots out with a scratch script, which is not kept,
and stopped before writing a schedule, because three counts already fail:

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
already has a role. A schedule at P = 32 therefore needs a new division of
the work among the tiles (column z's deltas over two tiles with held pairs,
the Gram work of tiles 0 and 1 spread over tiles with free slots in the
first period, and each stream's rows later against the previous one's), not
a retiming of this one.

We then designed new divisions for P = 32 and searched their step timings
before writing a schedule (run record kernel-map-6). Three single-operation
forms help. ``MUL`` with ``osh`` 8 gives the scaled value exactly, so a PE
that holds the I and Q parts of each entry in adjacent registers sends a
stream at one value a slot. Column z's step-0 delta is two ``MUL``
operations against 1/L00, because the new row e0 is (1/L00, 0), so it needs
no held pair. A diagonal delta is one ``MSU`` of the held pair against
itself, so the tile that holds the head does not need the head's row. With a
single Gram tile, pivots in tiles 1, 2, 3 and 5, column 3's first two steps
in tile 4, column z's steps 1 to 3 on the held pairs of tiles 5 and 6, and
column 3's step-0 diagonal from tile 4's pair, the search finds a timing
that keeps every held pair free of overlaps, every tile's fixed-slot
operations within three PEs and both eastbound lanes clear. Its square roots
issue at 14, 57, 105 and 151. It is a candidate, not a schedule, because the
Gram windows, folds, copies, register entries, contexts, column z's
transport to tile 7 and the result words are not yet placed on it. The other
divisions we tried overload a held pair or the lanes.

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
       every first slot from 14 to 20. The schedule on such a timing is
       not built, and the throughput target stands open at 64 cycles.

With two ALU PEs the array has 128 contexts, fewer than the 139 that this
schedule uses, so that configuration is not mapped.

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
