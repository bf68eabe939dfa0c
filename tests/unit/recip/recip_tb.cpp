// Exhaustive-mantissa testbench for lss_recip against the bit-exact C model

#include <cstdint>
#include <cstdio>
#include <random>
#include <vector>

#include "Vlss_recip.h"
#include "verilated.h"

extern "C" {
#include "recip.c"
}

namespace {

const int LATENCY = 4;

struct Vector {
    bool rsqrt;
    uint32_t x;
};

std::vector<Vector> build_vectors()
{
    std::vector<Vector> vectors;
    vectors.reserve(3u << 23);

    // Every mantissa: rcp on [1,2), rsqrt on [1,2) and [2,4), interleaved
    for (uint32_t fraction = 0; fraction < (1u << 23); fraction++) {
        vectors.push_back({false, 0x3f800000u | fraction});
        vectors.push_back({true, 0x3f800000u | fraction});
        vectors.push_back({true, 0x40000000u | fraction});
    }

    // Every exponent and sign, with edge and random fractions, for both functions
    std::mt19937 random(12345);
    const uint32_t edges[] = {0, 1, 2, 0x400000, 0x3fffff, 0x7ffffe, 0x7fffff};
    for (uint32_t sign = 0; sign < 2; sign++) {
        for (uint32_t exponent = 0; exponent < 256; exponent++) {
            std::vector<uint32_t> fractions(edges, edges + 7);
            for (int i = 0; i < 40; i++)
                fractions.push_back(random() & 0x7fffff);
            for (uint32_t fraction : fractions) {
                uint32_t x = (sign << 31) | (exponent << 23) | fraction;
                vectors.push_back({false, x});
                vectors.push_back({true, x});
            }
        }
    }
    return vectors;
}

}  // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    Vlss_recip dut;
    std::vector<Vector> vectors = build_vectors();
    std::mt19937 random(777);

    // Expected output for each cycle, LATENCY cycles after its input
    const size_t ring = 8;
    bool expected_valid[ring] = {};
    uint32_t expected_value[ring] = {};
    uint32_t expected_input[ring] = {};
    bool expected_rsqrt[ring] = {};

    unsigned long long passed = 0;
    unsigned long long failed = 0;
    unsigned long long cycle = 0;
    size_t next = 0;

    auto tick = [&]() {
        dut.clk = 0;
        dut.eval();
        dut.clk = 1;
        dut.eval();
    };

    // Reset the valid pipeline with garbage on the inputs
    dut.rst = 1;
    dut.valid_in = 1;
    dut.rsqrt_in = 0;
    dut.x_in = 0x3f800000u;
    for (int i = 0; i < 6; i++)
        tick();
    dut.eval();
    if (dut.valid_out) {
        std::printf("valid_out set during reset\n");
        failed++;
    }
    dut.rst = 0;

    size_t drain = 0;
    while (next < vectors.size() || drain++ <= LATENCY) {
        // Inputs for this cycle, with a random bubble now and then
        bool valid = next < vectors.size() && (random() & 15) != 0;
        size_t slot = cycle % ring;
        expected_valid[slot] = valid;
        if (valid) {
            const Vector &vector = vectors[next++];
            dut.rsqrt_in = vector.rsqrt;
            dut.x_in = vector.x;
            expected_input[slot] = vector.x;
            expected_rsqrt[slot] = vector.rsqrt;
            expected_value[slot] = vector.rsqrt ? rsqrt32(vector.x) : rcp32(vector.x);
        } else {
            dut.rsqrt_in = random() & 1;
            dut.x_in = random();
        }
        dut.valid_in = valid;
        dut.clk = 0;
        dut.eval();

        // Outputs now belong to the inputs of LATENCY cycles ago (none before the first)
        size_t source = (cycle + ring - LATENCY) % ring;
        if (dut.valid_out != expected_valid[source]) {
            if (failed < 10)
                std::printf("cycle %llu: valid_out %d, expected %d\n", cycle, dut.valid_out, expected_valid[source]);
            failed++;
        } else if (expected_valid[source]) {
            if (dut.result == expected_value[source]) {
                passed++;
            } else {
                if (failed < 10)
                    std::printf("%s(0x%08x): rtl 0x%08x model 0x%08x\n", expected_rsqrt[source] ? "rsqrt" : "rcp",
                                expected_input[source], dut.result, expected_value[source]);
                failed++;
            }
        }
        dut.clk = 1;
        dut.eval();
        cycle++;
    }

    // Every vector must have come out exactly once
    if (failed == 0 && passed != vectors.size()) {
        std::printf("only %llu of %zu results seen\n", passed, vectors.size());
        failed++;
    }
    std::printf("recip: %llu passed, %llu failed\n", passed, failed);
    std::printf("%s\n", failed ? "FAIL" : "PASS");
    dut.final();
    return failed ? 1 : 0;
}
