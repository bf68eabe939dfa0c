"""Reference model of the Whistler-LSS intersector, bit exact on FP32 patterns."""
import os
import re
import struct
import sys
from dataclasses import dataclass
from decimal import Context, Decimal

_here = os.path.dirname(os.path.abspath(__file__))
if _here not in sys.path:
    sys.path.insert(0, _here)

from fp32 import fma32  # noqa: E402
from recip import rcp32, rsqrt32  # noqa: E402

ZERO = 0x00000000
ONE = 0x3F800000
MINUS_TWO = 0xC0000000
QNAN = 0x7FC00000
SIGN = 0x80000000

KIND_NONE = 0
KIND_CONE = 1
KIND_CAP_A = 2
KIND_CAP_B = 3


def built_lanes():
    """Lane count of the RTL, which selects the form of the cap at b."""
    path = os.path.join(os.path.dirname(_here), "rtl", "lss_pkg.sv")
    with open(path) as handle:
        return int(re.search(r"parameter int LANES = (\d+);", handle.read()).group(1))


LANES = built_lanes()


def cap_b_local(lanes):
    """Two lanes leave the discriminant unit room to solve the cap at b around b itself."""
    return lanes == 2


def cone_nearest(lanes):
    """Two lanes also solve the cone around the axis point nearest the ray."""
    return lanes == 2


def frame_limit(m1, cross2, raw):
    """The frame parameter m1 / cross2 limited to [0, 1] from flags of m1 and cross2."""
    if is_nan(m1) or m1 & SIGN or is_zero(m1):
        return ZERO
    if fp_less(cross2, m1):
        return ONE
    return raw


@dataclass
class Primitive:
    a: tuple
    b: tuple
    ra: int
    rb: int
    id: int = 0
    opaque: bool = True


@dataclass
class Ray:
    o: tuple
    d: tuple
    tmin: int
    tmax: int


# FP32 patterns

def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def value(pattern):
    return struct.unpack("<f", struct.pack("<I", pattern))[0]


def is_nan(x):
    return (x & 0x7F800000) == 0x7F800000 and (x & 0x7FFFFF) != 0


def is_finite(x):
    return (x & 0x7F800000) != 0x7F800000


def neg(x):
    return x ^ SIGN


def flushed(x):
    """Value used by compares: a denormal reads as zero of its sign."""
    if (x & 0x7F800000) == 0:
        return -0.0 if x & SIGN else 0.0
    return value(x)


def fp_less(x, y):
    return flushed(x) < flushed(y)


def fp_less_equal(x, y):
    return flushed(x) <= flushed(y)


def fp_equal(x, y):
    return flushed(x) == flushed(y)


def is_zero(x):
    return (x & 0x7FFFFFFF) == 0


# Operation list

def intersect(prim, ray, trace=False, lanes=None):
    """Return (hit, t, kind), or (hit, t, kind, values) with trace set.

    t and kind belong to the selected root before the tmin test and are 0 when no root is
    selected or an input is NaN or infinite. values maps every intermediate name to its pattern.
    lanes selects the operation list of that build, by default the one in rtl/lss_pkg.sv.
    """
    local_b = cap_b_local(LANES if lanes is None else lanes)
    nearest = cone_nearest(LANES if lanes is None else lanes)
    v = {}
    a, b, o, d = prim.a, prim.b, ray.o, ray.d
    ra, rb = prim.ra, prim.rb
    axes = "xyz"

    def dot(name, x, y):
        acc = ZERO
        for i in range(3):
            acc = fma32(x[i], y[i], acc)
            v[name + ":" + axes[i] if i < 2 else name] = acc
        return acc

    # coefficient engine
    ba = tuple(fma32(b[i], ONE, neg(a[i])) for i in range(3))
    oa = tuple(fma32(o[i], ONE, neg(a[i])) for i in range(3))
    for i in range(3):
        v["ba." + axes[i]] = ba[i]
    for i in range(3):
        v["oa." + axes[i]] = oa[i]
    rr = v["rr"] = fma32(ra, ONE, neg(rb))

    m3 = dot("m3", d, oa)
    os_ = tuple(fma32(neg(m3), d[i], oa[i]) for i in range(3))
    for i in range(3):
        v["os." + axes[i]] = os_[i]

    m0 = dot("m0", ba, ba)
    m1 = dot("m1", ba, os_)
    m2 = dot("m2", ba, d)
    m5 = dot("m5", os_, os_)

    if nearest:
        cross2 = v["cross2"] = fma32(neg(m2), m2, m0)
    else:
        ra2 = v["ra2"] = fma32(ra, ra, ZERO)
    q = v["q"] = fma32(rr, ra, ZERO)
    d2 = v["d2"] = fma32(neg(rr), rr, m0)
    c5 = v["c5"] = fma32(neg(ra), ra, m5)
    if local_b:
        rb2 = v["rb2"] = fma32(rb, rb, ZERO)
    else:
        g = v["g"] = fma32(neg(rb), rb, m5)

    # discriminant
    k2 = v["k2"] = fma32(neg(m2), m2, d2)
    if nearest:
        # frame f = a + frame*ba at the axis point nearest the ray, of the ray point nearest f
        perp = tuple(fma32(neg(m2), d[i], ba[i]) for i in range(3))
        for i in range(3):
            v["perp." + axes[i]] = perp[i]
        rcross = v["rcross"] = rcp32(cross2)
        frame = v["frame"] = frame_limit(m1, cross2, fma32(m1, rcross, ZERO))
        m1f = v["m1f"] = fma32(neg(frame), cross2, m1)
        rf = v["rf"] = fma32(neg(frame), rr, ra)
        of = tuple(fma32(neg(frame), perp[i], os_[i]) for i in range(3))
        for i in range(3):
            v["of." + axes[i]] = of[i]
        m5f = dot("m5f", of, of)
        qf = v["qf"] = fma32(rr, rf, ZERO)
        uf = v["uf"] = fma32(qf, ONE, neg(m1f))
        sf = v["sf"] = fma32(uf, ONE, qf)
        rf2 = v["rf2"] = fma32(rf, rf, ZERO)
        m0rf2 = v["m0rf2"] = fma32(m0, rf2, ZERO)
        p2f = v["p2f"] = fma32(m1f, sf, neg(m0rf2))
        k1 = v["k1"] = fma32(m2, uf, ZERO)
        k0 = v["k0"] = fma32(d2, m5f, p2f)

        # h = k1^2 - k0*k2 regrouped so that only its last operation waits for m5f
        d2c = v["d2c"] = fma32(d2, cross2, ZERO)
        rr2 = v["rr2"] = fma32(rr, MINUS_TWO, ZERO)
        rrd2 = v["rrd2"] = fma32(rr2, d2, ZERO)
        hy = v["hy"] = fma32(rrd2, m1f, ZERO)
        hx = v["hx"] = fma32(d2c, rf, hy)
        hz = v["hz"] = fma32(d2, m1f, ZERO)
        hz2 = v["hz2"] = fma32(m1f, hz, ZERO)
        ha = v["ha"] = fma32(rf, hx, hz2)
        hb = v["hb"] = fma32(k2, d2, ZERO)
        h = v["h"] = fma32(neg(hb), m5f, ha)

        # offsets back to the frame of a and to the ray origin
        yf0 = v["yf0"] = fma32(m1f, ONE, neg(q))
        yf = v["yf"] = fma32(frame, m0, yf0)
        tf_shift = v["tf_shift"] = fma32(frame, m2, neg(m3))
    else:
        u = v["u"] = fma32(q, ONE, neg(m1))
        k1 = v["k1"] = fma32(m2, u, ZERO)
        s = v["s"] = fma32(u, ONE, q)
        p = v["p"] = fma32(d2, m5, ZERO)
        p2 = v["p2"] = fma32(neg(m0), ra2, p)
        k0 = v["k0"] = fma32(m1, s, p2)
        r = v["r"] = fma32(neg(k0), k2, ZERO)
        h = v["h"] = fma32(k1, k1, r)
    if local_b:
        # cap at b: rb^2 less the squared distance from b to the ray point nearest it,
        # pb = os - ba + m2*d = os - perp
        pb = tuple(fma32(os_[i], ONE, neg(perp[i])) for i in range(3))
        for i in range(3):
            v["pb." + axes[i]] = pb[i]
        h2 = rb2
        for i in range(3):
            h2 = fma32(neg(pb[i]), pb[i], h2)
            v["h2:" + axes[i] if i < 2 else "h2"] = h2
    else:
        e = v["e"] = fma32(m1, MINUS_TWO, m0)
        c7 = v["c7"] = fma32(e, ONE, g)
        h2 = v["h2"] = fma32(m2, m2, neg(c7))
    h1 = v["h1"] = neg(c5)

    # reciprocal unit
    k1_negative = bool(k1 & SIGN) and not is_zero(k1) and not is_nan(k1)
    rh = v["rh"] = rsqrt32(h)
    rh1 = v["rh1"] = rsqrt32(h1)
    rh2 = v["rh2"] = rsqrt32(h2)
    zh = v["zh"] = ZERO if is_zero(h) else rh
    zh1 = v["zh1"] = ZERO if is_zero(h1) else rh1
    zh2 = v["zh2"] = ZERO if is_zero(h2) else rh2

    # root selection
    if k1_negative:
        den = v["den"] = fma32(h, zh, neg(k1))
        rc = v["rc"] = rcp32(den)
        t = v["t"] = fma32(k0, rc, ZERO)
    else:
        num = v["num"] = fma32(neg(h), zh, neg(k1))
        rc = v["rc"] = rcp32(k2)
        t = v["t"] = fma32(num, rc, ZERO)
    y = v["y"] = fma32(t, m2, yf) if nearest else fma32(t, m2, neg(u))
    t1 = v["t1"] = fma32(neg(h1), zh1, ZERO)
    t2 = v["t2"] = fma32(neg(h2), zh2, m2)

    # validity and choice
    cone_valid = (fp_less(ZERO, d2) and fp_less_equal(ZERO, h) and fp_less(ZERO, y)
                  and fp_less(y, d2) and not is_nan(t))
    cap_a_valid = fp_less_equal(ZERO, h1) and not is_nan(t1)
    cap_b_valid = fp_less_equal(ZERO, h2) and not is_nan(t2)
    v["cone_valid"], v["cap_a_valid"], v["cap_b_valid"] = cone_valid, cap_a_valid, cap_b_valid

    if cone_valid:
        tsel, kind = t, KIND_CONE
    elif cap_a_valid and (not cap_b_valid or fp_less_equal(t1, t2)):
        tsel, kind = t1, KIND_CAP_A
    elif cap_b_valid:
        tsel, kind = t2, KIND_CAP_B
    else:
        tsel, kind = None, KIND_NONE

    # Rays commonly carry tmax = +inf, so the bounds need only be numbers.
    geometry = list(a) + list(b) + [ra, rb] + list(o) + list(d)
    inputs_valid = all(is_finite(x) for x in geometry) and not is_nan(ray.tmin) and not is_nan(ray.tmax)
    v["inputs_valid"] = inputs_valid

    # The shifted origin lies at ray parameter -m3, so m3 is subtracted to return to the ray origin.
    # The two-lane cone root counts from the ray point nearest its frame, which tf_shift adds back.
    hit = False
    tf = ZERO
    if tsel is not None:
        shift = tf_shift if nearest and kind == KIND_CONE else neg(m3)
        tf = v["tf"] = fma32(tsel, ONE, shift)
        hit = inputs_valid and not is_nan(tf) and fp_less_equal(ray.tmin, tf)
    if not inputs_valid:
        tf, kind = ZERO, KIND_NONE

    if trace:
        return hit, tf, kind, v
    return hit, tf, kind


# Hit record

class HitRecord:
    def __init__(self, tmax):
        # a denormal tmax is stored as zero of its sign
        self.t = tmax & SIGN if (tmax & 0x7F800000) == 0 else tmax
        self.id = 0
        self.kind = KIND_NONE

    def wins(self, t, prim_id):
        if self.kind == KIND_NONE:
            return fp_less(t, self.t)
        return fp_less(t, self.t) or (fp_equal(t, self.t) and prim_id < self.id)

    def offer(self, t, prim_id, kind, accept=True):
        """Compare a hit with the entry and write it when it wins and is accepted."""
        win = self.wins(t, prim_id)
        if win and accept:
            self.t, self.id, self.kind = t, prim_id, kind
        return win

    def entry(self):
        return self.t, self.id, self.kind


def trace_ray(ray, tests):
    """Run (prim, accept) pairs of one ray in order and return the final (t, id, kind)."""
    record = HitRecord(ray.tmax)
    for prim, accept in tests:
        hit, t, kind = intersect(prim, ray)
        if hit:
            record.offer(t, prim.id, kind, accept or prim.opaque)
    return record.entry()


# Exact reference

_context = Context(prec=60)


def _exact(pattern):
    if not is_finite(pattern):
        return None
    if (pattern & 0x7F800000) == 0:
        return Decimal(0)
    return Decimal(value(pattern))


def _dot(x, y):
    c = _context
    return c.add(c.add(c.multiply(x[0], y[0]), c.multiply(x[1], y[1])), c.multiply(x[2], y[2]))


def _ball_entry(o, d, dd, centre, radius):
    c = _context
    if radius < 0:
        return None
    oc = [c.subtract(o[i], centre[i]) for i in range(3)]
    half_b = _dot(d, oc)
    cc = c.subtract(_dot(oc, oc), c.multiply(radius, radius))
    disc = c.subtract(c.multiply(half_b, half_b), c.multiply(dd, cc))
    if disc < 0:
        return None
    return c.divide(c.subtract(c.minus(half_b), disc.sqrt(c)), dd)


def _frustum_entry(o, d, dd, a, b, ra, rb):
    c = _context
    ba = [c.subtract(b[i], a[i]) for i in range(3)]
    oa = [c.subtract(o[i], a[i]) for i in range(3)]
    m0 = _dot(ba, ba)
    rr = c.subtract(ra, rb)
    d2 = c.subtract(m0, c.multiply(rr, rr))
    if m0 == 0 or d2 <= 0 or rb < 0:
        return None
    m1 = _dot(ba, oa)
    m2 = _dot(ba, d)
    m3 = _dot(d, oa)
    m5 = _dot(oa, oa)

    # slab between the tangency planes, on w = ba.(o + t d - a)
    w_low = c.multiply(ra, rr)
    w_high = c.add(m0, c.multiply(rb, rr))
    if m2 == 0:
        if m1 < w_low or m1 > w_high:
            return None
        slab = (None, None)
    else:
        s0 = c.divide(c.subtract(w_low, m1), m2)
        s1 = c.divide(c.subtract(w_high, m1), m2)
        slab = (min(s0, s1), max(s0, s1))

    # cone solid: d2*(m0*|p|^2 - w^2) - (ra*m0 - rr*w)^2 <= 0
    radial = c.subtract(c.multiply(ra, m0), c.multiply(rr, m1))
    alpha = c.subtract(c.multiply(d2, c.subtract(c.multiply(m0, dd), c.multiply(m2, m2))),
                       c.multiply(c.multiply(rr, rr), c.multiply(m2, m2)))
    beta = c.add(c.multiply(d2, c.subtract(c.multiply(m0, m3), c.multiply(m1, m2))),
                 c.multiply(c.multiply(rr, m2), radial))
    gamma = c.subtract(c.multiply(d2, c.subtract(c.multiply(m0, m5), c.multiply(m1, m1))),
                       c.multiply(radial, radial))

    pieces = []
    if alpha == 0:
        if beta == 0:
            if gamma <= 0:
                pieces.append((None, None))
        else:
            root = c.divide(c.minus(gamma), c.multiply(2, beta))
            pieces.append((None, root) if beta > 0 else (root, None))
    else:
        disc = c.subtract(c.multiply(beta, beta), c.multiply(alpha, gamma))
        if disc < 0:
            if alpha < 0:
                pieces.append((None, None))
        else:
            sq = disc.sqrt(c)
            r0 = c.divide(c.subtract(c.minus(beta), sq), alpha)
            r1 = c.divide(c.add(c.minus(beta), sq), alpha)
            low, high = min(r0, r1), max(r0, r1)
            if alpha > 0:
                pieces.append((low, high))
            else:
                pieces.append((None, low))
                pieces.append((high, None))

    best = None
    for start, end in pieces:
        lo = max([x for x in (start, slab[0]) if x is not None], default=None)
        hi = min([x for x in (end, slab[1]) if x is not None], default=None)
        if lo is None:
            continue
        if hi is not None and lo > hi:
            continue
        if best is None or lo < best:
            best = lo
    return best


def entry_exact(prim, ray, grow=0, ties=False):
    """Exact entry (t, kind) of the ray into the hull with both radii grown by grow, or None.

    Evaluated in 60-digit decimal arithmetic on the unshifted ray, with the direction taken as
    given (not renormalised). A denormal input reads as zero, as in the datapath. With ties set
    the kind is replaced by the set of kinds entered at the same t.
    """
    fields = list(prim.a) + list(prim.b) + [prim.ra, prim.rb] + list(ray.o) + list(ray.d)
    values = [_exact(x) for x in fields]
    if any(x is None for x in values):
        return None
    a, b, o, d = values[0:3], values[3:6], values[8:11], values[11:14]
    grow = Decimal(grow)
    ra = _context.add(values[6], grow)
    rb = _context.add(values[7], grow)
    dd = _dot(d, d)
    if dd == 0:
        return None
    candidates = []
    t = _frustum_entry(o, d, dd, a, b, ra, rb)
    if t is not None:
        candidates.append((t, KIND_CONE))
    for centre, radius, kind in ((a, ra, KIND_CAP_A), (b, rb, KIND_CAP_B)):
        t = _ball_entry(o, d, dd, centre, radius)
        if t is not None:
            candidates.append((t, kind))
    if not candidates:
        return None
    first = min(candidates, key=lambda item: (item[0], item[1]))
    if ties:
        return first[0], {kind for t, kind in candidates if t == first[0]}
    return first


def intersect_exact(prim, ray):
    """Exact counterpart of intersect: (hit, t as float, kind), hit meaning entry >= tmin."""
    if not all(is_finite(x) for x in (ray.tmin, ray.tmax)):
        return False, 0.0, KIND_NONE
    found = entry_exact(prim, ray)
    if found is None:
        return False, 0.0, KIND_NONE
    t, kind = found
    return t >= _exact(ray.tmin), float(t), kind


# Trace of one case record

def main(argv):
    import make_cases

    if len(argv) != 3:
        print("usage: lss_model.py CASE_FILE RECORD_INDEX", file=sys.stderr)
        return 2
    records = make_cases.read(argv[1])
    record = records[int(argv[2])]
    prim, ray = make_cases.primitive(record), make_cases.ray(record)
    hit, t, kind, values = intersect(prim, ray, trace=True)
    for name in ("p0", "p1", "r0", "r1", "origin", "dir", "tmin", "tmax"):
        field = record[name]
        words = field if isinstance(field, tuple) else (field,)
        print("%-8s %s" % (name, " ".join("%08x (%.9g)" % (w, value(w)) for w in words)))
    for name, pattern in values.items():
        if isinstance(pattern, bool):
            print("%-12s %d" % (name, pattern))
        else:
            print("%-12s %08x  %.9g" % (name, pattern, value(pattern)))
    print("result       hit %d  t %08x (%.9g)  kind %d" % (hit, t, value(t), kind))
    print("expected     hit %d  t %08x  kind %d" % (record["hit"], record["t"], record["kind"]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
