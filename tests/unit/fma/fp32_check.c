/* Model check against the host fmaf, and vector dump for the Python model */
#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include "fp32.h"
#include "fma_vectors.h"

static float from_bits(uint32_t bits)
{
    float value;
    memcpy(&value, &bits, sizeof value);
    return value;
}

static uint32_t to_bits(float value)
{
    uint32_t bits;
    memcpy(&bits, &value, sizeof bits);
    return bits;
}

static uint32_t flush_input(uint32_t bits)
{
    return (bits & 0x7F800000u) == 0 ? (bits & 0x80000000u) : bits;
}

/*
 * Host reference. The host rounds tiny results to denormals, so a result at
 * or below 2^-126 is recomputed with x and y scaled to [1, 2) and z scaled
 * alike, which keeps every bit, and the scale is taken off afterwards. A z
 * that would scale below 2^-126 only acts as a sticky bit there, so it is
 * replaced by a tiny value of the same sign. Returns 0 when the vector
 * cannot be checked this way.
 */
static int host_reference(uint32_t x, uint32_t y, uint32_t z, uint32_t *result)
{
    x = flush_input(x);
    y = flush_input(y);
    z = flush_input(z);

    float value = fmaf(from_bits(x), from_bits(y), from_bits(z));
    uint32_t bits = to_bits(value);
    if (isnan(value)) {
        *result = FP32_QNAN;
        return 1;
    }
    if (isinf(value) || (bits & 0x7FFFFFFFu) > 0x00800000u) {
        *result = bits;
        return 1;
    }
    if ((x & 0x7FFFFFFFu) == 0 || (y & 0x7FFFFFFFu) == 0) {
        *result = bits;
        return 1;
    }

    int exp_x = (int)((x >> 23) & 0xFF);
    int exp_y = (int)((y >> 23) & 0xFF);
    int exp_z = (int)((z >> 23) & 0xFF);
    int scale = 254 - exp_x - exp_y;
    uint32_t scaled_x = (x & 0x807FFFFFu) | (127u << 23);
    uint32_t scaled_y = (y & 0x807FFFFFu) | (127u << 23);
    uint32_t scaled_z = z;
    if (exp_z != 0) {
        int exponent = exp_z + scale;
        if (exponent >= 255)
            return 0;
        if (exponent <= 0)
            scaled_z = (z & 0x80000000u) | (27u << 23);
        else
            scaled_z = (z & 0x807FFFFFu) | ((uint32_t)exponent << 23);
    }

    float scaled = fmaf(from_bits(scaled_x), from_bits(scaled_y), from_bits(scaled_z));
    uint32_t scaled_bits = to_bits(scaled);
    int exp_r = (int)((scaled_bits >> 23) & 0xFF);
    if ((scaled_bits & 0x7FFFFFFFu) == 0) {
        *result = scaled_bits;
        return 1;
    }
    if (exp_r == 0 || exp_r == 255)
        return 0;
    int exponent = exp_r - scale;
    if (exponent <= 0)
        *result = scaled_bits & 0x80000000u;
    else if (exponent >= 255)
        return 0;
    else
        *result = (scaled_bits & 0x807FFFFFu) | ((uint32_t)exponent << 23);
    return 1;
}

static long failures;
static long unchecked;

static void check(uint32_t x, uint32_t y, uint32_t z, long *passed)
{
    uint32_t expected;
    uint32_t actual = fma32(x, y, z);
    if (!host_reference(x, y, z, &expected)) {
        unchecked++;
        return;
    }
    if (actual == expected) {
        (*passed)++;
        return;
    }
    if (failures < 20)
        printf("mismatch x=%08x y=%08x z=%08x model=%08x host=%08x\n", x, y, z, actual, expected);
    failures++;
}

static int dump(long count, uint64_t seed, const char *path)
{
    FILE *file = fopen(path, "w");
    if (!file) {
        perror(path);
        return 1;
    }
    for (unsigned i = 0; i < CORNER_COUNT; i++)
        for (unsigned j = 0; j < CORNER_COUNT; j++)
            for (unsigned k = 0; k < CORNER_COUNT; k++) {
                uint32_t x = corner_values[i], y = corner_values[j], z = corner_values[k];
                fprintf(file, "%08x %08x %08x %08x\n", x, y, z, fma32(x, y, z));
            }

    for (unsigned i = 0; i < DIRECTED_COUNT; i++) {
        uint32_t x = directed_vectors[i][0], y = directed_vectors[i][1], z = directed_vectors[i][2];
        fprintf(file, "%08x %08x %08x %08x\n", x, y, z, fma32(x, y, z));
    }

    struct vector_rng rng = { seed };
    for (long i = 0; i < count; i++) {
        uint32_t x, y, z;
        make_vector(&rng, (enum vector_class)(i % CLASS_COUNT), &x, &y, &z);
        fprintf(file, "%08x %08x %08x %08x\n", x, y, z, fma32(x, y, z));
    }
    fclose(file);
    return 0;
}

int main(int argc, char **argv)
{
    if (argc == 5 && strcmp(argv[1], "--dump") == 0)
        return dump(atol(argv[2]), strtoull(argv[3], NULL, 0), argv[4]);

    long count = argc > 1 ? atol(argv[1]) : 10000000;
    uint64_t seed = argc > 2 ? strtoull(argv[2], NULL, 0) : 1;
    long passed = 0;
    long class_passed[CLASS_COUNT] = { 0 };

    /* Corner cross product */
    long corner_passed = 0;
    for (unsigned i = 0; i < CORNER_COUNT; i++)
        for (unsigned j = 0; j < CORNER_COUNT; j++)
            for (unsigned k = 0; k < CORNER_COUNT; k++)
                check(corner_values[i], corner_values[j], corner_values[k], &corner_passed);
    printf("%-14s %10ld passed\n", "corner", corner_passed);
    passed += corner_passed;

    long directed_passed = 0;
    for (unsigned i = 0; i < DIRECTED_COUNT; i++)
        check(directed_vectors[i][0], directed_vectors[i][1], directed_vectors[i][2], &directed_passed);
    printf("%-14s %10ld passed\n", "directed", directed_passed);
    passed += directed_passed;

    /* Random classes */
    struct vector_rng rng = { seed };
    for (long i = 0; i < count; i++) {
        enum vector_class kind = (enum vector_class)(i % CLASS_COUNT);
        uint32_t x, y, z;
        make_vector(&rng, kind, &x, &y, &z);
        check(x, y, z, &class_passed[kind]);
    }
    for (int kind = 0; kind < CLASS_COUNT; kind++) {
        printf("%-14s %10ld passed\n", vector_class_name[kind], class_passed[kind]);
        passed += class_passed[kind];
    }

    printf("unchecked %ld\n", unchecked);
    if (unchecked > count / 1000)
        failures++;
    printf("%s: %ld passed, %ld failed\n", failures ? "FAIL" : "PASS", passed, failures);
    return failures != 0;
}
