Phasmid-CGRA MMSE kernel
========================

The array equalizes each subcarrier with a 4-layer MMSE solve,
x = (H^H H + sigma^2 I)^-1 H^H y, built on a Cholesky factorization. This page
gives the arithmetic that the reference model defines, its number formats, the
part of the kernel that is mapped onto the array today, and the resource count
that stops the rest.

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

Context budget of the full kernel
---------------------------------

The later pivot steps do not fit the ALU PEs' eight contexts. A ``MAC``,
``MSU`` or ``ACA`` context writes its result once per period, so each
accumulated value costs a context, and the kernel needs 24 for G and Z and 46
for the updates. Each update also needs the entry being updated brought next
to its two factors. The cheapest arrangement we found sends the scaled column
once as a stream that all PEs of a tile read together, keeps l_b and -l_b.Q in
the register file of the PE that updates column b, and subtracts the products
from the old entries with ``SUB`` windows. It needs these contexts:

.. list-table::
   :header-rows: 1

   * - Part
     - Contexts
   * - G and Z: 24 values, 10 second halves of imaginary parts, 4 sigma^2 terms
     - 38
   * - each pivot: 2 SFU operand loads, 1 reciprocal copy, 4 stream windows
     - 4 x 7 = 28
   * - step 0 updates: 15 values, 6 column copies, 2 subtractions, 1 new row
     - 24
   * - step 1 updates
     - 23
   * - step 2 updates
     - 18
   * - step 3 updates
     - 11
   * - total
     - 142

With three ALU PEs the array has 192 contexts, but the step 0 updates alone
fill all 24 of a tile. That leaves no context there for the relays and the
register refreshes that P = 32 requires, since every trailing entry must
outlive a 44-cycle step with a register file that keeps a value for 32 slots.
Splitting a step over two tiles needs more than the eight tiles that the data
flow allows, once G and Z take two. With two ALU PEs the array has 128
contexts, fewer than the 142 above.

Sixteen contexts per ALU PE would remove this limit (48 per tile with three
PEs, 32 with two), at the cost of 512 more context bits per PE and a fourth
context index bit in the configuration word. A cheaper alternative in area is
a ``MAC`` mode that restarts the accumulator and writes the destination every
2 or 4 terms of its window, which would let one context update a whole column.
Both change the specification, so the image stops after the first column.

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
   * - ``phasmid_array.Array(alu_pes).run(config, feed, cycles)``
     - result words on tile 7's ``res_out`` and the error bits

``python3 -m pytest tests/test_model.py`` checks the operators, a westbound
link case, a result-bus collision, the front-end image bit for bit against
the reference in both configurations (including inputs beyond the headroom,
a zero pivot and feed bubbles) and the floating-point bound above.
