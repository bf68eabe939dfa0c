#!/usr/bin/env python3
"""Self-checks of the reference model and the committed case files."""
import itertools
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_precision  # noqa: E402
import lss_model  # noqa: E402
import make_cases  # noqa: E402
from lss_model import (KIND_CAP_A, KIND_CAP_B, KIND_CONE, KIND_NONE, HitRecord,  # noqa: E402
                       Primitive, Ray, bits, entry_exact, intersect, is_zero, trace_ray,
                       value)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def cases_path(name):
    return os.path.join(CASES, name)


def by_category(name, category):
    code = make_cases.CATEGORY_CODES[category]
    return [r for r in make_cases.read(cases_path(name)) if r["category"] == code and not r["last"]]


# Review case

def test_review_case():
    prim = make_cases.make_prim((0, 0, 0), (5, 0, 0), 4, 1, 1)
    ray = Ray(make_cases.vec((8, -5, 0)), make_cases.vec((-0.8, 0.6, 0)), bits(0.0), bits(100.0))
    hit, t, kind, values = intersect(prim, ray, trace=True)
    assert is_zero(values["k2"]), "k2 should be exactly zero"
    assert values["k1"] & 0x80000000, "k1 should be negative so that rcp(den) is used"
    assert hit and kind == KIND_CONE
    assert abs(value(t) - 5.0) <= 8 * check_precision.ulp(5.0), value(t)
    assert check_precision.check_test(prim, ray, (kind, t))["ok"]


# Model against the exact entry

def test_random_against_exact():
    cases = make_cases.random_cases(101, 400)
    checked = 0
    for record in cases.records:
        if record["last"]:
            continue
        prim, ray = make_cases.primitive(record), make_cases.ray(record)
        hit, t, kind = intersect(prim, ray)
        finding = check_precision.check_test(prim, ray, (kind, t))
        assert finding["ok"], (record["index"], finding)
        checked += "outside" not in finding
    assert checked > 250


def test_precision_file():
    assert check_precision.main([cases_path("cases_precision.hex")]) == 0


# Hit record

def test_hit_record_rule():
    five, six = bits(5.0), bits(6.0)
    record = HitRecord(five)
    assert not record.wins(five, 3), "t equal to tmax must not win an empty entry"
    assert record.wins(bits(4.0), 3)
    record.offer(bits(4.0), 3, KIND_CONE)
    assert record.entry() == (bits(4.0), 3, KIND_CONE)
    assert record.wins(bits(4.0), 2), "equal t and smaller ID wins"
    assert not record.wins(bits(4.0), 3)
    assert not record.wins(bits(4.0), 4)
    assert not record.wins(six, 1)
    assert not record.wins(0x7FC00000, 1)

    zero = HitRecord(bits(1.0))
    zero.offer(0x80000000, 9, KIND_CAP_A)
    assert zero.wins(0x00000000, 8), "+0 and -0 compare equal, so the ID decides"
    assert not zero.wins(0x00000000, 10)

    declined = HitRecord(five)
    assert declined.offer(bits(2.0), 7, KIND_CAP_B, accept=False)
    assert declined.entry() == (five, 0, KIND_NONE)


def test_hit_record_order_free():
    prim = make_cases.make_prim((0, 0, 0), (4, 0, 0), 1, 0.5)
    ray = make_cases.make_ray((2, 0.25, -10), (0, 0, 1))
    near = make_cases.make_prim((0, 0, -2), (4, 0, -2), 1, 0.5)
    tests = [(Primitive(prim.a, prim.b, prim.ra, prim.rb, n, True), False) for n in (7, 5, 9)]
    tests.append((Primitive(near.a, near.b, near.ra, near.rb, 12, False), False))
    tests.append((Primitive(prim.a, prim.b, prim.ra, prim.rb, 3, False), True))
    finals = {trace_ray(ray, list(order)) for order in itertools.permutations(tests)}
    assert len(finals) == 1
    t, prim_id, kind = finals.pop()
    assert prim_id == 3 and kind == KIND_CONE


# Corner cases

def is_infinite(field):
    if isinstance(field, (tuple, list)):
        words = field
    else:
        words = [(field >> (32 * i)) & 0xFFFFFFFF for i in range(max(1, (field.bit_length() + 31) // 32))]
    return any(word & 0x7FFFFFFF == 0x7F800000 for word in words)


def test_corner_semantics():
    name = "cases_corner.hex"
    for record in by_category(name, "review"):
        assert record["kind"] == KIND_CONE and abs(value(record["t"]) - 5.0) < 1e-5

    # a = b leaves h = 0 when the radii are equal, otherwise d2 < 0 rules out the cone
    for record in by_category(name, "a_equals_b"):
        prim, ray = make_cases.primitive(record), make_cases.ray(record)
        values = intersect(prim, ray, trace=True)[3]
        if prim.ra == prim.rb:
            assert is_zero(values["h"]), record["index"]
        assert record["kind"] in (KIND_NONE, KIND_CAP_A, KIND_CAP_B)
        assert check_precision.check_test(prim, ray, (record["kind"], record["t"]))["ok"]

    for record in by_category(name, "tangent_cap"):
        assert record["hit"] and record["kind"] in (KIND_CAP_A, KIND_CAP_B)
        assert value(record["t"]) == 10.0

    # The two-lane cone is solved around the axis point nearest the ray, and on the tilted cone
    # rcp(25) leaves frame at 0.59999996, so the fourth ray's h rounds below 0 and the touch is
    # missed. A touch is within the error bound either way.
    tangent = by_category(name, "tangent_cone")
    touching = [r for r in tangent[:4] if r["hit"]]
    assert all(value(r["t"]) == 10.0 and r["kind"] == KIND_CONE for r in touching)
    assert len(touching) == (3 if lss_model.cone_nearest(lss_model.LANES) else 4)
    for record in tangent[:4]:
        prim, ray = make_cases.primitive(record), make_cases.ray(record)
        assert check_precision.check_test(prim, ray, (record["kind"], record["t"]))["ok"]
    assert [r["hit"] for r in tangent[4:]] == [1, 1, 0, 0], "one ulp inside, then outside"

    for record in by_category(name, "inside"):
        entry = entry_exact(make_cases.primitive(record), make_cases.ray(record))
        assert entry is not None and entry[0] < 0, record["index"]
        assert record["hit"] == (value(record["tmin"]) <= entry[0]), record["index"]

    for category in ("nan", "infinity", "zero_direction"):
        for record in by_category(name, category):
            bounds_only = category == "infinity" and not any(
                is_infinite(record[field]) for field in ("p0", "p1", "r0", "r1", "origin", "dir"))
            if bounds_only:
                continue
            assert not record["hit"], (category, record["index"])

    # an infinite tmax is an ordinary ray, an infinite tmin rejects every finite t
    for record in by_category(name, "infinity"):
        if record["tmax"] == 0x7F800000 and not is_infinite(record["tmin"]):
            assert record["hit"], record["index"]
        if record["tmin"] == 0x7F800000:
            assert not record["hit"], record["index"]

    for record in by_category(name, "contained"):
        assert record["kind"] != KIND_CONE

    for record in by_category(name, "point_cone"):
        assert record["kind"] != KIND_NONE

    edges = by_category(name, "tmin_edge")
    assert [r["hit"] for r in edges] == [1, 1, 0]
    assert edges[1]["tmin"] == edges[1]["t"]
    edges = by_category(name, "tmax_edge")
    assert [r["win"] for r in edges] == [0, 0, 1, 0, 0, 0, 1]
    assert [r["hit"] for r in edges] == [1, 1, 1, 1, 0, 1, 1]

    denormals = by_category(name, "denormal")
    assert all(r["hit"] for r in denormals[-5:-1]), "a denormal tmin reads as zero"


def test_tie_records():
    records = [r for r in make_cases.read(cases_path("cases_corner.hex"))
               if r["category"] == make_cases.CATEGORY_CODES["tie"] and r["last"]]
    assert [r["record_id"] for r in records] == [5, 5, 6, 7, 5, 9, 5, 0]


def test_negative_and_overflow_cases():
    negative = by_category("cases_corner.hex", "negative_t")
    behind = {}
    for record in negative:
        if record["hit"] and record["t"] & 0x80000000 and record["t"] & 0x7FFFFFFF:
            behind[record["ray"]] = behind.get(record["ray"], 0) + 1
    assert sum(count >= 2 for count in behind.values()) >= 20, "too few rays with several hits behind the origin"
    assert any(r["win"] and r["t"] == 0 for r in negative), "no winning entry at exactly 0"

    overflowed = 0
    for record in by_category("cases_corner.hex", "overflow"):
        values = intersect(make_cases.primitive(record), make_cases.ray(record), trace=True)[3]
        if any((values.get(name, 0) & 0x7F800000) == 0x7F800000
               for name in ("k2", "p", "k0", "r", "h", "c7", "h2")):
            overflowed += 1
    assert overflowed >= 50, overflowed
    assert len(by_category("cases_corner.hex", "wide_range")) > 600


def test_cancellation_and_infinite_e():
    for record in by_category("cases_corner.hex", "cancellation"):
        values = intersect(make_cases.primitive(record), make_cases.ray(record), trace=True)[3]
        places = ((values["m2"] >> 23) & 0xFF) - ((values["t2"] >> 23) & 0xFF)
        assert record["kind"] == KIND_CAP_B and is_zero(values["m3"]), record["index"]
        assert values["tf"] == values["t2"] == record["t"] and 29 <= places <= 33, record["index"]

    # With an infinite e the old form's h2 is -inf and the cap at b drops out. The two-lane form
    # does not read m0 there, so a cap-b root it chooses must lie on the ball at b.
    infinite = 0
    for record in by_category("cases_corner.hex", "overflow"):
        prim, ray = make_cases.primitive(record), make_cases.ray(record)
        hit, t, kind, values = intersect(prim, ray, trace=True, lanes=3)
        if values["e"] == 0x7F800000 and values["g"] & 0x80000000 and (values["g"] >> 23) & 0xFF != 0xFF:
            infinite += 1
            assert values["h2"] == 0xFF800000 and kind != KIND_CAP_B, record["index"]
            hit, t, kind = intersect(prim, ray, lanes=2)
            if kind == KIND_CAP_B:
                ball = Primitive(prim.b, prim.b, prim.rb, prim.rb)
                entry = entry_exact(ball, ray)
                assert entry is not None and abs(value(t) - float(entry[0])) <= 1e-6 * abs(value(t)), (
                    record["index"], value(t), entry)
    assert infinite >= 30, infinite


# Case files

def test_files_current():
    with tempfile.TemporaryDirectory() as scratch:
        make_cases.write_all(scratch)
        fresh = sorted(os.listdir(scratch))
        assert sorted(f for f in os.listdir(CASES) if f.endswith(".hex")) == fresh
        for name in fresh:
            with open(os.path.join(scratch, name)) as new, open(cases_path(name)) as old:
                assert new.read() == old.read(), "%s is out of date, run model/make_cases.py" % name


def test_file_format():
    for name in sorted(os.listdir(CASES)):
        if not name.endswith(".hex"):
            continue
        path = cases_path(name)
        assert os.path.getsize(path) < 1 << 20
        with open(path) as handle:
            lines = handle.read().splitlines()
        assert lines[0].startswith("// Generated by model/make_cases.py")
        body = [line for line in lines if not line.startswith("//")]
        assert all(len(line) == 215 for line in body)
        assert body[-1].startswith("ffffffff_00000000")
        records = make_cases.read(path)
        assert len(records) == len(body) - 1
        for record in records:
            assert make_cases.unpack(int(make_cases.pack(record).replace("_", ""), 16)) == record
        for number, group in itertools.groupby(records, key=lambda r: r["ray"]):
            group = list(group)
            assert group[0]["first"] and group[-1]["last"]
            assert not any(r["first"] for r in group[1:]) and not any(r["last"] for r in group[:-1])


def test_case_mix():
    tests = [r for r in make_cases.read(cases_path("cases_random.hex")) if not r["last"]]
    assert len(tests) > 2000
    assert any(not r["opaque"] and r["win"] for r in tests)
    assert sum(r["category"] == make_cases.CATEGORY_CODES["tie"] for r in tests) > 20
    workload = make_cases.read(cases_path("cases_workload.hex"))
    rays = {r["ray"] for r in workload}
    assert len(rays) == 128
    sizes = [sum(1 for r in workload if r["ray"] == n and not r["last"]) for n in rays]
    assert min(sizes) >= 8 and max(sizes) <= 24
    hits = sum(r["hit"] for r in workload) / sum(sizes)
    assert 0.05 < hits < 0.5, hits


def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("pass  %s" % name)
        except AssertionError as error:
            failed += 1
            print("FAIL  %s: %s" % (name, error))
    print("%d of %d checks failed" % (failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--cases":
        CASES = os.path.abspath(sys.argv[2])
    sys.exit(main())
