Phasmid-CGRA MMSE kernel
========================

The array equalizes each subcarrier with a 4-layer MMSE solve,
x = (H^H H + sigma^2 I)^-1 H^H y, built on a Cholesky factorization. The
reference model defines its arithmetic bit for bit. The array runs the front
end of it today, up to the first pivot and its scaled column, because the
later pivot steps do not yet fit the tiles.

Algorithm
---------

We factor the Hermitian 9 x 9 matrix [[G, Z^H, I], [Z, 0, 0], [I, 0, 0]] with a
right-looking Cholesky over its first four pivots only. Here G = H^H H +
sigma^2 I and Z = conj(z) with z = H^H y. Row z then ends as conj(w) with
w = L^-1 z, and rows e0 to e3 end as the rows of L^-1, so that after the
fourth pivot row e_m, column z holds x_m. Every step k does the same three
things:

1. take the pivot d_k, its root L_kk = sqrt(d_k) and the reciprocal 1/L_kk,
2. scale the entries below the pivot, l_a = K_ak / L_kk,
3. update the trailing entries, K_ab = K_ab - l_a conj(l_b).

Only the entries that later steps read are kept: the lower triangle of the G
block, row z against the G columns, and rows e against the G columns and
against column z. Step k updates 15, 14, 11 and 6 values for k = 0 to 3 and
creates 8, 6, 4 and 2 new values in row e_k.

We use this form instead of a back substitution at the end because the back
substitution reads the first column of L last. At P = 32 a pivot step takes at
least 44 cycles (square root 12, move to the divider 6, divide 12, scale 6,
update 8), so L10, L20, L30, 1/L00 and w0 would have to live for about 170
cycles. With a register file that each subcarrier overwrites after P slots,
that is six copies of each value. All columns together need about 90 of the
96 register file entries of the four tiles that would hold them, before any
working value.

Number formats
--------------

The inputs use the headroom of the interface specification, section Input
headroom. Every product is exact in the 32-bit accumulator, and each value is
rounded once, when it is written.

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
   * - G (sigma^2 on the diagonal), Z = conj(z)
     - Q3.13
     - G_ii < 2.5, other entries < 2
     - 8 products with ``psh`` 2, sigma^2 by ``ACA`` with ``psh`` 2, ``osh`` 15
   * - pivot d_k
     - Q3.13
     - [0, 2.5)
     - updated G diagonal
   * - L_kk
     - Q2.14
     - [0, 1.59)
     - ``SQRT`` of d_k
   * - 1/L_kk
     - Q7.9
     - up to 64 (L_kk >= 2^-6 follows from sigma^2 >= 2^-12)
     - ``DIV`` with A = 1, B = L_kk, ``ds`` 23
   * - l (scaled G and Z entries, that is L and conj(w))
     - Q2.14
     - abs(L_ik) <= sqrt(G_ii) < 1.59, abs(w_k) <= norm(y) < 1.42
     - ``MUL`` by 1/L_kk, ``osh`` 8
   * - rows e against G columns
     - Q8.8
     - up to 101
     - update with the term K * 2^15 and products of Q7.9 and Q2.14, ``osh`` 15
   * - scaled rows e (rows of L^-1)
     - Q7.9
     - up to 64
     - ``MUL`` by 1/L_kk, ``osh`` 8
   * - rows e against column z, and x
     - Q3.13
     - [-4, 4)
     - update with the term K * 2^10, ``osh`` 10

An update of an entry in the Q3.13 block starts the accumulator at K * 2^15,
which is the Q2.14 product scale, subtracts the two products of the real part
(or of the imaginary part) and writes ``sat16(rsh(acc, 15))``. The products
are taken in the order a.I b.I, a.Q b.Q for the real part and a.Q b.I,
-a.I b.Q for the imaginary part, with ``sat32`` after each term.

Edge cases have defined results because every step is one of the
specification's operators:

- A pivot that is zero, or made negative by rounding, has root 0, and the
  divide by zero gives 1/L = 32767, just under 64. The column then scales to
  saturated values instead of faulting.
- All writes saturate to 16 bits, so inputs outside the agreed headroom give
  saturated but bit-exact results.

The model returns x in Q3.13, and the interface specification does not yet
state the format of the output rows. For example, H = 0.25 I and
sigma^2 = 2^-12 give x = y / 0.2539, and y = (0.0625, -0.03125) comes out as
(2040, -1020), that is (0.2490, -0.1245).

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

Mapped front end
----------------

The configuration image runs the first pivot step up to the scaled column.
It puts [L10, L20, L30, conj(w0)] in Q2.14 on the result bus as two words per
subcarrier (word 0 holds L10 and L20, word 1 holds L30 and conj(w0), real part
first), with the subcarrier's tag. The reference for these words is
``mmse_ref.first_column``. The feed table repeats rows 0 to 3
(ft[s] = s mod 4), so an 8-slot ``MAC`` window that starts on a multiple of 4
with index step 3 walks rows 0 to 3 on the I lanes and then on the Q lanes.
Imaginary parts take a 4-slot ``MAC`` and a 4-slot ``MSU`` window, because the
feed has no negated lanes.

Tile 1 holds the pivot. Its pivot chain writes G00 + sigma^2 into SFU operand
A, the SFU takes the root, one ``MOV`` loads 1 into A and another moves the
root into B, and the SFU divides. A ``MUL`` window then scales the eight
entries of the scaling PE's register file by the reciprocal and writes them
straight into the result staging lanes. Tile 0 sends the real part of conj(z0)
on its eastbound lane 0, and tile 2 sends the imaginary part on its westbound
lane 1, so both link directions carry data.

.. list-table:: Three ALU PEs, P = 32
   :header-rows: 1

   * - Tile, unit
     - Contexts
     - Slots
     - Work
   * - 0, PE 0
     - 1
     - 16-23
     - Re conj(z0) to eastbound lane 0
   * - 1, PE 0
     - 6
     - 0-8, 12-20, 26
     - pivot chain to SFU A, Im G30, 1 to A, root to B
   * - 1, PE 1
     - 6
     - 2, 3, 8-31
     - link values to PE 2, Re G10, Re G20, Im G20
   * - 1, PE 2
     - 4
     - 4-27
     - Im G10, scaling to the result lanes (12-19), Re G30
   * - 1, SFU
     - 2
     - 14, 0
     - ``SQRT``, then ``DIV`` in the next period
   * - 2, PE 0
     - 2
     - 16-23
     - Im conj(z0) to westbound lane 1

.. list-table:: Two ALU PEs, P = 48
   :header-rows: 1

   * - Tile, unit
     - Contexts
     - Slots
     - Work
   * - 0, PE 0
     - 1
     - 16-23
     - Re conj(z0) to eastbound lane 0
   * - 1, PE 0
     - 8
     - 0-8, 20, 26, 28-44
     - pivot chain, 1 to A, root to B, Im G30, Re G30, west link value
   * - 1, PE 1
     - 8
     - 0-39, 45
     - scaling (0-7), Re and Im of G10 and G20, east link value
   * - 1, SFU
     - 2
     - 14, 32
     - ``SQRT``, ``DIV``
   * - 2, PE 0
     - 2
     - 16-23
     - Im conj(z0) to westbound lane 1

The scaling PE's register file holds G10, G20, G30 and conj(z0), real part
first, in entries 0 to 7. The scaling runs in the period after the feed, so
each entry is written after the previous subcarrier's scaling has read it and
before its own subcarrier's scaling reads it. No two writes reach that register
file in one cycle.

The tag follows the data. Tile 0 loads its tag register from the feed in slot
28 (slot 44 at P = 48). Tile 1 loads its own from the eastbound link in slot 8
(slot 2), in the period after, while tile 0's register still holds the same
subcarrier, and it holds that tag when the two result words are staged in
slots 20 and 24 (8 and 12).

From tile 0's slot 0 of a subcarrier, word 0 leaves tile 7 after 61 cycles at
P = 32 and 65 cycles at P = 48, and word 1 four cycles later. A bubble in the
feed gives no result words, because tile 0 then loads a clear valid bit.

The image uses these resources, as ``mmse_map.resources`` counts them from the
configuration words. The two configurations give the same counts. Register
entries are those that some context writes, and the SFU of tile 1 is busy 24
slots of the period.

.. list-table:: Front-end image per tile
   :header-rows: 1

   * - Tile
     - ALU slots
     - ALU contexts
     - Register entries
     - Eastbound lanes
     - Westbound lanes
     - SFU contexts
   * - 0
     - 8
     - 1
     - 0
     - 1
     - 0
     - 0
   * - 1
     - 69
     - 16
     - 8
     - 0
     - 0
     - 2
   * - 2
     - 8
     - 2
     - 0
     - 0
     - 1
     - 0

Resource budget of the full kernel
----------------------------------

The full kernel is still not mapped. Accumulate groups and eastbound
pass-through remove the limits that stopped the earlier mappings (see
History), but the imaginary part of each update needs an operand that a tile
cannot hold beside the one that the real part needs.

Each step k broadcasts two streams from its pivot tile. The heads are the
scaled values l_b of the trailing columns b (k+1 to 3 and z). The rows are
the scaled values of rows k+2 to 3, z and e_0 to e_(k-1), followed by
(1/L_kk, 0) for the new row e_k. Each step sends 8 row values, and 8, 6, 4 or
2 head values. An update of entry (a, b) is a two-term product group for each
real value:

- real part, l_a.I l_b.I + l_a.Q l_b.Q, with l_b read as the pair
  (l_b.I, l_b.Q),
- imaginary part, l_a.Q l_b.I - l_a.I l_b.Q, with l_b read as the pair
  (-l_b.Q, l_b.I).

A window that walks several rows must re-read the same two column values in
every group. Only a lane index alternates like that, because a register file
index moves forward and wraps only after eight entries. The one lane pair that
a tile holds for as long as a window runs is the westbound pair written by its
east neighbour, which copies the head from the stream onto that pair 8 slots
before the window can use it. So in one pass of the rows a tile forms the real
parts or the imaginary parts of one column, and never both.

We counted four ways around this. The counts come from the step structure
(33 real and 30 imaginary row updates over the ten column-steps, 43 additions
into existing entries), not from a mapped image.

.. list-table:: Update routes, three ALU PEs, P = 32
   :header-rows: 1

   * - Route
     - ALU slots
     - Contexts
     - What it adds to the placement
   * - Real and imaginary parts in separate tiles
     - 526
     - 146
     - Steps 0 and 1 each need six part tiles and the east neighbour of the
       last one, from the pivot eastward, so pivots 0 and 1 must sit in tiles
       0 and 1, and one of them also takes a part.
   * - Rows sent twice, real parts in the first pass, imaginary parts in the
       second
     - 554
     - 143
     - Each column's tile waits one pass for its imaginary parts.
   * - Rows copied into the register file while the real parts are formed,
       imaginary parts formed from the copies
     - 584
     - 150
     - Two registers per copied row in every column's tile.
   * - One two-slot window per row and part, with the column value copied
       into the register file
     - 504
     - 183
     - Nine contexts to spare in the whole array.

The array has 768 ALU slots and 192 contexts, so no route is excluded by its
totals, and the first three use about three quarters of both. Their lane
traffic also fits. In the order pivot 0, then the tiles of columns 1, 2, 3
and z, the busiest tile output carries 56 of its 64 lane values per period in
the two-pass route. What we could not do is place them. A column's tile also
takes that column's pivot, keeps the column for up to three steps, and needs
its east neighbour for the held pair. With the Gram entries of column 3
computed there, the tile of column 3 needs about 124 ALU slots and 27
contexts in the two-pass route. Moving that Gram west still leaves about 102
slots, so column 3 must be split over two tiles, each with its own neighbour
for the held pair. We did not complete that split, together with register
lifetimes of under one period everywhere, in this mapping.

With two ALU PEs at P = 48 the array has 128 contexts, fewer than the 143 or
more that the routes above are counted to need, so that configuration is not
mapped either.

A ``MAC`` and ``MSU`` variant that negates every second term (one of the
reserved operations 14 and 15) would remove the problem. Two PEs of one tile
could then form both parts in one pass from the same pair, one reading it as
(l_b.I, l_b.Q) and the other as (l_b.Q, l_b.I). By the same count that route
needs about 494 slots and 125 contexts, with no copies and one pass of the
rows. This is a change to the specification, and the RTL does not have it.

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
     - No count failed. The routes above fit the totals at about three
       quarters of the array, but no placement was found that keeps every
       tile within 96 slots, 24 contexts and one-period register lifetimes.
     - None made. A negating variant of ``MAC`` and ``MSU`` is the change we
       would ask for.

Model interface
---------------

.. list-table::
   :header-rows: 1

   * - Call
     - Returns
   * - ``mmse_map.build_image(alu_pes)``
     - ``Image`` with ``words``, ``start_word``, ``feed_table``, ``period``,
       ``latency`` and ``reference``
   * - ``mmse_map.run(image, subcarriers)``
     - the result lanes per tag from the array model, and its ``RunResult``
   * - ``mmse_ref.first_column(H, y, sigma2)``
     - the front end's result lanes
   * - ``mmse_ref.equalize(H, y, sigma2)``
     - x in Q3.13, bit-exact with the arithmetic above
   * - ``mmse_map.resources(image)``
     - per tile, the ALU slots and contexts, SFU contexts and busy slots,
       register entries and link lanes written, and any clash of issue slots,
       write ports or the divide unit
   * - ``phasmid_array.Array(alu_pes).run(config, feed, cycles)``
     - result words on tile 7's ``res_out`` and the error bits

``python3 -m pytest tests/test_model.py`` checks the operators, accumulate
groups of 2, 4 and 8 terms (restart, write-out, stepped destination and a
window cut at P - 1), the 10-bit immediate, a westbound link case, eastbound
pass-through (a value seen in its own slot by every passing tile, a PE write
taking precedence, and lanes that hold without the bits), three rows of a
passing stream reduced against a head held on the westbound pair, a
result-bus collision, the front-end image bit for bit against the reference in both
configurations (including inputs beyond the headroom, a zero pivot and feed
bubbles), the resource counts above with two deliberate clashes, and the
floating-point bound above.
