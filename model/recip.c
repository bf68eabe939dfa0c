/* Bit-exact model of lss_recip: rcp32 and rsqrt32 on FP32 bit patterns. */

#include <stdint.h>

#include "recip_table.h"

#define RECIP_SEGMENTS (1u << RECIP_INDEX_BITS)
#define RECIP_QNAN 0x7fc00000u
#define RECIP_INF 0x7f800000u

/*
 * Mantissa of y in (1, 2) for a table entry and the low fraction bits X2.
 * Each segment is expanded about its upper end, so the polynomial runs in
 * the complement of X2 and all three terms are positive.
 */
uint32_t recip_interpolate(uint32_t index, uint32_t x2)
{
    uint64_t complement = ~x2 & ((1u << RECIP_X2_BITS) - 1);
    uint64_t top = complement >> (RECIP_X2_BITS - RECIP_SQUARE_IN_BITS);
    uint64_t square = (top * top) >> RECIP_SQUARE_DROP;
    uint64_t sum = ((uint64_t)recip_c0[index] << RECIP_C0_SHIFT) + (uint64_t)recip_c1[index] * complement
                   + (((uint64_t)recip_c2[index] * square) << RECIP_SQUARE_SHIFT);
    sum &= (1ull << RECIP_SUM_BITS) - 1;
    return (uint32_t)(sum >> RECIP_MANTISSA_SHIFT);
}

uint32_t rcp32(uint32_t x)
{
    uint32_t sign = x & 0x80000000u;
    int exponent = (x >> 23) & 0xff;
    uint32_t fraction = x & 0x7fffff;

    if (exponent == 0xff)
        return fraction ? RECIP_QNAN : sign;
    if (exponent == 0)
        return sign | RECIP_INF;

    /* 1/M is exact for M = 1, and y = 2/M lies in (1, 2) otherwise */
    int exact = fraction == 0;
    int result_exponent = 253 - exponent + exact;
    if (result_exponent <= 0)
        return sign;
    uint32_t mantissa = 0;
    if (!exact)
        mantissa = recip_interpolate(fraction >> RECIP_X2_BITS, fraction & ((1u << RECIP_X2_BITS) - 1));
    return sign | ((uint32_t)result_exponent << 23) | mantissa;
}

uint32_t rsqrt32(uint32_t x)
{
    uint32_t sign = x & 0x80000000u;
    int exponent = (x >> 23) & 0xff;
    uint32_t fraction = x & 0x7fffff;

    if (exponent == 0xff && fraction)
        return RECIP_QNAN;
    if (exponent == 0)
        return RECIP_INF;
    if (sign)
        return RECIP_QNAN;
    if (exponent == 0xff)
        return 0;

    /* An odd biased exponent gives an even power, so z = M, else z = 2M */
    int odd = exponent & 1;
    int exact = odd && fraction == 0;
    int result_exponent = ((380 - exponent) >> 1) + exact;
    uint32_t mantissa = 0;
    if (!exact) {
        uint32_t index = 2 * RECIP_SEGMENTS + odd * RECIP_SEGMENTS + (fraction >> RECIP_X2_BITS);
        mantissa = recip_interpolate(index, fraction & ((1u << RECIP_X2_BITS) - 1));
    }
    return ((uint32_t)result_exponent << 23) | mantissa;
}
