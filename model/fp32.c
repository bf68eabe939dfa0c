/* FP32 fused multiply-add of the datapath, on bit patterns */
#include "fp32.h"

typedef unsigned __int128 u128;

static int msb_position(u128 value)
{
    int position = -1;
    while (value != 0) {
        value >>= 1;
        position++;
    }
    return position;
}

/*
 * Place a term m * 2^lsb on the grid 2^base. A term that reaches below the
 * grid keeps one extra bit, and everything below that bit collapses into a
 * sticky 1, so a tie or an exact value is never faked by the truncation.
 */
static u128 place(uint64_t m, int lsb, int base)
{
    int shift = lsb - base;
    if (shift >= 1)
        return (u128)m << shift;

    int drop = 1 - shift;
    if (drop >= 64)
        return m != 0;
    uint64_t kept = m >> drop;
    uint64_t lost = m & ((1ull << drop) - 1);
    return ((u128)kept << 1) | (lost != 0);
}

uint32_t fma32(uint32_t x, uint32_t y, uint32_t z)
{
    uint32_t sign_x = x >> 31;
    uint32_t sign_y = y >> 31;
    uint32_t sign_z = z >> 31;
    int exp_x = (x >> 23) & 0xFF;
    int exp_y = (y >> 23) & 0xFF;
    int exp_z = (z >> 23) & 0xFF;
    uint32_t frac_x = x & 0x7FFFFF;
    uint32_t frac_y = y & 0x7FFFFF;
    uint32_t frac_z = z & 0x7FFFFF;

    /* Operand classes, denormals read as zero */
    int nan_x = exp_x == 0xFF && frac_x != 0;
    int nan_y = exp_y == 0xFF && frac_y != 0;
    int nan_z = exp_z == 0xFF && frac_z != 0;
    int inf_x = exp_x == 0xFF && frac_x == 0;
    int inf_y = exp_y == 0xFF && frac_y == 0;
    int inf_z = exp_z == 0xFF && frac_z == 0;
    int zero_x = exp_x == 0;
    int zero_y = exp_y == 0;
    int zero_z = exp_z == 0;
    uint32_t sign_p = sign_x ^ sign_y;

    /* Specials */
    if (nan_x || nan_y || nan_z)
        return FP32_QNAN;
    if ((inf_x && zero_y) || (zero_x && inf_y))
        return FP32_QNAN;
    if (inf_x || inf_y) {
        if (inf_z && sign_z != sign_p)
            return FP32_QNAN;
        return (sign_p << 31) | 0x7F800000u;
    }
    if (inf_z)
        return (sign_z << 31) | 0x7F800000u;

    /* Zero product */
    if (zero_x || zero_y) {
        if (zero_z)
            return (sign_p & sign_z) << 31;
        return z;
    }

    /* Exact terms as m * 2^lsb */
    uint64_t m_p = (uint64_t)(frac_x | 0x800000) * (frac_y | 0x800000);
    int lsb_p = exp_x + exp_y - 254 - 46;
    uint64_t m_z = zero_z ? 0 : (frac_z | 0x800000);
    int lsb_z = exp_z - 127 - 23;

    int top = lsb_p + 47;
    if (!zero_z && lsb_z + 23 > top)
        top = lsb_z + 23;
    int base = top - 100;

    u128 term_p = place(m_p, lsb_p, base);
    u128 term_z = place(m_z, lsb_z, base);

    /* Signed sum */
    u128 sum;
    uint32_t sign;
    if (sign_p == sign_z || zero_z) {
        sum = term_p + term_z;
        sign = sign_p;
    } else if (term_p >= term_z) {
        sum = term_p - term_z;
        sign = sign_p;
    } else {
        sum = term_z - term_p;
        sign = sign_z;
    }
    if (sum == 0)
        return 0;

    /* Round to 24 bits, exponent unbounded */
    int position = msb_position(sum);
    uint32_t significand;
    if (position > 23) {
        int drop = position - 23;
        u128 kept = sum >> drop;
        u128 rest = sum & (((u128)1 << drop) - 1);
        u128 half = (u128)1 << (drop - 1);
        if (rest > half || (rest == half && (kept & 1)))
            kept++;
        if (kept >> 24) {
            kept >>= 1;
            position++;
        }
        significand = (uint32_t)kept;
    } else {
        significand = (uint32_t)(sum << (23 - position));
    }

    /* Range */
    int exponent = base + position + 127;
    if (exponent >= 0xFF)
        return (sign << 31) | 0x7F800000u;
    if (exponent <= 0)
        return sign << 31;
    return (sign << 31) | ((uint32_t)exponent << 23) | (significand & 0x7FFFFF);
}
