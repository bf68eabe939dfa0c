"""FP32 fused multiply-add of the datapath, on bit patterns held in ints."""

QNAN = 0x7FC00000


def fma32(x, y, z):
    """Return fma(x, y, z) with one rounding, as the datapath computes it."""
    sign_x, exp_x, frac_x = x >> 31, (x >> 23) & 0xFF, x & 0x7FFFFF
    sign_y, exp_y, frac_y = y >> 31, (y >> 23) & 0xFF, y & 0x7FFFFF
    sign_z, exp_z, frac_z = z >> 31, (z >> 23) & 0xFF, z & 0x7FFFFF
    sign_p = sign_x ^ sign_y

    # Operand classes, denormals read as zero
    nan = any(e == 0xFF and f != 0 for e, f in ((exp_x, frac_x), (exp_y, frac_y), (exp_z, frac_z)))
    inf_x = exp_x == 0xFF and frac_x == 0
    inf_y = exp_y == 0xFF and frac_y == 0
    inf_z = exp_z == 0xFF and frac_z == 0
    zero_x = exp_x == 0
    zero_y = exp_y == 0
    zero_z = exp_z == 0

    # Specials
    if nan or (inf_x and zero_y) or (zero_x and inf_y):
        return QNAN
    if inf_x or inf_y:
        if inf_z and sign_z != sign_p:
            return QNAN
        return (sign_p << 31) | 0x7F800000
    if inf_z:
        return (sign_z << 31) | 0x7F800000
    if zero_x or zero_y:
        if zero_z:
            return (sign_p & sign_z) << 31
        return z

    # Exact sum on the grid of the smaller term
    value_p = (frac_x | 0x800000) * (frac_y | 0x800000)
    lsb_p = exp_x + exp_y - 254 - 46
    if sign_p:
        value_p = -value_p
    if zero_z:
        value_z, lsb_z = 0, lsb_p
    else:
        value_z = frac_z | 0x800000
        lsb_z = exp_z - 127 - 23
        if sign_z:
            value_z = -value_z
    base = min(lsb_p, lsb_z)
    total = (value_p << (lsb_p - base)) + (value_z << (lsb_z - base))
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = -total if sign else total

    # Round to 24 bits, exponent unbounded
    position = magnitude.bit_length() - 1
    if position > 23:
        drop = position - 23
        kept = magnitude >> drop
        rest = magnitude & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            position += 1
    else:
        kept = magnitude << (23 - position)

    # Range
    exponent = base + position + 127
    if exponent >= 0xFF:
        return (sign << 31) | 0x7F800000
    if exponent <= 0:
        return sign << 31
    return (sign << 31) | (exponent << 23) | (kept & 0x7FFFFF)
