// Verilator bench for lss_fma against the C model
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <vector>

#include "Vlss_fma.h"
#include "verilated.h"

extern "C" {
#include "fp32.h"
#include "fma_vectors.h"
}

struct operands {
    uint32_t x;
    uint32_t y;
    uint32_t z;
    int kind;
};

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    long count = argc > 1 ? atol(argv[1]) : 2000000;
    uint64_t seed = argc > 2 ? strtoull(argv[2], nullptr, 0) : 1;

    // Corner cross product and directed cases first, then the random classes
    std::vector<operands> vectors;
    for (unsigned i = 0; i < CORNER_COUNT; i++)
        for (unsigned j = 0; j < CORNER_COUNT; j++)
            for (unsigned k = 0; k < CORNER_COUNT; k++)
                vectors.push_back({corner_values[i], corner_values[j], corner_values[k], CLASS_COUNT});
    for (unsigned i = 0; i < DIRECTED_COUNT; i++)
        vectors.push_back({directed_vectors[i][0], directed_vectors[i][1], directed_vectors[i][2], CLASS_COUNT + 1});
    vector_rng rng = {seed};
    for (long i = 0; i < count; i++) {
        operands v;
        v.kind = (int)(i % CLASS_COUNT);
        make_vector(&rng, (vector_class)v.kind, &v.x, &v.y, &v.z);
        vectors.push_back(v);
    }

    Vlss_fma *dut = new Vlss_fma;
    long passed = 0;
    long failed = 0;
    long class_passed[CLASS_COUNT + 2] = {0};

    // One vector per cycle; vector n is on the result after the edge that ends cycle n+1
    dut->clk = 0;
    dut->eval();
    for (size_t cycle = 0; cycle < vectors.size() + 2; cycle++) {
        if (cycle < vectors.size()) {
            dut->x = vectors[cycle].x;
            dut->y = vectors[cycle].y;
            dut->z = vectors[cycle].z;
        } else {
            dut->x = 0x7FC00000u;
            dut->y = 0x7FC00000u;
            dut->z = 0x7FC00000u;
        }
        dut->eval();
        dut->clk = 1;
        dut->eval();
        dut->clk = 0;
        dut->eval();
        if (cycle < 1 || cycle > vectors.size())
            continue;

        const operands &v = vectors[cycle - 1];
        uint32_t expected = fma32(v.x, v.y, v.z);
        if (dut->result == expected) {
            passed++;
            class_passed[v.kind]++;
            continue;
        }
        if (failed < 20)
            printf("mismatch x=%08x y=%08x z=%08x rtl=%08x model=%08x\n", v.x, v.y, v.z, dut->result, expected);
        failed++;
    }

    printf("%-14s %10ld passed\n", "corner", class_passed[CLASS_COUNT]);
    printf("%-14s %10ld passed\n", "directed", class_passed[CLASS_COUNT + 1]);
    for (int kind = 0; kind < CLASS_COUNT; kind++)
        printf("%-14s %10ld passed\n", vector_class_name[kind], class_passed[kind]);
    if (passed == 0)
        failed++;
    printf("%s: %ld passed, %ld failed\n", failed ? "FAIL" : "PASS", passed, failed);

    dut->final();
    delete dut;
    return failed ? 1 : 0;
}
