/* Operand generator for the FMA checks */
#ifndef FMA_VECTORS_H
#define FMA_VECTORS_H

#include <stdint.h>
#include "fp32.h"

enum vector_class {
    CLASS_UNIFORM,
    CLASS_NEAR,
    CLASS_CANCEL,
    CLASS_EXACT_CANCEL,
    CLASS_Z_DOMINANT,
    CLASS_UNDERFLOW,
    CLASS_OVERFLOW,
    CLASS_CONSTANT,
    CLASS_SPECIAL,
    CLASS_COUNT
};

static const char *const vector_class_name[CLASS_COUNT] = {
    "uniform", "near", "cancel", "exact_cancel", "z_dominant",
    "underflow", "overflow", "constant", "special"
};

struct vector_rng {
    uint64_t state;
};

static inline uint64_t rng_next(struct vector_rng *rng)
{
    uint64_t value = (rng->state += 0x9E3779B97F4A7C15ull);
    value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
    value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
    return value ^ (value >> 31);
}

static inline uint32_t rng_below(struct vector_rng *rng, uint32_t limit)
{
    return (uint32_t)(rng_next(rng) % limit);
}

static inline int rng_range(struct vector_rng *rng, int low, int high)
{
    return low + (int)rng_below(rng, (uint32_t)(high - low + 1));
}

static inline uint32_t fp_pack(uint32_t sign, int exponent, uint32_t fraction)
{
    return (sign << 31) | ((uint32_t)exponent << 23) | (fraction & 0x7FFFFF);
}

/* Fractions with a bias toward short and all-ones patterns */
static inline uint32_t random_fraction(struct vector_rng *rng)
{
    uint32_t bits = (uint32_t)rng_next(rng);
    switch (rng_below(rng, 8)) {
    case 0:
        return 0;
    case 1:
        return 0x7FFFFF;
    case 2:
        return bits & 0x7F0000;
    case 3:
        return 0x7FFFFF ^ (1u << rng_below(rng, 23));
    default:
        return bits & 0x7FFFFF;
    }
}

static inline int clamp_exponent(int exponent)
{
    if (exponent < 1)
        return 1;
    if (exponent > 254)
        return 254;
    return exponent;
}

static inline uint32_t random_normal(struct vector_rng *rng, int low, int high)
{
    return fp_pack((uint32_t)rng_below(rng, 2), clamp_exponent(rng_range(rng, low, high)), random_fraction(rng));
}

static inline uint32_t random_special(struct vector_rng *rng)
{
    static const uint32_t fixed[] = {
        0x00000000u, 0x80000000u, 0x7F800000u, 0xFF800000u, 0x7FC00000u, 0xFFC00000u,
        0x7F800001u, 0xFFFFFFFFu, 0x7FBFFFFFu, 0x3F800000u, 0xBF800000u, 0x40000000u,
        0xC0000000u, 0x7F7FFFFFu, 0xFF7FFFFFu, 0x00800000u, 0x80800000u, 0x00800001u,
        0x3F7FFFFFu, 0x3FFFFFFFu, 0x34000000u, 0x1F800000u, 0x5F800000u, 0x00FFFFFFu
    };
    uint32_t pick = rng_below(rng, 32);
    if (pick < sizeof fixed / sizeof fixed[0])
        return fixed[pick];
    if (pick < 28)
        return fp_pack((uint32_t)rng_below(rng, 2), 0, (uint32_t)rng_next(rng));
    if (pick < 30)
        return fp_pack((uint32_t)rng_below(rng, 2), 0xFF, (uint32_t)rng_next(rng) | 1);
    return (uint32_t)rng_next(rng);
}

/* Operands of one class; the sum exponent is steered by the product exponent */
static inline void make_vector(struct vector_rng *rng, enum vector_class kind,
                               uint32_t *x, uint32_t *y, uint32_t *z)
{
    int exp_x, exp_y, exp_p;
    uint32_t product;

    switch (kind) {
    case CLASS_UNIFORM:
        *x = (uint32_t)rng_next(rng);
        *y = (uint32_t)rng_next(rng);
        *z = (uint32_t)rng_next(rng);
        return;

    case CLASS_NEAR:
        *x = random_normal(rng, 110, 144);
        *y = random_normal(rng, 110, 144);
        exp_p = (int)((*x >> 23) & 0xFF) + (int)((*y >> 23) & 0xFF) - 127;
        *z = random_normal(rng, exp_p - 60, exp_p + 35);
        return;

    case CLASS_CANCEL:
        *x = random_normal(rng, 100, 154);
        *y = random_normal(rng, 100, 154);
        product = fma32(*x, *y, 0) ^ 0x80000000u;
        switch (rng_below(rng, 4)) {
        case 0:
            *z = product ^ ((uint32_t)rng_next(rng) & 0xFFFu);
            break;
        case 1:
            *z = product + ((uint32_t)rng_range(rng, -1, 1) << 23) + (uint32_t)rng_range(rng, -3, 3);
            break;
        default:
            *z = product + (uint32_t)rng_range(rng, -3, 3);
            break;
        }
        return;

    case CLASS_EXACT_CANCEL:
        *x = random_normal(rng, 60, 190) & 0xFFFFF000u;
        *y = random_normal(rng, 60, 190) & 0xFFFFF000u;
        if (rng_below(rng, 4) == 0)
            *y = rng_below(rng, 2) ? 0x3F800000u : 0xC0000000u;
        *z = fma32(*x, *y, 0) ^ 0x80000000u;
        return;

    case CLASS_Z_DOMINANT:
        *x = random_normal(rng, 40, 200);
        *y = random_normal(rng, 40, 200);
        exp_p = (int)((*x >> 23) & 0xFF) + (int)((*y >> 23) & 0xFF) - 127;
        *z = random_normal(rng, exp_p + 20, exp_p + 30);
        return;

    case CLASS_UNDERFLOW:
        exp_x = rng_range(rng, 1, 127);
        exp_y = clamp_exponent(rng_range(rng, -27, 5) - exp_x + 127);
        *x = fp_pack((uint32_t)rng_below(rng, 2), exp_x, random_fraction(rng));
        *y = fp_pack((uint32_t)rng_below(rng, 2), exp_y, random_fraction(rng));
        switch (rng_below(rng, 4)) {
        case 0:
            *z = rng_below(rng, 2) << 31;
            break;
        case 1:
            *z = fma32(*x, *y, 0) ^ 0x80000000u;
            *z += (uint32_t)rng_range(rng, -2, 2);
            break;
        default:
            *z = random_normal(rng, 1, 30);
            break;
        }
        return;

    case CLASS_OVERFLOW:
        exp_x = rng_range(rng, 127, 254);
        exp_y = clamp_exponent(254 - exp_x + 127 + rng_range(rng, -3, 2));
        *x = fp_pack((uint32_t)rng_below(rng, 2), exp_x, random_fraction(rng));
        *y = fp_pack((uint32_t)rng_below(rng, 2), exp_y, random_fraction(rng));
        *z = rng_below(rng, 2) ? random_normal(rng, 200, 254) : (uint32_t)rng_next(rng);
        return;

    case CLASS_CONSTANT:
        *x = random_normal(rng, 1, 254);
        *y = rng_below(rng, 2) ? 0x3F800000u : 0xC0000000u;
        exp_p = (int)((*x >> 23) & 0xFF);
        *z = rng_below(rng, 8) == 0 ? (*x ^ 0x80000000u) : random_normal(rng, exp_p - 30, exp_p + 30);
        if (rng_below(rng, 2)) {
            uint32_t swap = *x;
            *x = *y;
            *y = swap;
        }
        return;

    default:
        *x = rng_below(rng, 3) ? random_special(rng) : random_normal(rng, 100, 154);
        *y = rng_below(rng, 3) ? random_special(rng) : random_normal(rng, 100, 154);
        *z = rng_below(rng, 3) ? random_special(rng) : random_normal(rng, 100, 154);
        return;
    }
}

/* Cross product of these values in all three positions */
static const uint32_t corner_values[] = {
    0x00000000u, 0x80000000u, 0x00000001u, 0x807FFFFFu, 0x7F800000u, 0xFF800000u,
    0x7FC00000u, 0xFF800001u, 0x3F800000u, 0xBF800000u, 0xC0000000u, 0x40000000u,
    0x7F7FFFFFu, 0xFF7FFFFFu, 0x00800000u, 0x80800000u, 0x00800001u, 0x1F800000u,
    0x9F800001u, 0x3FFFFFFFu, 0xBF7FFFFFu, 0x33800000u, 0x4B800000u, 0x5F7FFFFFu
};

#define CORNER_COUNT (sizeof corner_values / sizeof corner_values[0])

/* Hand-picked cases that random operands rarely hit */
static const uint32_t directed_vectors[][3] = {
    /* x*y + z is exactly one unit of the product window */
    { 0x3F800001u, 0x3F800001u, 0xBF800002u },
    { 0x3F800001u, 0xBF800001u, 0x3F800002u },
    /* exact cancellation gives +0 for either sign order */
    { 0x3FC00000u, 0x40000000u, 0xC0400000u },
    { 0xBFC00000u, 0x40000000u, 0x40400000u },
    /* (-0) + (-0) and (+0) + (-0) */
    { 0x80000000u, 0x3F800000u, 0x80000000u },
    { 0x00000000u, 0x3F800000u, 0x80000000u },
    /* a tie that carries into the exponent, to 1.0 and to infinity */
    { 0x3F7FFFFFu, 0x3F800000u, 0x33000000u },
    { 0x7F7FFFFFu, 0x3F800000u, 0x73000000u },
    /* just under half an ulp above the largest normal */
    { 0x7F7FFFFFu, 0x3F800000u, 0x72FFFFFFu },
    /* rounds up to 2^-126, flushes just below it, flushes with its sign */
    { 0x00800001u, 0x3F7FFFFEu, 0x00000000u },
    { 0x00800000u, 0x3F7FFFFFu, 0x00000000u },
    { 0x80800000u, 0x3F7FFFFFu, 0x00000000u },
    { 0x00800000u, 0x3F800000u, 0x80800001u },
    /* ties to even, above and below a tie, in addition and subtraction */
    { 0x4B800000u, 0x3F800000u, 0x3F800000u },
    { 0x4B800001u, 0x3F800000u, 0x3F800000u },
    { 0x4B800000u, 0x3F800000u, 0x3F800001u },
    { 0x4C000000u, 0x3F800000u, 0xBF800000u },
    { 0x4C000000u, 0x3F800000u, 0xBF800001u },
    /* a tie in the product broken by z far below the window */
    { 0x3F800800u, 0x3F800800u, 0x00000000u },
    { 0x3F800800u, 0x3F800800u, 0x0D800000u },
    { 0x3F800800u, 0x3F800800u, 0x8D800000u },
    /* z one place beyond the product's reach, and just within it */
    { 0x3F800000u, 0x3F800000u, 0x4D000000u },
    { 0x3FFFFFFFu, 0x3FFFFFFFu, 0x4C800000u },
    { 0x3FFFFFFFu, 0x3FFFFFFFu, 0xCC800000u },
    /* the constants 1.0 and -2.0 */
    { 0x40490FDBu, 0x3F800000u, 0xC0490FDBu },
    { 0x40490FDBu, 0xC0000000u, 0x40C90FDBu },
    { 0x00800000u, 0xC0000000u, 0x00000000u }
};

#define DIRECTED_COUNT (sizeof directed_vectors / sizeof directed_vectors[0])

#endif
