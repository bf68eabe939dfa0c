/* Exhaustive faithful-rounding proof of the bit-exact rcp32 and rsqrt32. */

#include <math.h>
#include <pthread.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "recip.c"

#define MAX_THREADS 16
#define REPORTED_FAILURES 8

typedef unsigned __int128 wide;

enum function { RCP, RSQRT };

struct tally {
    unsigned long long cases;
    unsigned long long failures;
    long double worst_ulp;
    uint32_t worst_input;
    uint32_t first_failures[REPORTED_FAILURES];
};

struct job {
    enum function function;
    uint32_t first;
    uint64_t count;
    int measure;
    struct tally tally;
};

static uint32_t evaluate(enum function function, uint32_t x)
{
    return function == RCP ? rcp32(x) : rsqrt32(x);
}

/*
 * Exact test that r is one of the two FP32 neighbours of the exact value.
 * Bounds are kept on a half-ulp grid so that the lower neighbour of a power
 * of two (half an ulp below it) is handled too.
 */
static int faithful(enum function function, uint32_t x, uint32_t r)
{
    int exponent = (x >> 23) & 0xff;
    wide operand = (x & 0x7fffff) | 0x800000;
    int result_exponent = (r >> 23) & 0xff;
    uint64_t significand = (r & 0x7fffff) | 0x800000;

    if (result_exponent == 0 || result_exponent == 0xff)
        return 0;
    wide lower = (r & 0x7fffff) ? 2 * significand - 2 : 2 * significand - 1;
    wide upper = 2 * significand + 2;

    /* rcp: lower * x < 1 < upper * x; rsqrt: lower^2 * x < 1 < upper^2 * x */
    int power;
    if (function == RCP) {
        power = 301 - result_exponent - exponent;
        lower *= operand;
        upper *= operand;
    } else {
        power = 452 - 2 * result_exponent - exponent;
        lower = lower * lower * operand;
        upper = upper * upper * operand;
    }
    if (power < 0 || power > 120)
        return 0;
    wide one = (wide)1 << power;
    return lower < one && upper > one;
}

/* Contract result class, then the faithful test for normal results */
static int check(enum function function, uint32_t x, uint32_t r)
{
    uint32_t sign = x & 0x80000000u;
    int exponent = (x >> 23) & 0xff;
    uint32_t fraction = x & 0x7fffff;

    if (exponent == 0xff && fraction)
        return r == RECIP_QNAN;
    if (function == RCP) {
        if (exponent == 0)
            return r == (sign | RECIP_INF);
        if (exponent == 0xff)
            return r == sign;
        if (exponent > 253 || (exponent == 253 && fraction))
            return r == sign;
        return (r & 0x80000000u) == sign && faithful(RCP, x, r);
    }
    if (exponent == 0)
        return r == RECIP_INF;
    if (sign)
        return r == RECIP_QNAN;
    if (exponent == 0xff)
        return r == 0;
    return (r & 0x80000000u) == 0 && faithful(RSQRT, x, r);
}

/* |r - exact| in ulps of the binade of r */
static long double error_ulp(enum function function, uint32_t x, uint32_t r)
{
    int exponent = (x >> 23) & 0xff;
    long double operand = ldexpl((long double)((x & 0x7fffff) | 0x800000), exponent - 150);
    int result_exponent = (r >> 23) & 0xff;
    long double result = ldexpl((long double)((r & 0x7fffff) | 0x800000), result_exponent - 150);
    long double exact = function == RCP ? 1.0L / operand : 1.0L / sqrtl(operand);
    return fabsl(result - exact) / ldexpl(1.0L, result_exponent - 150);
}

static void *run_job(void *argument)
{
    struct job *job = argument;
    struct tally *tally = &job->tally;

    for (uint64_t step = 0; step < job->count; step++) {
        uint32_t x = job->first + (uint32_t)step;
        uint32_t r = evaluate(job->function, x);
        tally->cases++;
        if (!check(job->function, x, r)) {
            if (tally->failures < REPORTED_FAILURES)
                tally->first_failures[tally->failures] = x;
            tally->failures++;
            continue;
        }
        if (job->measure) {
            long double error = error_ulp(job->function, x, r);
            if (error > tally->worst_ulp) {
                tally->worst_ulp = error;
                tally->worst_input = x;
            }
        }
    }
    return NULL;
}

/* Split [first, first + count) over the threads and merge their tallies */
static struct tally run(enum function function, uint32_t first, uint64_t count, int measure, int threads)
{
    struct job jobs[MAX_THREADS];
    pthread_t handles[MAX_THREADS];
    uint64_t share = (count + threads - 1) / threads;
    struct tally total;

    memset(&total, 0, sizeof total);
    for (int t = 0; t < threads; t++) {
        uint64_t start = share * t;
        memset(&jobs[t], 0, sizeof jobs[t]);
        jobs[t].function = function;
        jobs[t].first = first + (uint32_t)start;
        jobs[t].count = start >= count ? 0 : (count - start < share ? count - start : share);
        jobs[t].measure = measure;
        pthread_create(&handles[t], NULL, run_job, &jobs[t]);
    }
    for (int t = 0; t < threads; t++) {
        pthread_join(handles[t], NULL);
        struct tally *part = &jobs[t].tally;
        for (unsigned long long i = 0; i < part->failures && i < REPORTED_FAILURES; i++)
            if (total.failures + i < REPORTED_FAILURES)
                total.first_failures[total.failures + i] = part->first_failures[i];
        total.cases += part->cases;
        total.failures += part->failures;
        if (part->worst_ulp > total.worst_ulp) {
            total.worst_ulp = part->worst_ulp;
            total.worst_input = part->worst_input;
        }
    }
    return total;
}

static unsigned long long report(const char *name, struct tally tally, int measure)
{
    printf("%-34s %12llu cases %10llu failures", name, tally.cases, tally.failures);
    if (measure)
        printf("  max error %.8Lf ulp at 0x%08x", tally.worst_ulp, tally.worst_input);
    printf("\n");
    for (unsigned long long i = 0; i < tally.failures && i < REPORTED_FAILURES; i++)
        printf("  failing input 0x%08x\n", tally.first_failures[i]);
    return tally.failures;
}

/* Print the results for hex inputs on stdin, for the cross-check against the Python model */
static int evaluate_stream(const char *name)
{
    enum function function = strcmp(name, "rsqrt") == 0 ? RSQRT : RCP;
    unsigned int x;

    while (scanf("%x", &x) == 1)
        printf("%08x\n", evaluate(function, x));
    return 0;
}

int main(int argc, char **argv)
{
    int threads = 4;
    int sweep = 1;

    for (int i = 1; i < argc; i++) {
        if (strcmp(argv[i], "--eval") == 0 && i + 1 < argc)
            return evaluate_stream(argv[i + 1]);
        if (strcmp(argv[i], "--threads") == 0 && i + 1 < argc)
            threads = atoi(argv[++i]);
        else if (strcmp(argv[i], "--mantissas-only") == 0)
            sweep = 0;
        else {
            fprintf(stderr, "usage: %s [--threads N] [--mantissas-only] | --eval rcp|rsqrt\n", argv[0]);
            return 2;
        }
    }
    if (threads < 1 || threads > MAX_THREADS)
        threads = 4;

    unsigned long long failures = 0;

    /* Every mantissa, measured: one binade for rcp, both exponent parities for rsqrt */
    failures += report("rcp   mantissas, x in [1,2)", run(RCP, 0x3f800000u, 1u << 23, 1, threads), 1);
    failures += report("rsqrt mantissas, x in [1,2)", run(RSQRT, 0x3f800000u, 1u << 23, 1, threads), 1);
    failures += report("rsqrt mantissas, x in [2,4)", run(RSQRT, 0x40000000u, 1u << 23, 1, threads), 1);

    /* Every bit pattern, against the special-case rules and the faithful test */
    if (sweep) {
        failures += report("rcp   all 2^32 inputs", run(RCP, 0, 1ull << 32, 0, threads), 0);
        failures += report("rsqrt all 2^32 inputs", run(RSQRT, 0, 1ull << 32, 0, threads), 0);
    }

    printf("%s: %llu failures\n", failures ? "FAIL" : "PASS", failures);
    return failures ? 1 : 0;
}
