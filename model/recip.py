"""Bit-exact model of lss_recip: rcp32 and rsqrt32 on FP32 bit patterns."""

import json
import os

with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "recip_table.json")) as _handle:
    _TABLE = json.load(_handle)

_C0 = _TABLE["c0"]
_C1 = _TABLE["c1"]
_C2 = _TABLE["c2"]
_INDEX_BITS = _TABLE["index_bits"]
_X2_BITS = _TABLE["x2_bits"]
_SQUARE_IN_BITS = _TABLE["square_in_bits"]
_SQUARE_DROP = _TABLE["square_drop"]
_SQUARE_SHIFT = _TABLE["square_shift"]
_C0_SHIFT = _TABLE["c0_shift"]
_SUM_MASK = (1 << _TABLE["sum_bits"]) - 1
_MANTISSA_SHIFT = _TABLE["mantissa_shift"]
_SEGMENTS = 1 << _INDEX_BITS

QNAN = 0x7FC00000
INF = 0x7F800000


def interpolate(index, x2):
    """Mantissa of y in (1, 2) for a table entry and the low fraction bits X2.

    Each segment is expanded about its upper end, so the polynomial runs in
    the complement of X2 and all three terms are positive.
    """
    complement = ~x2 & ((1 << _X2_BITS) - 1)
    top = complement >> (_X2_BITS - _SQUARE_IN_BITS)
    square = (top * top) >> _SQUARE_DROP
    total = (_C0[index] << _C0_SHIFT) + _C1[index] * complement + ((_C2[index] * square) << _SQUARE_SHIFT)
    return (total & _SUM_MASK) >> _MANTISSA_SHIFT


def rcp32(x):
    sign = x & 0x80000000
    exponent = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF

    if exponent == 0xFF:
        return QNAN if fraction else sign
    if exponent == 0:
        return sign | INF

    # 1/M is exact for M = 1, and y = 2/M lies in (1, 2) otherwise
    exact = 1 if fraction == 0 else 0
    result_exponent = 253 - exponent + exact
    if result_exponent <= 0:
        return sign
    mantissa = 0
    if not exact:
        mantissa = interpolate(fraction >> _X2_BITS, fraction & ((1 << _X2_BITS) - 1))
    return sign | (result_exponent << 23) | mantissa


def rsqrt32(x):
    sign = x & 0x80000000
    exponent = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF

    if exponent == 0xFF and fraction:
        return QNAN
    if exponent == 0:
        return INF
    if sign:
        return QNAN
    if exponent == 0xFF:
        return 0

    # An odd biased exponent gives an even power, so z = M, else z = 2M
    odd = exponent & 1
    exact = 1 if odd and fraction == 0 else 0
    result_exponent = ((380 - exponent) >> 1) + exact
    mantissa = 0
    if not exact:
        index = 2 * _SEGMENTS + odd * _SEGMENTS + (fraction >> _X2_BITS)
        mantissa = interpolate(index, fraction & ((1 << _X2_BITS) - 1))
    return (result_exponent << 23) | mantissa
