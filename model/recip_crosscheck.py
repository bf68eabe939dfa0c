#!/usr/bin/env python3
"""Compare the Python and C models of lss_recip on random and special inputs."""

import argparse
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import recip  # noqa: E402

SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF,
    0x3F800000, 0x40000000, 0x3F800001, 0x3FFFFFFF, 0x407FFFFF, 0x7E800000,
    0x7E800001, 0x7F000000, 0x7F7FFFFF, 0xFE800001, 0xFF7FFFFF, 0x00FFFFFF,
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("prover", help="recip_prove binary, used in its --eval mode")
    parser.add_argument("--count", type=int, default=1000000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    generator = random.Random(args.seed)
    inputs = SPECIALS + [generator.getrandbits(32) for _ in range(args.count)]
    text = "".join(f"{x:08x}\n" for x in inputs)
    mismatches = 0

    for name, function in (("rcp", recip.rcp32), ("rsqrt", recip.rsqrt32)):
        output = subprocess.run([args.prover, "--eval", name], input=text, capture_output=True, text=True, check=True)
        results = [int(word, 16) for word in output.stdout.split()]
        if len(results) != len(inputs):
            print(f"{name}: C model returned {len(results)} results for {len(inputs)} inputs")
            mismatches += 1
            continue
        wrong = 0
        for x, expected in zip(inputs, results):
            got = function(x)
            if got != expected:
                if wrong < 8:
                    print(f"{name}: input {x:08x} python {got:08x} c {expected:08x}")
                wrong += 1
        print(f"{name}: {len(inputs)} inputs, {wrong} mismatches")
        mismatches += wrong

    print(f"{'PASS' if mismatches == 0 else 'FAIL'}: Python and C models, {mismatches} mismatches")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
