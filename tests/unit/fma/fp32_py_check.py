#!/usr/bin/env python3
"""Compare the Python FMA model with results dumped by the C model."""
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
from fp32 import fma32  # noqa: E402


def main():
    passed = 0
    failed = 0
    with open(sys.argv[1]) as vectors:
        for line in vectors:
            x, y, z, expected = (int(word, 16) for word in line.split())
            actual = fma32(x, y, z)
            if actual == expected:
                passed += 1
                continue
            if failed < 20:
                print(f"mismatch x={x:08x} y={y:08x} z={z:08x} python={actual:08x} c={expected:08x}")
            failed += 1
    if passed == 0:
        failed += 1
    print(f"{'FAIL' if failed else 'PASS'}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
