#!/usr/bin/env python3
"""Issue and result tokens for the datapath bench, with results from the reference model."""
import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases  # noqa: E402
from lss_model import Primitive, Ray, intersect  # noqa: E402

CASE_FILES = ("cases_corner.hex", "cases_precision.hex", "cases_random.hex", "cases_workload.hex")

# Words that stress the flag and special paths
SPECIAL_WORDS = (0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000,
                 0x7FC00000, 0xFFC00001, 0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x3F800000,
                 0xBF800000, 0x5F000000, 0x1F000000)


def raw_word(rng):
    """A word that is usually an ordinary number and sometimes a special pattern."""
    draw = rng.random()
    if draw < 0.08:
        return rng.choice(SPECIAL_WORDS)
    if draw < 0.12:
        return rng.getrandbits(32)
    exponent = rng.randint(120, 134)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def raw_tests(rng, count):
    """Primitives and rays from loose bit patterns, mostly near each other."""
    tests = []
    for _ in range(count):
        words = [raw_word(rng) for _ in range(16)]
        if rng.random() < 0.5:
            words[14] = rng.choice((0x00000000, 0x80000000, 0x00000001, 0x3DCCCCCD))
            words[15] = rng.choice((0x7F800000, 0x461C4000, 0x3F000000))
        prim = Primitive(tuple(words[0:3]), tuple(words[3:6]), words[6] & 0x7FFFFFFF,
                         words[7] & 0x7FFFFFFF, rng.getrandbits(24), rng.random() < 0.7)
        ray = Ray(tuple(words[8:11]), tuple(words[11:14]), words[14], words[15])
        tests.append((prim, ray, rng.getrandbits(8)))
    return tests


def case_tests(directory):
    """Tests and end markers of the committed case files, in file order."""
    items = []
    for name in CASE_FILES:
        for record in make_cases.read(os.path.join(directory, name)):
            if record["last"]:
                items.append(("end", record["slot"]))
            else:
                items.append(("test", make_cases.primitive(record), make_cases.ray(record),
                              record["slot"]))
    return items


def tokens(items, rng):
    """Issue tokens: a test, an end marker, or a test that carries the end marker before it."""
    out = []
    pending_end = None
    for item in items:
        if item[0] == "end":
            if pending_end is not None:
                out.append((None, pending_end))
            pending_end = item[1]
            continue
        if pending_end is not None and rng.random() < 0.5:
            out.append((item[1:], pending_end))
            pending_end = None
            continue
        if pending_end is not None:
            out.append((None, pending_end))
            pending_end = None
        out.append((item[1:], None))
    if pending_end is not None:
        out.append((None, pending_end))
    return out


def line(token):
    test, end_slot = token
    fields = [int(test is not None), int(end_slot is not None), end_slot or 0]
    if test is None:
        fields += [0] * 3 + [0] * 16 + [0, 0, 0]
    else:
        prim, ray, slot = test
        hit, t, kind = intersect(prim, ray)
        fields += [slot, prim.id, int(prim.opaque)]
        fields += list(prim.a) + list(prim.b) + [prim.ra, prim.rb] + list(ray.o) + list(ray.d)
        fields += [ray.tmin, ray.tmax, int(hit), t, kind]
    return " ".join("%x" % f for f in fields)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--raw", type=int, default=3000, help="tests from loose bit patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=0, help="keep only the first N tokens")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    items = case_tests(os.path.join(ROOT, "tests", "cases"))
    raw = [("test",) + t for t in raw_tests(rng, args.raw)]
    # Spread the loose tests through the case tests, with a few end markers of their own
    for test in raw:
        items.insert(rng.randrange(len(items) + 1), test)
        if rng.random() < 0.05:
            items.insert(rng.randrange(len(items) + 1), ("end", rng.getrandbits(8)))
    out = tokens(items, rng)
    if args.limit:
        out = out[:args.limit]
    with open(args.output, "w") as handle:
        for token in out:
            handle.write(line(token) + "\n")
    print(f"{len(out)} tokens written to {args.output}")


if __name__ == "__main__":
    main()
