Reciprocal unit
===============

``lss_recip`` evaluates ``rcp(x)`` and ``rsqrt(x)`` on FP32 operands, one evaluation per cycle with a
latency of four cycles. It is the piecewise minimax quadratic interpolator of "Multi-precision
Function Interpolator for Multimedia Applications" (chapter 3), built in its full single-precision
mode only. Every result is faithfully rounded, which means that it is one of the two FP32 numbers
next to the exact value, or the exact value itself when that is representable.

Method
------

Write a normal operand as ``x = 2^e * M`` with ``M`` in [1, 2). The unit computes a significand
``y`` in (1, 2) and sets the exponent separately.

* For ``rcp`` the unit uses ``y = 2/M``, so ``1/x = 2^(-e-1) * y``.
* For ``rsqrt`` the exponent parity is folded into the operand. With ``e`` even, ``z = M``, and with
  ``e`` odd, ``z = 2M``, so ``z`` lies in [1, 4) and ``y = 2/sqrt(z)``.

``M = 1`` is the only operand with an exact result (``y = 2``), for ``rcp`` and for ``rsqrt`` with
an even ``e``. That case bypasses the table and returns a zero fraction with the exponent raised
by one.

The 23 fraction bits are split into an index of m = 7 bits (``fraction[22:16]``) and a remainder
``X2 = fraction[15:0]``. Each of the 128 segments per function and parity has its own quadratic. Every
segment is expanded about its upper end, so the polynomial runs in ``X = ~X2``, the remainder
counted down from the top of the segment. Both functions fall as ``M`` grows, so all three
coefficients are then positive and the sum needs no negation or sign handling:

``y = C0 + C1*X + C2*X^2``

The table size follows from the approximation error. The minimax quadratic on a segment of width
``h`` has an error of about ``|f'''| h^3 / 192``. For ``2/M`` near ``M = 1`` this is 2^-25 at
m = 7, a quarter of an ulp of ``y``, and 2^-22 (two ulps) at m = 6, which can never be faithful.
``rsqrt`` has a smaller third derivative and needs the same m only because it shares the datapath.

Tables
------

The generator ``model/recip_gen.py`` fits each segment over all 65,536 values of ``X``. It runs a
Remez exchange for the quadratic, rounds ``C2`` and tries its neighbours, refits the linear part
for each ``C2`` and tries the neighbours of the rounded ``C1``, and then centres ``C0`` on the error
of the exact fixed-point evaluation below. The candidate with the smallest maximum error is kept.
``C0`` also carries the rounding constant (half an ulp of ``y``), so the final rounding is a plain
truncation.

.. list-table:: Table entries
   :header-rows: 1

   * - entries
     - function
     - index
   * - 0 to 127
     - ``rcp``
     - ``fraction[22:16]``
   * - 256 to 383
     - ``rsqrt``, ``e`` odd (``z = 2M``)
     - ``256 + fraction[22:16]``
   * - 384 to 511
     - ``rsqrt``, ``e`` even (``z = M``)
     - ``384 + fraction[22:16]``

Entries 128 to 255 are unused, so the 9-bit index is ``{rsqrt, rsqrt & x[23], fraction[22:16]}``,
where ``x[23]`` is the low bit of the biased exponent (set when ``e`` is even). That gives 384
entries of 54 bits, 20,736 bits in all. The tables are generated as case statements in
``rtl/lss_recip_table.sv``, and as ``model/recip_table.json`` and ``model/recip_table.h`` for the
models.

.. list-table:: Coefficients
   :header-rows: 1

   * - coefficient
     - bits
     - format
     - weight of the LSB
   * - ``C0``
     - 27
     - fraction of ``y``, integer bit dropped
     - 2^-27
   * - ``C1``
     - 18
     - 1 integer bit, 17 fraction bits
     - 2^-17
   * - ``C2``
     - 9
     - 1 integer bit, 8 fraction bits
     - 2^-8

Evaluation
----------

The sum is formed exactly on a 2^-40 grid and wraps modulo 2^40. The only truncations are those of
the squarer input, the square and the final drop of 17 bits. The RTL and both models compute
exactly these integers.

.. list-table:: Word widths
   :header-rows: 1

   * - term
     - definition
     - bits
     - weight of the LSB
   * - ``X``
     - ``~fraction[15:0]``
     - 16
     - 2^-23
   * - squarer input
     - ``X[15:3]``
     - 13
     - 2^-20
   * - ``Q``
     - ``(X[15:3])^2 >> 10``, truncated
     - 16
     - 2^-30
   * - ``C1*X``
     - exact product
     - 34
     - 2^-40
   * - ``C2*Q``
     - exact product, shifted left by 2
     - 25
     - 2^-38
   * - ``S``
     - ``(C0 << 13) + C1*X + ((C2*Q) << 2)`` modulo 2^40
     - 40
     - 2^-40
   * - fraction of the result
     - ``S[39:17]``
     - 23
     - 2^-23

The result exponent is ``253 - e_biased`` for ``rcp`` and ``(380 - e_biased) >> 1`` for ``rsqrt``,
both plus one in the exact case. An ``rcp`` exponent of zero or less flushes the result to zero,
which happens exactly when ``|x| > 2^126``.

Pipeline
--------

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - work
     - registered at its end
   * - 1
     - decode, special cases, result exponent, squarer reduced to carry-save
     - three copies of the index, ``X``, square sum and carry, result head
   * - 2
     - table lookup, square resolved by a Kogge-Stone adder and truncated
     - ``C0``, ``C1``, ``C2``, ``Q``, ``X``
   * - 3
     - 26 partial-product rows (``C0``, 16 rows of ``C1`` selected by bits of ``X``, 9 rows of ``Q``
       selected by bits of ``C2``), reduced to three rows in six carry-save levels
     - three 40-bit rows
   * - 4
     - last carry-save level, 40-bit Kogge-Stone adder, packing
     - ``result``

Each table reads its own copy of the index register, because one index bit drives several hundred
decoder inputs across the three tables. The copies are written in separate kept ``always_ff`` blocks
so that synthesis does not merge them.

.. list-table:: Ports
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst``
     - in
     - 1
     - synchronous reset of the valid pipeline only
   * - ``valid_in``
     - in
     - 1
     - an operand is presented in this cycle
   * - ``rsqrt_in``
     - in
     - 1
     - 0 for ``rcp``, 1 for ``rsqrt``
   * - ``x_in``
     - in
     - 32
     - operand
   * - ``valid_out``
     - out
     - 1
     - ``valid_in`` delayed by four cycles
   * - ``result``
     - out
     - 32
     - result register

An operand presented in cycle ``c`` gives a result that can be used in cycle ``c + 4``. The data
registers have no reset and load every cycle, so ``result`` is meaningful only with ``valid_out``.

Special cases
-------------

Denormal operands are read as zero of the same sign.

.. list-table:: Special operands
   :header-rows: 1

   * - operand
     - ``rcp``
     - ``rsqrt``
   * - +0, -0 or denormal
     - infinity of the operand's sign
     - +infinity
   * - +infinity
     - +0
     - +0
   * - -infinity
     - -0
     - NaN
   * - negative normal
     - normal rules
     - NaN
   * - NaN
     - NaN
     - NaN
   * - ``|x| > 2^126``
     - zero of the operand's sign
     - normal rules

Every NaN result is the canonical ``0x7FC00000``.

Accuracy
--------

``model/recip_prove.sh`` builds ``model/recip_prove.c`` and checks every one of the 2^32 bit
patterns for each function against the rules above. A normal result is accepted only if the exact
value lies strictly between its FP32 neighbours. The check is exact. It compares ``r*x`` with 1 for
``rcp`` and ``r*r*x`` with 1 for ``rsqrt`` in 128-bit integers, with the neighbours on a half-ulp
grid so that the smaller gap below a power of two is handled. The largest errors are measured over
every mantissa of one binade (both parities for ``rsqrt``), in ulps of the result's binade.

No input fails, out of 2^32 for each function.

.. list-table:: Error over every mantissa
   :header-rows: 1

   * - function
     - minimax fit
     - maximum error
     - at
   * - ``rcp``
     - 0.246 ulp
     - 0.878 ulp
     - ``0x3F803F9F``
   * - ``rsqrt``, ``x`` in [1, 2)
     - 0.077 ulp
     - 0.749 ulp
     - ``0x3F8193D0``
   * - ``rsqrt``, ``x`` in [2, 4)
     - 0.054 ulp
     - 0.709 ulp
     - ``0x400B8748``

The margin is smallest in the first ``rcp`` segment. Raising its ``C0`` by one LSB gives 0.940 ulp,
and raising it by 16 makes 36,835 mantissas fail. The same script runs the Python and C models on
one million random operands per function plus the special classes and requires them to agree.

The unit testbench ``tests/unit/recip/run.sh`` drives the RTL with every mantissa of ``rcp`` and of
``rsqrt`` at both parities, interleaved, followed by 47 fractions at every exponent and sign for both
functions, with random idle cycles. It checks each result bit for bit against the C model, together
with ``valid_out`` in every cycle, 25,213,952 results in all.

Timing
------

The unit alone was synthesised with Yosys and the platform's speed script for ABC on the SS RVT
libraries, and timed with a 1,250 ps clock, an input delay of 80 ps and an ideal clock.

.. list-table:: Worst arrival by stage (SS, RVT, unplaced)
   :header-rows: 1

   * - stage
     - worst endpoint
     - arrival
   * - 1
     - result head (from ``x_in``)
     - 686 ps
   * - 2
     - ``Q`` (``C0`` lookup 602 ps)
     - 708 ps
   * - 3
     - carry-save rows
     - 755 ps
   * - 4
     - ``result``
     - 768 ps

The netlist has 7,398 cells and 859 um^2, of which 324 are flops and about 3,770 cells (376 um^2)
are the tables. After global and detailed placement with placement parasitics the worst stage is
stage 4 at 844 ps, a slack of 393 ps. With LVT cells allowed as well the worst stage falls to
615 ps unplaced, so the unit needs no SLVT cells.
