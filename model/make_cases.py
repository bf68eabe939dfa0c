#!/usr/bin/env python3
"""Writes the testbench case files of tests/cases from the reference model."""
import argparse
import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fp32 import fma32  # noqa: E402
from lss_model import (KIND_CAP_A, KIND_CONE, KIND_NONE, HitRecord, Primitive, Ray, bits, entry_exact,  # noqa: E402
                       intersect, is_nan, value)
from recip import rsqrt32  # noqa: E402

# Record layout, 768 bits, most significant field first: (name, msb, width)
FIELDS = (
    ("first", 767, 4),
    ("last", 763, 4),
    ("opaque", 759, 4),
    ("accept", 755, 4),
    ("hit", 751, 4),
    ("win", 747, 4),
    ("kind", 743, 4),
    ("slot", 735, 8),
    ("id", 727, 24),
    ("origin", 703, 96),
    ("dir", 607, 96),
    ("tmin", 511, 32),
    ("tmax", 479, 32),
    ("p0", 447, 96),
    ("p1", 351, 96),
    ("r0", 255, 32),
    ("r1", 223, 32),
    ("t", 191, 32),
    ("record_t", 159, 32),
    ("record_kind", 127, 4),
    ("record_id", 119, 24),
    ("ray", 95, 32),
    ("index", 63, 32),
    ("category", 31, 32),
)
RECORD_BITS = 768
VECTORS = ("origin", "dir", "p0", "p1")
END_OF_FILE = 0xFFFFFFFF << (RECORD_BITS - 32)

CATEGORIES = (
    (0, "random"),
    (1, "tie"),
    (2, "review"),
    (3, "a_equals_b"),
    (4, "tangent_cap"),
    (5, "tangent_cone"),
    (6, "inside"),
    (7, "contained"),
    (8, "cylinder"),
    (9, "point_cone"),
    (10, "nan"),
    (11, "infinity"),
    (12, "denormal"),
    (13, "tmin_edge"),
    (14, "tmax_edge"),
    (15, "caps_only"),
    (16, "axis_parallel"),
    (17, "zero_direction"),
    (18, "overflow"),
    (19, "signed_zero"),
    (20, "hair"),
    (21, "fur"),
    (22, "cable"),
    (23, "workload"),
    (24, "negative_t"),
    (25, "wide_range"),
    (26, "origin_shift"),
    (27, "exact_tie"),
    (28, "cancellation"),
    (29, "long_cap_b"),
    (30, "rounding_tie"),
    (31, "short_segment"),
)
CATEGORY_NAMES = dict(CATEGORIES)
CATEGORY_CODES = {name: code for code, name in CATEGORIES}


# Record packing

def pack(record):
    word = 0
    for name, msb, width in FIELDS:
        field = record.get(name, 0)
        if name in VECTORS:
            field = field[0] | (field[1] << 32) | (field[2] << 64)
        field = int(field)
        if field >> width:
            raise ValueError("%s does not fit in %d bits" % (name, width))
        word |= field << (msb - width + 1)
    text = "%0192x" % word
    return "_".join(text[i:i + 8] for i in range(0, 192, 8))


def unpack(word):
    record = {}
    for name, msb, width in FIELDS:
        field = (word >> (msb - width + 1)) & ((1 << width) - 1)
        if name in VECTORS:
            field = (field & 0xFFFFFFFF, (field >> 32) & 0xFFFFFFFF, field >> 64)
        record[name] = field
    return record


def read(path):
    records = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            word = int(line.replace("_", ""), 16)
            if word == END_OF_FILE:
                break
            records.append(unpack(word))
    return records


def primitive(record):
    return Primitive(record["p0"], record["p1"], record["r0"], record["r1"], record["id"],
                     bool(record["opaque"]))


def ray(record):
    return Ray(record["origin"], record["dir"], record["tmin"], record["tmax"])


# Values

def f32(x):
    return bits(x)


def vec(x):
    return tuple(bits(c) for c in x)


def sub(x, y):
    return [x[i] - y[i] for i in range(3)]


def add(x, y):
    return [x[i] + y[i] for i in range(3)]


def scale(x, s):
    return [c * s for c in x]


def dot(x, y):
    return sum(x[i] * y[i] for i in range(3))


def cross(x, y):
    return [x[1] * y[2] - x[2] * y[1], x[2] * y[0] - x[0] * y[2], x[0] * y[1] - x[1] * y[0]]


def normalise(x):
    return scale(x, 1.0 / math.sqrt(dot(x, x)))


def random_unit(rng):
    while True:
        x = [rng.uniform(-1, 1) for _ in range(3)]
        n = dot(x, x)
        if 1e-4 < n <= 1:
            return scale(x, 1 / math.sqrt(n))


def perpendicular(axis, rng):
    return normalise(cross(axis, random_unit(rng)))


def log_uniform(rng, low, high):
    return math.exp(rng.uniform(math.log(low), math.log(high)))


def make_ray(origin, direction, tmin=0.0, tmax=1.0e4):
    return Ray(vec(origin), vec(normalise(direction)), f32(tmin), f32(tmax))


def raw_ray(origin, direction, tmin, tmax):
    return Ray(tuple(origin), tuple(direction), tmin, tmax)


def make_prim(a, b, ra, rb, prim_id=0, opaque=True):
    return Primitive(vec(a), vec(b), f32(ra), f32(rb), prim_id, opaque)


# Ray groups and records

class CaseFile:
    def __init__(self, name, seed, description):
        self.name = name
        self.seed = seed
        self.description = description
        self.records = []
        self.rays = 0

    def add_ray(self, ray, tests, category, slot=None):
        """tests: list of (prim, accept), optionally followed by a category and a hand-worked
        (hit, t, kind) that replaces the model's result. Records run in order."""
        number = self.rays
        self.rays += 1
        slot = number % 256 if slot is None else slot
        entry = HitRecord(ray.tmax)
        common = {"slot": slot, "origin": ray.o, "dir": ray.d, "tmin": ray.tmin, "tmax": ray.tmax,
                  "ray": number}
        for position, test in enumerate(tests):
            prim, accept = test[0], test[1]
            test_category = test[2] if len(test) > 2 else category
            hit, t, kind = test[3] if len(test) > 3 else intersect(prim, ray)
            win = False
            if hit:
                win = entry.offer(t, prim.id, kind, prim.opaque or accept)
            self._append(common, first=position == 0, last=0, opaque=int(prim.opaque),
                         accept=int(accept and not prim.opaque), hit=int(hit), win=int(win),
                         kind=kind, id=prim.id, p0=prim.a, p1=prim.b, r0=prim.ra, r1=prim.rb, t=t,
                         entry=entry, category=test_category)
        self._append(common, first=not tests, last=1, entry=entry, category=category,
                     p0=(0, 0, 0), p1=(0, 0, 0))

    def _append(self, common, entry, category, **fields):
        record = dict(common)
        record.update(fields)
        record["first"] = int(record["first"])
        record["record_t"], record["record_id"], record["record_kind"] = entry.entry()
        record["index"] = len(self.records)
        record["category"] = CATEGORY_CODES[category]
        self.records.append(record)

    def text(self):
        fields = " ".join("%s[%d:%d]" % (name, msb, msb - width + 1) for name, msb, width in FIELDS)
        seed = "" if self.seed is None else " (seed %d)" % self.seed
        lines = [
            "// Generated by model/make_cases.py%s. Do not edit." % seed,
            "// %s: %d records, %d rays, then one end-of-file record (flags ffffffff)."
            % (self.description, len(self.records), self.rays),
            "// %s" % fields,
        ]
        lines += [pack(record) for record in self.records]
        lines.append(pack_end())
        return "\n".join(lines) + "\n"


def pack_end():
    text = "%0192x" % END_OF_FILE
    return "_".join(text[i:i + 8] for i in range(0, 192, 8))


# Random tests

def random_primitive(rng, point, along, prim_id, opaque):
    ra = log_uniform(rng, 0.05, 2.0)
    shape = rng.random()
    if shape < 0.25:
        rb = ra
    elif shape < 0.3:
        rb = 0.0
    else:
        rb = log_uniform(rng, 0.05, 2.0)
    length = 0.0 if rng.random() < 0.03 else log_uniform(rng, 0.01, 10.0)
    axis = random_unit(rng)
    reach = max(ra, rb) * rng.uniform(0.0, 1.6)
    centre = add(point, scale(perpendicular(along, rng), reach))
    start = add(centre, scale(axis, -length * rng.uniform(0.0, 1.0)))
    end = add(start, scale(axis, length))
    return make_prim(start, end, ra, rb, prim_id, opaque)


def random_cases(seed, target):
    rng = random.Random(seed)
    cases = CaseFile("cases_random.hex", seed, "random primitives, several per ray")
    while len(cases.records) < target:
        origin = [rng.uniform(-20, 20) for _ in range(3)]
        if rng.random() < 0.1:
            origin = scale(origin, 20.0)
        aim = [rng.uniform(-5, 5) for _ in range(3)]
        direction = normalise(sub(aim, origin))
        distance = math.sqrt(dot(sub(aim, origin), sub(aim, origin)))
        count = rng.randint(1, 8)
        ids = rng.sample(range(1, 1 << 24), count + 1)
        tests = []
        for i in range(count):
            point = add(origin, scale(direction, distance * rng.uniform(0.2, 1.5)))
            opaque = rng.random() < 0.7
            tests.append((random_primitive(rng, point, direction, ids[i], opaque), rng.random() < 0.5))

        # equal t from a copy under another ID, in either order
        if rng.random() < 0.15:
            prim, accept = tests[rng.randrange(count)]
            copy = Primitive(prim.a, prim.b, prim.ra, prim.rb, ids[count], rng.random() < 0.7)
            tests.insert(rng.randrange(len(tests) + 1), (copy, rng.random() < 0.5, "tie"))

        tmin = 0.0 if rng.random() < 0.8 else distance * rng.uniform(0.0, 1.0)
        tmax = 1.0e4 if rng.random() < 0.7 else distance * rng.uniform(0.5, 1.5)
        cases.add_ray(make_ray(origin, direction, tmin, tmax), tests, "random")
    return cases


# Corner cases

NAN_PATTERNS = (0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FFFFFFF)
DENORMALS = (0x00000001, 0x007FFFFF, 0x80000001, 0x80400000)


def single(cases, prim, ray, category):
    cases.add_ray(ray, [(prim, False)], category)


def corner_cases():
    cases = CaseFile("cases_corner.hex", 15, "corner cases")
    ids = iter(range(1, 1 << 24))

    # review case: k2 is exactly zero and the ray enters the cone at t = 5
    review = make_prim((0, 0, 0), (5, 0, 0), 4, 1, next(ids))
    single(cases, review, raw_ray(vec((8, -5, 0)), vec((-0.8, 0.6, 0)), f32(0), f32(100)), "review")
    single(cases, review, raw_ray(vec((8, -5, 0)), vec((-0.8, 0.6, 0)), f32(0), f32(5.5)), "review")

    # a equal to b gives h = 0 on every ray
    for ra, rb in ((0.5, 0.5), (1.0, 0.5), (0.5, 1.0)):
        prim = make_prim((1, 2, 3), (1, 2, 3), ra, rb, next(ids))
        for origin, direction in (((1, 2, -7), (0, 0, 1)), ((1.25, 2, -7), (0, 0, 1)),
                                  ((-5, 2.5, 3), (1, 0, 0)), ((1 + max(ra, rb), 2, -7), (0, 0, 1)),
                                  ((1 + 2 * max(ra, rb), 2, -7), (0, 0, 1)), ((7, 8, 9), (-1, -1, -1))):
            single(cases, prim, make_ray(origin, direction), "a_equals_b")

    # tangent rays: past the caps and along the cone
    capsule = make_prim((0, 0, 0), (4, 0, 0), 1, 0.5, next(ids))
    single(cases, capsule, make_ray((-1, 0, -10), (0, 0, 1)), "tangent_cap")
    single(cases, capsule, make_ray((4.5, 0, -10), (0, 0, 1)), "tangent_cap")
    single(cases, capsule, make_ray((0, -1, -10), (0, 0, 1)), "tangent_cap")
    single(cases, capsule, make_ray((-1, -10, 0), (0, 1, 0)), "tangent_cap")
    cylinder = make_prim((0, 0, 0), (4, 0, 0), 1, 1, next(ids))
    single(cases, cylinder, make_ray((2, 1, -10), (0, 0, 1)), "tangent_cone")
    single(cases, cylinder, make_ray((2, -10, 1), (0, 1, 0)), "tangent_cone")
    cone = make_prim((0, 0, 0), (5, 0, 0), 4, 1, next(ids))
    single(cases, cone, make_ray((4, 2, -10), (0, 0, 1)), "tangent_cone")
    single(cases, cone, make_ray((3, 2.75, -10), (0, 0, 1)), "tangent_cone")
    for offset in (-1, 1):
        y = bits(2.0) + offset
        single(cases, cone, raw_ray((f32(4), y, f32(-10)), vec((0, 0, 1)), f32(0), f32(1e4)),
               "tangent_cone")
        y = bits(1.0) + offset
        single(cases, cylinder, raw_ray((f32(2), y, f32(-10)), vec((0, 0, 1)), f32(0), f32(1e4)),
               "tangent_cone")

    # origin inside the hull: the entry is behind tmin
    for origin in ((2, 0, 0), (0.1, 0.2, 0.3), (4.2, 0.1, 0), (2, 0.6, 0)):
        single(cases, capsule, make_ray(origin, (0.3, 0.4, 0.5)), "inside")
        single(cases, capsule, make_ray(origin, (-1, 0, 0)), "inside")
    single(cases, capsule, make_ray((2, 0, 0), (0, 0, 1), tmin=-5.0), "inside")

    # one sphere holds the other (d2 < 0 and d2 = 0)
    for b, ra, rb in (((1, 0, 0), 3, 1), ((2, 0, 0), 3, 1), ((0.5, 0, 0), 1, 2), ((0, 0, 1), 2, 0.75)):
        prim = make_prim((0, 0, 0), b, ra, rb, next(ids))
        for origin, direction in (((-10, 0, 0), (1, 0, 0)), ((10, 0.5, 0), (-1, 0, 0)),
                                  ((1, 1, -10), (0, 0, 1)), ((0, 10, 10), (0, -1, -1)),
                                  ((2.9, 0, -10), (0, 0, 1))):
            single(cases, prim, make_ray(origin, direction), "contained")

    # cylinders
    for origin, direction in (((2, 0.5, -10), (0, 0, 1)), ((2, 0, -10), (0.3, 0.1, 1)),
                              ((-10, 0.5, 0), (1, 0, 0)), ((14, 0.2, 0.3), (-1, 0, 0)),
                              ((-3, -3, -3), (1, 1, 1)), ((2, 5, 5), (0, -1, -1))):
        single(cases, cylinder, make_ray(origin, direction), "cylinder")

    # cone to a point
    point_cone = make_prim((0, 0, 0), (4, 0, 0), 1, 0, next(ids))
    for origin, direction in (((3.5, 0.1, -10), (0, 0, 1)), ((3.9, 0, -10), (0, 0, 1)),
                              ((10, 0, 0), (-1, 0, 0)), ((10, 0.01, 0), (-1, 0, 0)),
                              ((4, 0, -10), (0, 0, 1)), ((2, 0.5, -10), (0, 0, 1))):
        single(cases, point_cone, make_ray(origin, direction), "point_cone")

    # NaN and infinity in every input word
    base_prim = make_prim((0, 0, 0), (4, 0, 0), 1, 0.5, next(ids))
    base_ray = make_ray((2, 0.25, -10), (0, 0, 1))
    words = list(base_prim.a) + list(base_prim.b) + [base_prim.ra, base_prim.rb] + \
        list(base_ray.o) + list(base_ray.d) + [base_ray.tmin, base_ray.tmax]
    for position in range(len(words)):
        for category, patterns in (("nan", NAN_PATTERNS[position % 4:position % 4 + 1] + (0x7FC00000,)),
                                   ("infinity", (0x7F800000, 0xFF800000))):
            for pattern in sorted(set(patterns)):
                changed = list(words)
                changed[position] = pattern
                prim = Primitive(tuple(changed[0:3]), tuple(changed[3:6]), changed[6], changed[7],
                                 base_prim.id, True)
                test_ray = Ray(tuple(changed[8:11]), tuple(changed[11:14]), changed[14], changed[15])
                single(cases, prim, test_ray, category)

    # denormal words read as zero
    for position in range(len(words)):
        changed = list(words)
        if words[position] & 0x7FFFFFFF == 0:
            changed[position] = DENORMALS[position % 4]
        else:
            changed[position] = DENORMALS[position % 4] | (words[position] & 0x80000000)
        prim = Primitive(tuple(changed[0:3]), tuple(changed[3:6]), changed[6], changed[7],
                         base_prim.id, True)
        test_ray = Ray(tuple(changed[8:11]), tuple(changed[11:14]), changed[14], changed[15])
        single(cases, prim, test_ray, "denormal")
    ball = make_prim((0, 0, 0), (0, 0, 0), 1, 1, next(ids))
    for tmin in (0x00000001, 0x80000001, 0x00000000, 0x80000000):
        single(cases, ball, raw_ray(vec((-1, 0, 0)), vec((1, 0, 0)), tmin, f32(10)), "denormal")
    single(cases, ball, raw_ray(vec((-3, 0, 0)), vec((1, 0, 0)), f32(0), 0x00000001), "denormal")

    # tmin and tmax edges around a known t
    probe = make_ray((2, 0.25, -10), (0, 0, 1))
    t = intersect(base_prim, probe)[1]
    for tmin in (t - 1, t, t + 1):
        single(cases, base_prim, raw_ray(probe.o, probe.d, tmin, f32(100)), "tmin_edge")
    for tmax in (t - 1, t, t + 1):
        single(cases, base_prim, raw_ray(probe.o, probe.d, f32(0), tmax), "tmax_edge")
    single(cases, base_prim, raw_ray(probe.o, probe.d, t, t), "tmax_edge")
    single(cases, base_prim, raw_ray(probe.o, probe.d, t + 1, t - 1), "tmax_edge")
    single(cases, ball, raw_ray(vec((-1, 0, 0)), vec((1, 0, 0)), f32(0), f32(0)), "tmax_edge")
    single(cases, base_prim, raw_ray(probe.o, probe.d, f32(0), 0x7F800000), "tmax_edge")

    # caps only and rays along the axis
    for origin, direction in (((-10, 0.3, 0), (1, 0, 0)), ((14, 0.2, 0), (-1, 0, 0)),
                              ((-0.5, 0.5, -10), (0, 0, 1)), ((4.3, 0.1, -10), (0, 0, 1)),
                              ((-5, -5, 0.2), (1, 1, 0))):
        single(cases, capsule, make_ray(origin, direction), "caps_only")
    for prim in (capsule, cylinder, cone, point_cone):
        for origin, direction in (((-10, 0, 0), (1, 0, 0)), ((20, 0, 0), (-1, 0, 0)),
                                  ((-10, 0.25, 0.25), (1, 0, 0)), ((20, 0, 0.45), (-1, 0, 0))):
            single(cases, prim, make_ray(origin, direction), "axis_parallel")

    # directions that are not unit length, and overflow inside the datapath
    single(cases, capsule, raw_ray(vec((2, 0, -10)), (0, 0, 0), f32(0), f32(1e4)), "zero_direction")
    single(cases, capsule, raw_ray(vec((2, 0, -10)), (0x80000000, 0, 0x80000000), f32(0), f32(1e4)),
           "zero_direction")
    huge = make_prim((1e30, 0, 0), (3e30, 0, 0), 1e29, 1e29, next(ids))
    single(cases, huge, make_ray((2e30, 0, -1e31), (0, 0, 1)), "overflow")
    single(cases, huge, make_ray((-1e31, 0, 0), (1, 0, 0)), "overflow")
    far = make_prim((3e19, 0, 0), (3e19, 1, 0), 1, 1, next(ids))
    single(cases, far, make_ray((0, 0, 0), (1, 0, 0)), "overflow")

    # signed zeros in the inputs
    single(cases, Primitive((0x80000000, 0, 0x80000000), (f32(4), 0x80000000, 0), f32(1), f32(0.5),
                            next(ids), True), make_ray((2, 0.25, -10), (0, 0, 1)), "signed_zero")
    single(cases, capsule, raw_ray((f32(-10), 0x80000000, 0x80000000), (f32(1), 0x80000000, 0),
                                   f32(0), f32(1e4)), "signed_zero")
    single(cases, capsule, raw_ray(vec((2, 0, -10)), vec((0, 0, 1)), 0x80000000, f32(1e4)), "signed_zero")

    # equal t under different IDs, opaque and not, in both orders
    twin_a = Primitive(base_prim.a, base_prim.b, base_prim.ra, base_prim.rb, 7, True)
    twin_b = Primitive(base_prim.a, base_prim.b, base_prim.ra, base_prim.rb, 5, True)
    twin_c = Primitive(base_prim.a, base_prim.b, base_prim.ra, base_prim.rb, 6, False)
    nearer = make_prim((0, 0, -2), (4, 0, -2), 1, 0.5, 9)
    for tests in ([(twin_a, False), (twin_b, False)], [(twin_b, False), (twin_a, False)],
                  [(twin_a, False), (twin_c, True)], [(twin_a, False), (twin_c, False)],
                  [(twin_c, True), (twin_b, False)], [(nearer, False), (twin_b, False), (twin_a, False)],
                  [(twin_a, False), (twin_c, True), (twin_b, False)]):
        cases.add_ray(probe, tests, "tie")
    cases.add_ray(probe, [], "tie")

    more_overflow(cases, ids)
    negative_t(cases, ids)
    wide_range(cases, ids, cases.seed, 400)
    hand_worked(cases)
    infinite_e(cases, ids, cases.seed, 30)
    cap_b_cancellation(cases, ids, cases.seed, 40)
    long_cap_b(cases, ids, cases.seed, 40)
    rounding_ties(cases, ids, 8)
    rounding_ties(cases, ids, 8, axis=2)
    short_segments(cases, ids)
    overflow_near_a(cases, ids, cases.seed, 12)
    return cases


def infinite_e(cases, ids, seed, count):
    # Segments just past the length at which m0 overflows, with end radii of the same order. In
    # the three- and four-lane form e is infinite while g stays finite and far below zero, so c7
    # and h2 must come out infinite and the cap at b must stay invalid. The two-lane form never
    # reads m0 for the cap at b, so there it must find the ball at b wherever the ray meets it.
    # The cases are picked on the three-lane form so that both builds see the same ones.
    rng = random.Random(seed)
    made = 0
    while made < count:
        length = 10 ** rng.uniform(19.27, 19.45)
        axis = random_unit(rng)
        a = [length * rng.uniform(-0.5, 0.5) for _ in range(3)]
        b = add(a, scale(axis, length))
        rb = length * rng.uniform(0.2, 1.0)
        ra = rb * rng.uniform(0.5, 1.0)
        direction = normalise(add(axis, scale(perpendicular(axis, rng), rng.uniform(-0.5, 0.5))))
        origin = add(a, add(scale(direction, -length * rng.uniform(0.5, 3)),
                            scale(perpendicular(direction, rng), ra * rng.uniform(0.5, 1.5))))
        prim = make_prim(a, b, ra, rb, next(ids))
        ray = make_ray(origin, direction, -3.0e38, 3.0e38)
        values = intersect(prim, ray, trace=True, lanes=3)[3]
        if values["e"] != 0x7F800000 or (values["g"] & 0xFF800000) in (0x7F800000, 0xFF800000) \
                or not values["g"] & 0x80000000:
            continue
        single(cases, prim, ray, "overflow")
        made += 1


def cap_b_cancellation(cases, ids, seed, count):
    # The ray starts on the sphere at b and heads into it, with m3 = 0 because the origin lies level
    # with a along the axis-aligned direction. Then t2 = m2 - h2*rsqrt(h2) cancels to the rounding
    # error of the square root and tf = t2 exactly, so the bits left after a cancellation of 29 to
    # 33 places reach the output.
    rng = random.Random(seed)
    made = 0
    while made < count:
        size = 2.0 ** rng.randint(-6, 8)
        axis = rng.randrange(3)
        direction = [0.0, 0.0, 0.0]
        direction[axis] = rng.choice((1.0, -1.0))
        origin = [value(f32(rng.uniform(-4, 4) * size)) for _ in range(3)]
        a = [value(f32(rng.uniform(-4, 4) * size)) for _ in range(3)]
        a[axis] = origin[axis]
        rb = value(f32(size * rng.uniform(0.3, 3)))
        ra = value(f32(rb * rng.choice((1.0, rng.uniform(0.05, 1.0), rng.uniform(1.0, 2.0)))))
        while True:
            inward = random_unit(rng)
            if dot(inward, direction) > 0.2:
                break
        b = add(origin, scale(inward, rb))
        prim = make_prim(a, b, ra, rb, next(ids))
        ray = raw_ray(vec(origin), vec(direction), 0xFF800000, 0x7F800000)
        hit, t, kind, values = intersect(prim, ray, trace=True)
        places = ((values["m2"] >> 23) & 0xFF) - ((values["t2"] >> 23) & 0xFF)
        if kind != 3 or values["m3"] & 0x7FFFFFFF or not 29 <= places <= 33:
            continue
        single(cases, prim, ray, "cancellation")
        made += 1


def long_cap_b(cases, ids, seed, count):
    # Segments of 1024 to 8192 radii with rays that graze the ball at b. The three- and four-lane
    # form gives the wrong verdict on the hand-worked misses and on every sampled ray, and puts the
    # hand-worked hits up to 0.8 radii late. A sampled ray's verdict comes from the exact geometry,
    # clear of the surface by a twentieth of the radius, and test_review_cases.py holds the
    # two-lane form to it. Rays on which the two-lane form returns a cone root are left out: the
    # cone's far end is still solved around a in every build (check_precision.py --aspect).
    rng = random.Random(seed)
    for a, b, radius, origin, direction, tmin, tmax, (hit, t, kind) in LONG_CAP_B:
        prim = make_prim(a, b, radius, radius, next(ids))
        test_ray = raw_ray(vec(origin), vec(direction), bound(tmin), bound(tmax))
        cases.add_ray(test_ray, [(prim, False, "long_cap_b", (hit, f32(t), kind))], "long_cap_b")
    made = 0
    while made < count:
        prim, test_ray = grazing_cap_b(rng, next(ids))
        truth = long_cap_b_truth(prim, test_ray)
        if truth is None or intersect(prim, test_ray, lanes=3)[0] == truth[0]:
            continue
        if intersect(prim, test_ray, lanes=2)[2] == 1:
            continue
        single(cases, prim, test_ray, "long_cap_b")
        made += 1


def rounding_ties(cases, ids, count, axis=1):
    # The ray runs level with a = 0 in the plane z = height, with d = (dx, dy, 0), so m3 = 0, os is
    # (0, 0, height) and perp.y = b.y - m2*dy with m2 = -dx exactly. b.y is at most 8 bits long and
    # about 2^-40 of the product, and is picked so that the exact sum is halfway between two FP32
    # values. Only the sticky logic can then tell that no bit of b.y fell below the product, and
    # a wrong sticky bit rounds perp.y the other way. A ray is kept when that other rounding would
    # move t on the ball at b, which the ray leaves behind it (t < 0). With axis 2 the axes turn
    # once (x to y, y to z), so the tie falls in perp.z, which the schedule gives the other FMA.
    heights = (0.0, 0.05, 0.125)
    made = 0
    dy_bits = bits(0.75)

    def turn(v):
        shift = axis - 1
        turned = [None] * 3
        for index in range(3):
            turned[(index + shift) % 3] = v[index]
        return tuple(turned)

    while made < count:
        dy_bits += 1
        dx_bits = f32(math.sqrt(1 - value(dy_bits) ** 2))
        product = ((dx_bits & 0x7FFFFF) | 0x800000) * ((dy_bits & 0x7FFFFF) | 0x800000)
        half = 1 << (23 if product >> 47 else 22)
        lsb = ((dx_bits >> 23) & 0xFF) + ((dy_bits >> 23) & 0xFF) - 254 - 46
        # an effective add must round down to even, an effective subtraction up to even
        for addend in (((half - product) % (4 * half)), -((product - 3 * half) % (4 * half))):
            if not 0 < abs(addend) < 256 or made >= count:
                continue
            height = heights[made % len(heights)]
            b = turn((-1.0, addend * 2.0 ** lsb, 0.0))
            reach = math.sqrt(value(dy_bits) ** 4 + (value(dx_bits) * value(dy_bits)) ** 2 + height ** 2)
            for grow in (1.001, 1.01, 1.05):
                prim = make_prim((0, 0, 0), b, 0.01, reach * grow, next(ids))
                test_ray = raw_ray(vec(turn((0, 0, height))), turn((dx_bits, dy_bits, 0)), 0xFF800000, 0x7F800000)
                if tie_moves_t(prim, test_ray, axis):
                    single(cases, prim, test_ray, "rounding_tie")
                    made += 1
                    break


# Segment length, origin and direction as FP32 patterns, with a = 0, b = (0, 0, length) and both
# radii 1
SHORT_SEGMENTS = (
    (0x3013CFF0, (0x407E906E, 0xC03F1359, 0x408AD8B2), (0xBF04B9C8, 0x3EDFFF83, 0xBF3C15DA)),
)


def short_segments(cases, ids):
    # The segment is about 2^-31 of the radius, so the cone is a band that thin around the
    # equator. The ray enters the ball at b just past the band. Solved around a, the cone root's
    # y = t*m2 - u lies between d2 and 16*d2 after cancelling by about 29 bits. Solved around the
    # nearest axis point (two lanes), y = t*m2 + yf falls below 0 after cancelling by about 23
    # bits. Either way the verdict rests on the normalisation of a deep cancellation. Sampled rays
    # of this kind are rare, so the row is kept as found.
    for length, origin, direction in SHORT_SEGMENTS:
        prim = Primitive((0, 0, 0), (0, 0, length), f32(1), f32(1), next(ids), True)
        test_ray = raw_ray(origin, direction, f32(0), f32(100))
        hit, t, kind, values = intersect(prim, test_ray, trace=True)
        y, d2, product = value(values["y"]), value(values["d2"]), value(values["t"]) * value(values["m2"])
        if "yf" in values:
            cancels = y < 0 and abs(y / product) < 2.0 ** -22
        else:
            cancels = d2 < y < 16 * d2 and abs(y / product) < 2.0 ** -28
        if kind != 3 or not cancels:
            raise ValueError("short segment %s no longer cancels past the band" % (origin,))
        single(cases, prim, test_ray, "short_segment")


def overflow_near_a(cases, ids, seed, count):
    # Segments of 10^10 to 10^13 with radii below 1 and rays that cross the axis within a radius
    # of a, where the exact entry is the cone. d2c = d2*cross2 and hb = k2*d2 overflow while rf and
    # m5f stay below 1, so hx and h take an infinite first operand on the second discriminant FMA.
    # h must come out NaN and the cone must stay invalid, and the cap at a still finds the ball on
    # half of the rays.
    rng = random.Random(seed)
    wanted = {KIND_NONE: count // 2, KIND_CAP_A: count - count // 2}
    while any(wanted.values()):
        length = 10 ** rng.uniform(10, 13)
        ra = 10 ** rng.uniform(-2, -0.3)
        rb = ra * rng.uniform(0.5, 1.5)
        axis = random_unit(rng)
        a = [rng.uniform(-1, 1) for _ in range(3)]
        b = add(a, scale(axis, length))
        target = add(a, add(scale(axis, ra * rng.uniform(-1, 2)),
                            scale(perpendicular(axis, rng), ra * rng.uniform(-1, 1))))
        origin = add(target, scale(random_unit(rng), ra * rng.uniform(2, 20)))
        prim = make_prim(a, b, ra, rb, next(ids))
        test_ray = make_ray(origin, sub(target, origin), -3.0e38, 3.0e38)
        hit, t, kind, values = intersect(prim, test_ray, trace=True)
        if values["d2c"] != INF or values["hb"] != INF or not is_nan(values["h"]):
            continue
        if not value(values["rf"]) < 1 or not value(values["m5f"]) < 1:
            continue
        entry = entry_exact(prim, test_ray)
        found = kind if hit else KIND_NONE
        if entry is None or entry[1] != KIND_CONE or not wanted.get(found):
            continue
        single(cases, prim, test_ray, "overflow")
        wanted[found] -= 1


def tie_moves_t(prim, test_ray, axis=1):
    """True when the ray hits the ball at b and the other rounding of the tie in perp moves t."""
    hit, t, kind, values = intersect(prim, test_ray, trace=True)
    if not hit or kind != 3:
        return False
    name = "xyz"[axis]
    rounded = values["perp." + name]
    exact = (Fraction(value(values["ba." + name]))
             - Fraction(value(values["m2"])) * Fraction(value(test_ray.d[axis])))
    step = 1 if abs(Fraction(value(rounded))) < abs(exact) else -1
    other = rounded + step
    assert Fraction(value(rounded)) + Fraction(value(other)) == 2 * exact, "perp is not a tie"
    sign = 0x80000000
    pb = [values["pb." + c] for c in "xyz"]
    pb[axis] = fma32(values["os." + name], 0x3F800000, other ^ sign)
    h2 = values["rb2"]
    for component in pb:
        h2 = fma32(component ^ sign, component, h2)
    root = 0 if h2 & 0x7FFFFFFF == 0 else rsqrt32(h2)
    t2 = fma32(h2 ^ sign, root, values["m2"])
    return fma32(t2, 0x3F800000, values["m3"] ^ sign) != t


def grazing_cap_b(rng, prim_id):
    radius = log_uniform(rng, 1e-4, 1e-1)
    rb = radius * rng.choice((1.0, rng.uniform(0.5, 1.0)))
    length = radius * 2 ** rng.randint(10, 13)
    axis = random_unit(rng)
    a = [rng.uniform(-1, 1) for _ in range(3)]
    b = add(a, scale(axis, length))
    tilt = math.radians(rng.uniform(0, 75))
    side = normalise(add(scale(axis, math.cos(tilt)), scale(perpendicular(axis, rng), math.sin(tilt))))
    direction = perpendicular(side, rng)
    target = add(b, scale(side, rb * rng.uniform(0.7, 1.3)))
    origin = add(target, scale(direction, -(length + 2 * radius) * rng.uniform(2, 8)))
    prim = make_prim(a, b, radius, rb, prim_id)
    return prim, raw_ray(vec(origin), vec(direction), 0, 0x7F800000)


def long_cap_b_truth(prim, test_ray):
    """(hit, t, kind) of the exact hull when the verdict holds with both radii grown and shrunk by
    a twentieth of the smaller radius and a hit is on the ball at b, else None."""
    margin = min(value(prim.ra), value(prim.rb)) / 20
    if entry_exact(prim, test_ray, margin) is None:
        return False, 0.0, 0
    inner = entry_exact(prim, test_ray, -margin)
    if inner is None or inner[1] != 3:
        return None
    entry = entry_exact(prim, test_ray)
    if entry[1] != 3:
        return None
    return True, float(entry[0]), 3


# Hand-worked cases. Their t comes from the geometry and is typed in, so the files test the model
# as well as the RTL. Balls and cylinders of radius 1/2, 1, 2 or 4 sit on axis-aligned rays, where
# every root is exact in FP32 and rsqrt of a power of 4 is exact.

INF = 0x7F800000
MINUS_INF = 0xFF800000

# a, b, r, origin, direction, tmin, tmax, (hit, t, kind)
ORIGIN_SHIFT = (
    # enters ball a at z = 9, shifted origin at ray parameter 10
    ((0, 0, 10), (0, 0, 20), 1, (0, 0, 0), (0, 0, 1), 0.0, 100.0, (1, 9.0, 2)),
    # b in front of a, so ball b is entered first at z = 9
    ((0, 0, 20), (0, 0, 10), 1, (0, 0, 0), (0, 0, 1), 0.0, 100.0, (1, 9.0, 3)),
    # from the far side, ball b entered at z = 21
    ((0, 0, 10), (0, 0, 20), 1, (0, 0, 30), (0, 0, -1), 0.0, 100.0, (1, 9.0, 3)),
    # origin inside the hull at z = 15, entry behind it at z = 9
    ((0, 0, 10), (0, 0, 20), 1, (0, 0, 15), (0, 0, 1), MINUS_INF, 100.0, (1, -6.0, 2)),
    ((0, 0, 10), (0, 0, 20), 1, (0, 0, 15), (0, 0, 1), 0.0, 100.0, (0, -6.0, 2)),
    # origin a thousand units back
    ((0, 0, 10), (0, 0, 20), 1, (0, 0, -1000), (0, 0, 1), 0.0, 10000.0, (1, 1009.0, 2)),
    # side of the cylinder from across, at x = 9
    ((10, -1, 0), (10, 1, 0), 1, (0, 0, 0), (1, 0, 0), 0.0, 100.0, (1, 9.0, 1)),
    # an infinite tmax is an ordinary ray
    ((0, 0, 10), (0, 0, 20), 1, (0, 0, 0), (0, 0, 1), 0.0, INF, (1, 9.0, 2)),
    ((10, -1, 0), (10, 1, 0), 1, (0, 0, 0), (1, 0, 0), MINUS_INF, INF, (1, 9.0, 1)),
    ((0, 0, 10), (0, 0, 20), 1, (0, 0, 15), (0, 0, 1), MINUS_INF, INF, (1, -6.0, 2)),
    # 2 radii clear of the side, so nothing is hit and tmax comes back
    ((0, 0, 10), (0, 0, 20), 1, (3, 0, 0), (0, 0, 1), 0.0, INF, (0, 0.0, 0)),
)

# ID: centre of a ball (a = b) and its radius, entered at t from the origin along +z
BALLS = {
    9: ((0, 0, 6), 1, 5.0),
    4: ((0, 0, 7), 2, 5.0),
    12: ((0, 0, 4.5), 0.5, 4.0),
    2: ((0, 0, 10), 1, 9.0),
    6: ((0, 0, 12), 4, 8.0),
}

# tmin, tmax, tests as (ID, opaque, accept), final (t, ID, kind)
EXACT_TIES = (
    (0.0, 100.0, ((9, 1, 0), (4, 1, 0)), (5.0, 4, 2)),
    (0.0, 100.0, ((4, 1, 0), (9, 1, 0)), (5.0, 4, 2)),
    (0.0, 100.0, ((9, 1, 0), (4, 0, 1)), (5.0, 4, 2)),
    (0.0, 100.0, ((4, 0, 1), (9, 1, 0)), (5.0, 4, 2)),
    (0.0, 100.0, ((9, 1, 0), (4, 0, 0)), (5.0, 9, 2)),
    (0.0, 100.0, ((2, 1, 0), (9, 1, 0), (4, 1, 0)), (5.0, 4, 2)),
    (0.0, 100.0, ((4, 1, 0), (2, 1, 0), (6, 1, 0), (12, 0, 1)), (4.0, 12, 2)),
    # a hit at tmax is rejected, one at tmin is taken
    (0.0, 5.0, ((9, 1, 0),), (5.0, 0, 0)),
    (0.0, 5.0, ((9, 1, 0), (4, 1, 0)), (5.0, 0, 0)),
    (5.0, 100.0, ((9, 1, 0),), (5.0, 9, 2)),
    (5.0, 5.0, ((9, 1, 0),), (5.0, 0, 0)),
    (5.0, 100.0, ((12, 1, 0), (9, 1, 0)), (5.0, 9, 2)),
    (0.0, 5.0, ((12, 1, 0), (9, 1, 0)), (4.0, 12, 2)),
)


# a, b, r, origin, direction, tmin, tmax, (hit, t, kind): segments 5 and 7 long on a coordinate
# axis, with rays across the axis just past b. A ray at distance s from b meets the ball at b
# when s < r, half a chord of sqrt(r^2 - s^2) before its nearest point, and nothing else, since
# the cylinder ends at b. The hits have r, s and half chord of (5, 3, 4), (10, 8, 6), (20, 12, 16)
# and (10, 6, 8) units of 2^-13, so t is exact.
UNIT = 2.0 ** -13
LONG_CAP_B = (
    ((-2, 0.5, 1), (3, 0.5, 1), 5 * UNIT, (3 + 6.25 * UNIT, 0.5, -9), (0, 0, 1), 0.0, INF, (0, 0.0, 0)),
    ((-2, 0.5, 1), (3, 0.5, 1), 5 * UNIT, (3 + 5.125 * UNIT, 0.5, -9), (0, 0, 1), 0.0, INF, (0, 0.0, 0)),
    ((-2, 0.5, 1), (3, 0.5, 1), 5 * UNIT, (3 + 5.5 * UNIT, 0.5, 4), (0, 0, -1), 0.0, INF, (0, 0.0, 0)),
    ((-2, 0.5, 1), (3, 0.5, 1), 10 * UNIT, (3 + 11 * UNIT, 10.5, 1), (0, -1, 0), 0.0, INF, (0, 0.0, 0)),
    ((-2, 0.5, 1), (3, 0.5, 1), 20 * UNIT, (3 + 20.5 * UNIT, -9.5, 1), (0, 1, 0), 0.0, INF, (0, 0.0, 0)),
    ((-2, 0.5, 1), (3, 0.5, 1), 40 * UNIT, (3 + 41 * UNIT, 0.5, -9), (0, 0, 1), 0.0, INF, (0, 0.0, 0)),
    ((1, 2, -3), (1, 2, 4), 10 * UNIT, (-9, 2, 4 + 10.5 * UNIT), (1, 0, 0), 0.0, INF, (0, 0.0, 0)),
    ((1, 2, -3), (1, 2, 4), 10 * UNIT, (1, 12, 4 + 10.25 * UNIT), (0, -1, 0), 0.0, INF, (0, 0.0, 0)),
    ((-2, 0.5, 1), (3, 0.5, 1), 5 * UNIT, (3 + 3 * UNIT, 0.5, -9), (0, 0, 1), 0.0, INF, (1, 10 - 4 * UNIT, 3)),
    ((-2, 0.5, 1), (3, 0.5, 1), 10 * UNIT, (3 + 8 * UNIT, 10.5, 1), (0, -1, 0), 0.0, INF, (1, 10 - 6 * UNIT, 3)),
    ((-2, 0.5, 1), (3, 0.5, 1), 20 * UNIT, (3 + 12 * UNIT, 0.5, 4), (0, 0, -1), 0.0, INF, (1, 3 - 16 * UNIT, 3)),
    ((1, 2, -3), (1, 2, 4), 10 * UNIT, (-9, 2, 4 + 6 * UNIT), (1, 0, 0), 0.0, INF, (1, 10 - 8 * UNIT, 3)),
)


def bound(x):
    return x if isinstance(x, int) else f32(x)


def hand_worked(cases):
    for a, b, radius, origin, direction, tmin, tmax, (hit, t, kind) in ORIGIN_SHIFT:
        prim = make_prim(a, b, radius, radius, 3)
        test_ray = raw_ray(vec(origin), vec(direction), bound(tmin), bound(tmax))
        cases.add_ray(test_ray, [(prim, False, "origin_shift", (hit, f32(t), kind))], "origin_shift")

    for tmin, tmax, tests, final in EXACT_TIES:
        test_ray = raw_ray(vec((0, 0, 0)), vec((0, 0, 1)), f32(tmin), f32(tmax))
        entries = []
        for prim_id, opaque, accept in tests:
            centre, radius, t = BALLS[prim_id]
            prim = make_prim(centre, centre, radius, radius, prim_id, bool(opaque))
            entries.append((prim, bool(accept), "exact_tie", (int(tmin <= t), f32(t), 2)))
        cases.add_ray(test_ray, entries, "exact_tie")
        record = cases.records[-1]
        if (record["record_t"], record["record_id"], record["record_kind"]) != (f32(final[0]), final[1], final[2]):
            raise ValueError("exact_tie ray %d ends at %s, worked by hand as %s" % (record["ray"], record, final))


def more_overflow(cases, ids):
    # Products in the coefficient and discriminant units overflow to infinity while the inputs stay
    # finite, so the result hinges on how each multiply-add treats an infinite operand
    for step in range(12):
        size = 1.9e15 * 4.7 ** step
        prim = make_prim((0.3 * size, -0.1 * size, 0.2 * size), (1.3 * size, 0.4 * size, -0.2 * size),
                         0.31 * size, 0.17 * size, next(ids))
        for origin, direction in (((0.8 * size, 0.15 * size, -9 * size), (0.01, 0.02, 1)),
                                  ((-9 * size, -0.6 * size, 0.4 * size), (1, 0.05, -0.02)),
                                  ((1.3 * size, 0.4 * size, -0.03 * size), (0.6, -0.3, 0.7))):
            single(cases, prim, make_ray(origin, direction, 0.0, 3.0e38), "overflow")
    for step in range(10):
        distance = 2.3e17 * 5.3 ** step
        for radius, length in ((1.0, 4.0), (0.003, 0.5), (distance * 1e-3, distance * 1e-2)):
            prim = make_prim((distance, 0.2, -0.1), (distance + length * 0.8, length * 0.6, -0.1),
                             radius, radius * 0.7, next(ids))
            single(cases, prim, make_ray((0, 0, 0), (distance, 0.1, 0), -1.0e38, 3.0e38), "overflow")
    # m0 overflows while m2 and m5 stay finite, so only an infinite e keeps the far cap from
    # becoming valid
    for step in range(12):
        length = 1.9e19 * 1.6 ** (step % 4)
        slope = 0.8 ** (step + 3)
        prim = make_prim((0, 0, 0), (length, 0, 0), 1.0 + step, 0.5, next(ids))
        origin = (length * 0.5, -1.0e9 * (step + 1), length * 0.5 / slope)
        single(cases, prim, make_ray(origin, (slope, 0, -1), -3.0e38, 3.0e38), "overflow")
    for step in range(8):
        radius = 1.1e18 * 6.1 ** step
        prim = make_prim((0, 0, 0), (radius * 0.05, radius * 0.02, 0), radius, radius * 0.9, next(ids))
        single(cases, prim, make_ray((-2.5 * radius, 0.3 * radius, 0.1 * radius), (1, -0.1, 0.02),
                                     0.0, 3.0e38), "overflow")
        single(cases, prim, make_ray((0.2 * radius, -3 * radius, 0.4 * radius), (0.1, 1, -0.1),
                                     -3.0e38, 3.0e38), "overflow")


def negative_t(cases, ids):
    # Several hits behind the origin on one ray, so the record compares negative t with negative t
    balls = [make_prim((x, 0.05, 0), (x + 0.5, 0.05, 0), 1.0, 0.75, next(ids), number % 3 != 1)
             for number, x in enumerate((-40.0, -25.0, -12.0, -3.0, 0.0, 6.0))]
    orders = ((0, 1, 2, 3), (3, 2, 1, 0), (1, 3, 0, 2), (2, 0, 3, 1), (4, 3, 5, 1), (5, 4, 2),
              (3, 5, 0), (4, 0, 5, 3), (5, 3, 4, 1, 0, 2))
    for tmin in (0xFF800000, f32(-30.0), f32(-100.0)):
        for order in orders:
            tests = [(balls[i], True) for i in order]
            cases.add_ray(raw_ray(vec((0, 0, 0)), vec((1, 0, 0)), tmin, f32(50.0)), tests, "negative_t")
    for order in orders[:4]:
        cases.add_ray(raw_ray(vec((0, 0, 0)), vec((1, 0, 0)), 0xFF800000, f32(-8.0)),
                      [(balls[i], False) for i in order], "negative_t")
        cases.add_ray(raw_ray(vec((0, 0, 0)), vec((-1, 0, 0)), f32(-1.0e4), f32(1.0e4)),
                      [(balls[i], False) for i in order], "negative_t")

    # Entries at exactly 0 from an origin on the surface. A tmax of -0 ties with them and must keep
    # the entry, and two of them tie at +0, so the ID decides.
    touching = make_prim((1, 0, 0), (3, 0, 0), 1, 0.5, 11)
    twin = Primitive(touching.a, touching.b, touching.ra, touching.rb, 4, True)
    assert intersect(touching, make_ray((0, 0, 0), (1, 0, 0)))[1] == 0
    for tmax in (0x80000000, 0x00000000, f32(1.0)):
        for tests in ([touching, twin, balls[2]], [balls[2], twin, touching], [twin, balls[3], touching]):
            cases.add_ray(raw_ray(vec((0, 0, 0)), vec((1, 0, 0)), 0xFF800000, tmax),
                          [(prim, False) for prim in tests], "negative_t")


def quantised(x, width):
    return [math.ldexp(round(math.ldexp(m, width)), e - width) for m, e in (math.frexp(c) for c in x)]


def wide_range(cases, ids, seed, count):
    # Random shapes whose sizes, distances and offsets span many decades, so the multiply-adds see
    # cancellations and normalisation shifts that everyday scenes never produce
    rng = random.Random(seed)
    for _ in range(count):
        size = log_uniform(rng, 1e-12, 1e12)
        radius = size * log_uniform(rng, 1e-5, 1.0)
        length = 0.0 if rng.random() < 0.05 else size * log_uniform(rng, 1e-4, 1e2)
        distance = size * log_uniform(rng, 0.5, 1e6)
        axis = random_unit(rng)
        centre = [size * rng.uniform(-1, 1) for _ in range(3)]
        view = random_unit(rng)
        origin = add(centre, scale(view, distance))
        target = add(centre, scale(axis, length * rng.uniform(-0.7, 0.7)))
        side = perpendicular(sub(target, origin), rng)
        target = add(target, scale(side, radius * rng.choice((rng.uniform(-1.3, 1.3), rng.uniform(0.97, 1.03)))))
        if rng.random() < 0.2:
            origin = add(target, scale(view, -radius * rng.uniform(0, 0.5)))
            direction = scale(view, -1) if rng.random() < 0.5 else view
        else:
            direction = sub(target, origin)
        if rng.random() < 0.4:
            # Short mantissas give long runs of trailing zeros in the products
            origin, direction, centre = (quantised(x, rng.randint(1, 12)) for x in (origin, direction, centre))
        tests = []
        for copy in range(rng.randint(1, 3)):
            taper = rng.choice((1.0, rng.uniform(0.0, 1.0), rng.uniform(1.0, 3.0)))
            shift = scale(random_unit(rng), radius * rng.uniform(0, 2) * (copy > 0))
            start = add(centre, add(shift, scale(axis, -0.5 * length)))
            end = add(start, scale(axis, length))
            tests.append((make_prim(start, end, radius, radius * taper, next(ids), rng.random() < 0.7),
                          rng.random() < 0.5))
        tmin = rng.choice((0.0, 0.0, -distance * 2, float("-inf")))
        tmin = 0xFF800000 if tmin == float("-inf") else f32(tmin)
        cases.add_ray(raw_ray(vec(origin), vec(normalise(direction)), tmin, f32(min(distance * 4, 3e38))),
                      tests, "wide_range")


# Precision cases

STRANDS = (
    ("hair", 50e-6, 2e-3, 1.5),
    ("fur", 20e-6, 5e-3, 0.5),
    ("cable", 5e-3, 1.0, 20.0),
)


def precision_cases(seed, rays_per_class):
    rng = random.Random(seed)
    cases = CaseFile("cases_precision.hex", seed, "hair, fur and cable strands at viewing distance")
    for name, radius, length, distance in STRANDS:
        for _ in range(rays_per_class):
            centre = [rng.uniform(-0.5, 0.5) for _ in range(3)]
            axis = random_unit(rng)
            bend = normalise(add(axis, scale(perpendicular(axis, rng), 0.2)))
            joint = add(centre, scale(axis, -0.5 * length))
            start = add(joint, scale(axis, -length))
            end = add(joint, scale(bend, length))
            tapers = (1.0, 1.0, 1.0) if rng.random() < 0.5 else (1.0, 0.8, 0.6)
            radii = [radius * k for k in tapers]
            ids = rng.sample(range(1, 1 << 24), 2)
            first = make_prim(start, joint, radii[0], radii[1], ids[0])
            second = make_prim(joint, end, radii[1], radii[2], ids[1])

            view = random_unit(rng)
            origin = add(centre, scale(view, distance))
            segment = rng.randrange(2)
            along = rng.uniform(-0.05, 1.05)
            if segment == 0:
                target = add(start, scale(sub(joint, start), along))
                local = radii[0] + (radii[1] - radii[0]) * min(max(along, 0), 1)
                strand_axis = axis
            else:
                target = add(joint, scale(sub(end, joint), along))
                local = radii[1] + (radii[2] - radii[1]) * min(max(along, 0), 1)
                strand_axis = bend
            choice = rng.random()
            if choice < 0.7:
                offset = rng.uniform(-1.2, 1.2)
            elif choice < 0.9:
                offset = rng.choice((-1, 1)) * rng.uniform(0.98, 1.02)
            else:
                offset = rng.uniform(-0.5, 0.5)
                target = joint
            side = cross(strand_axis, sub(target, origin))
            if dot(side, side) < 1e-30:
                side = perpendicular(strand_axis, rng)
            target = add(target, scale(normalise(side), offset * local))
            test_ray = make_ray(origin, sub(target, origin), 0.0, 2 * distance)
            tests = [(first, False), (second, False)]
            rng.shuffle(tests)
            cases.add_ray(test_ray, tests, name)
    return cases


# Sustained workload

def segment_clearance(origin, direction, a, b):
    """Distance between a line and a segment."""
    axis = sub(b, a)
    start = sub(a, origin)
    across = dot(axis, axis) - dot(axis, direction) ** 2
    s = 0.0
    if across > 0:
        s = -(dot(start, axis) - dot(start, direction) * dot(axis, direction)) / across
        s = min(max(s, 0.0), 1.0)
    point = add(start, scale(axis, s))
    return math.sqrt(max(dot(point, point) - dot(point, direction) ** 2, 0.0))


def workload_cases(seed, ray_count):
    rng = random.Random(seed)
    cases = CaseFile("cases_workload.hex", seed, "sustained workload on a patch of hair")

    # strands rooted on a 1 cm patch, 8 segments each
    segments = []
    for strand in range(160):
        root = [rng.uniform(-2e-3, 2e-3), rng.uniform(-2e-3, 2e-3), 0.0]
        direction = normalise([rng.gauss(0, 0.3), rng.gauss(0, 0.3), 1.0])
        radius = rng.uniform(35e-6, 60e-6)
        point = root
        for k in range(8):
            direction = normalise(add(direction, [rng.gauss(0, 0.15), rng.gauss(0, 0.15), 0.0]))
            nxt = add(point, scale(direction, 2e-3))
            ra = radius * (1 - k / 8.0)
            rb = radius * (1 - (k + 1) / 8.0) + 5e-6
            segments.append((point, nxt, ra + 5e-6 * (k == 0), rb))
            point = nxt

    camera = [0.05, -0.25, 0.12]
    for number in range(ray_count):
        if rng.random() < 0.7:
            a, b, ra, rb = segments[rng.randrange(len(segments))]
            target = add(a, scale(sub(b, a), rng.random()))
            side = normalise(cross(sub(b, a), sub(target, camera)))
            target = add(target, scale(side, rng.uniform(-1.5, 1.5) * max(ra, rb)))
        else:
            target = [rng.uniform(-3e-3, 3e-3), rng.uniform(-3e-3, 3e-3), rng.uniform(1e-3, 14e-3)]
        direction = normalise(sub(target, camera))

        # nearest segments to the ray stand in for the traversal unit's candidates
        ranked = []
        for index, (a, b, ra, rb) in enumerate(segments):
            ranked.append((segment_clearance(camera, direction, a, b) - max(ra, rb), index))
        ranked.sort()
        count = rng.randint(8, 24)
        chosen = [index for _, index in ranked[:count]]
        rng.shuffle(chosen)
        tests = []
        for index in chosen:
            a, b, ra, rb = segments[index]
            opaque = rng.random() < 0.6
            tests.append((make_prim(a, b, ra, rb, index + 1, opaque), rng.random() < 0.5))
        cases.add_ray(make_ray(camera, direction, 0.0, 10.0), tests, "workload", slot=number % 256)
    return cases


# Files

def build_all():
    return [
        random_cases(11, 3000),
        corner_cases(),
        precision_cases(13, 120),
        workload_cases(14, 128),
    ]


def write_all(directory):
    os.makedirs(directory, exist_ok=True)
    written = []
    for cases in build_all():
        path = os.path.join(directory, cases.name)
        with open(path, "w") as handle:
            handle.write(cases.text())
        written.append((path, cases))
    return written


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    args = parser.parse_args(argv)
    for path, cases in write_all(args.out):
        tests = [r for r in cases.records if not r["last"]]
        hits = sum(r["hit"] for r in tests)
        wins = sum(r["win"] for r in tests)
        print("%-20s %5d records %4d rays %5d tests %5d hits %5d wins %7d bytes" % (
            os.path.basename(path), len(cases.records), cases.rays, len(tests), hits, wins,
            os.path.getsize(path)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
