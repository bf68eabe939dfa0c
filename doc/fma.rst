Fused multiply-add
==================

``lss_fma`` computes ``x*y + z`` on FP32 bit patterns with a single rounding. Every arithmetic
unit of the block is built from it, including the multiplications by 1.0 and -2.0, which go
through the same datapath. The unit has a clock ``clk``, three operands ``x``, ``y`` and ``z``
and a registered ``result``. It has no reset and no enable, because the unit's clock gate stops
it. Operands presented in cycle c give a result that is usable as an operand in cycle c+2.

Rounding rules
--------------

The sum is rounded to nearest even as if the exponent range were unbounded. A denormal operand
is read as a zero of the same sign. A rounded magnitude below 2^-126 becomes a zero with the sign
of the exact result, and a rounded magnitude above the largest normal becomes an infinity of that
sign. Any NaN operand, ``inf*0`` and ``inf - inf`` give the canonical NaN 0x7FC00000. An exact
zero sum of two nonzero terms is +0, and a sum of two zeros is -0 only when both are -0. For
example, ``1.5 * 2.0 + (-3.0)`` gives 0x00000000, and ``2^-126 * (1 - 2^-24)`` gives +0 because
it rounds to itself below 2^-126.

The reference is ``fma32`` in ``model/fp32.c``, computed exactly with 128-bit integers, and its
Python twin in ``model/fp32.py``, computed with unbounded integers.

Datapath
--------

We place the 48-bit significand product in bits 47:0 of a 76-bit window. The significand of
``z`` starts with its leading bit at bit 72 and moves right by ``ex + ey - ez - 101``. A negative
distance means the product is below a quarter of an ulp of ``z``, so ``z`` is the result and
stage 1 returns it directly, like the other special cases. Bits of ``z`` that fall below bit 0
only set a sticky bit, found by comparing the distance with the trailing zeros of ``z``. For an
effective subtraction the aligned ``z`` is inverted across the whole window, and the missing one
is added in stage 2 unless bits were lost below the window.

Stage 1 forms thirteen radix-4 Booth rows of the product. The signed rows carry the usual
inverted-sign extension bits, and the last row carries the constant that completes the extension
to bit 75, so no separate constant row is needed. Three levels of 4:2 compressors reduce the rows
and the aligned ``z`` to one carry-save pair, which is the only wide data held between the
stages. The pair wraps modulo 2^76, but the true sum always fits in 75 bits, so bits 75 and 74 of
the sum are both sign bits.

Stage 2 adds the pair with a Kogge-Stone tree and takes the complement of a negative sum, or the
sum plus the carry-in otherwise. In parallel a leading-one anticipator works on the pair. Its
indicator at bits 74:0 is off by at most one place for any carry-save pair whose sum has two sign
bits, even when the pair itself wraps, as long as the indicator at bit 75 is ignored. With the
carry-in the leading one of the magnitude can also sit one place higher, so after the shift by the
anticipated count it lands at bit 75, 74 or 73 of the shifted field. We round in the two lower
windows in parallel, and a leading one at bit 75 can only belong to a power of two, which needs no
rounding. The sticky bit below the window comes from per-bit run flags of the carry-save pair and
a prefix OR of the indicator, so it never waits for the adder. The exponent candidates for -1, 0
and +1 and their range checks are formed beside the shifter, and rounding only picks one.

Pipeline and timing
-------------------

The stage 1 registers hold the carry-save pair (152 bits) and 47 bits of exponent, sign, sticky
and special result. Synthesis keeps 227 registers, including the 32 result bits. We estimated
timing with ``tests/unit/fma/timing.sh``, which synthesises with Yosys and maps with ABC to the
RVT and LVT SS libraries, then runs OpenSTA at 1250 ps with ideal clocks and no wire load. The
ABC script leaves out ``dc2``, because that step rebuilds the prefix adders as ripple chains. The
arrival times below include about 100 ps from the clock to the output of the launching register.

.. list-table:: Stage split and worst paths, unplaced, SS 0.63 V 100 C
   :header-rows: 1

   * - stage
     - work
     - worst arrival, unit alone
     - worst arrival, behind an 8:1 operand select
   * - 1
     - decode, special results, alignment, Booth rows, 4:2 tree
     - 869 ps from the input ports
     - 999 ps from the select's source registers
   * - 2
     - anticipation, addition, normalisation, rounding, packing
     - 1045 ps
     - 1000 ps

The unit alone maps to 7132 cells and 814 um2, of which 83 um2 are registers. Each stage holds
about 900 to 950 ps of logic, and the results move by up to about 110 ps between ABC runs after
small source changes. With the flow's ``abc_speed`` script the unit alone reaches 841 ps and
1004 ps at 925 um2, and 993 ps and 974 ps behind the operand select. Placement adds about 15 to
25 percent, so these paths have little margin at 1250 ps. Yosys's default ``abc -D 1250`` script
gives 1028 ps and 1331 ps, which fails.

Verification
------------

``tests/unit/fma/run.sh`` checks the C model against the host's ``fmaf`` with its denormal
handling compensated, the Python model against the C model, and the RTL against the C model bit
for bit through a Verilator bench. The vectors are the cross product of 24 corner values in all
three operands, 27 directed cases and random operands in nine classes (uniform bits, nearby
exponents, massive cancellation, exact cancellation, ``z`` dominating, underflow, overflow, the
constants 1.0 and -2.0, and special values mixed with normal ones). A run with the default counts
checks 10 million model vectors, 200,000 Python vectors and 2 million RTL vectors, and each check
ends with a ``PASS`` or ``FAIL`` line.
