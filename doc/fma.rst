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

The 48-bit significand product is placed in bits 47:0 of a 76-bit window. The significand of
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
anticipated count it lands at bit 75, 74 or 73 of the shifted field. Rounding is done in the two lower
windows in parallel, and a leading one at bit 75 can only belong to a power of two, which needs no
rounding. The sticky bit below the window comes from per-bit run flags of the carry-save pair and
a prefix OR of the indicator, so it never waits for the adder. The exponent candidates for -1, 0
and +1 and their range checks are formed beside the shifter, and rounding only picks one.

Pipeline and timing
-------------------

The stage 1 registers hold the carry-save pair (152 bits) and 47 bits of exponent, sign, sticky
and special result. Synthesis keeps 227 registers, including the 32 result bits.

The unit is timed with the project's synthesis script, ``flow/synth.tcl``, which flattens the
design and maps it with the flow's ABC script to the LVT, RVT and SLVT SS libraries. OpenSTA then
checks the netlist at 1250 ps with ideal clocks, no wire load and no clock uncertainty, with the
constraints of ``tests/unit/fma/timing.sh``: inputs at 0 ps behind a BUFx2 and 3.9 fF on every
output. The 8:1 operand select is the fixture ``lss_fma_timing_wrap``, and its source registers
are the launch points. The arrival times include 65 to 80 ps from the clock to the output of the
launching register.

.. list-table:: Worst arrivals with the project's synthesis script, unplaced, SS 0.63 V 100 C
   :header-rows: 1

   * - stage
     - work
     - worst arrival, unit alone
     - worst arrival, behind an 8:1 operand select
   * - 1
     - decode, special results, alignment, Booth rows, 4:2 tree
     - 701 ps from the input ports
     - 788 ps from the select's source registers
   * - 2
     - anticipation, addition, normalisation, rounding, packing
     - 775 ps
     - 765 ps

The unit alone maps to 7583 cells and 887 um2, of which 66 um2 are registers, and the fixture to
9728 cells and 1143 um2. The netlists come from

.. code-block:: sh

   FLOW_BUILD=build/fma_timing/lss_fma TOP=lss_fma \
     RTL_FILES="$(ls rtl/lss_fma*.sv) tests/unit/fma/lss_fma_timing_wrap.sv" \
     yosys -q -c flow/synth.tcl

and the same with ``TOP=lss_fma_timing_wrap``. The stage 2 figure is the worst path into the
``result`` registers and the stage 1 figure the worst path into any other register of the unit.

A flat ABC run recovers area on every path that is faster than the slowest one, so the two stages
come out close together, and a stage's arrival follows the slowest path of the run more than its
own depth. Behind the select, stage 2 is held at the level of stage 1. Four variants of the ABC
script (``&dch -f``, ``&if -g -K 5``, one restructuring round more, and no ``&dch`` with one
round less) move the select figures to at most 849 ps and 820 ps. Placement adds about 15 to 25
percent.

The time of stage 2 is spread over the whole chain from the adder through the shifter to the
rounding and exponent selection. Taking out the leading-zero count, the rounding increment or the
sign select on its own shortens stage 2 of the unit alone by only 20 to 40 ps on average over those
five scripts, and taking out all three together saves about 160 ps. Stage 1 behind the select is
limited about equally by the Booth product and by the alignment of z. A faster rounding or
normalisation alone therefore does not show in these figures.

``tests/unit/fma/timing.sh`` gives a second estimate with its own ABC script on the RVT and LVT
libraries only. That script leaves out ``dc2``, because that step rebuilds the prefix adders as
ripple chains. It reports 869 ps and 1045 ps for the unit alone and 999 ps and 1000 ps behind the
select, at 7132 cells and 814 um2. Yosys's default ``abc -D 1250`` script, which keeps ``dc2``,
gives 946 ps and 1262 ps alone and 1231 ps and 1196 ps behind the select on the flow's libraries,
which fails.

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
