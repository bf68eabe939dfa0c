"""Candidate operation list: the cone solved around the axis point nearest the ray.

The built form solves the cone around a, so its coefficients subtract terms of the squared
length and a long segment loses its far end in FP32. Here the frame moves along the axis to
P = a + s*ba, with s = m1 / (m0 - m2^2) clamped to the segment, and the ray origin moves to the
ray point nearest P. Every coefficient then scales with the segment's length times the ray's
distance from the axis. The caps are solved as in the two-lane build. Used by
check_precision.py --model; the datapath does not implement it.
"""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lss_model as base  # noqa: E402
from fp32 import fma32  # noqa: E402
from lss_model import (KIND_CAP_A, KIND_CAP_B, KIND_CONE, KIND_NONE, MINUS_TWO, ONE, SIGN,  # noqa: E402,F401
                       ZERO, fp_less, fp_less_equal, is_finite, is_nan, is_zero, neg)
from recip import rcp32, rsqrt32  # noqa: E402

# Operation counts beyond the coefficient engine, for the record
DISCRIMINANT_OPERATIONS = 42
EXTRA_RECIP_EVALUATIONS = 1


def clamp_unit(x):
    """s limited to [0, 1], with NaN read as 0: a compare and select, not an operation."""
    if is_nan(x) or fp_less(x, ZERO) or is_zero(x):
        return ZERO
    if fp_less(ONE, x):
        return ONE
    return x


def intersect(prim, ray, trace=False):
    v = {}
    a, b, o, d = prim.a, prim.b, ray.o, ray.d
    ra, rb = prim.ra, prim.rb

    def dot(x, y):
        acc = ZERO
        for i in range(3):
            acc = fma32(x[i], y[i], acc)
        return acc

    # coefficient engine, as built less ra^2
    ba = tuple(fma32(b[i], ONE, neg(a[i])) for i in range(3))
    oa = tuple(fma32(o[i], ONE, neg(a[i])) for i in range(3))
    rr = fma32(ra, ONE, neg(rb))
    m3 = dot(d, oa)
    os_ = tuple(fma32(neg(m3), d[i], oa[i]) for i in range(3))
    m0 = dot(ba, ba)
    m1 = dot(ba, os_)
    m2 = dot(ba, d)
    m5 = dot(os_, os_)
    q = fma32(rr, ra, ZERO)
    d2 = fma32(neg(rr), rr, m0)
    c5 = fma32(neg(ra), ra, m5)
    rb2 = fma32(rb, rb, ZERO)

    # frame point on the axis
    n = tuple(fma32(neg(m2), d[i], ba[i]) for i in range(3))
    den = v["den"] = fma32(neg(m2), m2, m0)
    rd = rcp32(den)
    s = v["s"] = clamp_unit(fma32(m1, rd, ZERO))
    m1p = v["m1p"] = fma32(neg(s), den, m1)
    rp = v["rp"] = fma32(neg(s), rr, ra)
    osp = tuple(fma32(neg(s), n[i], os_[i]) for i in range(3))
    m5p = v["m5p"] = dot(osp, osp)

    # cone coefficients around P
    k2 = v["k2"] = fma32(neg(m2), m2, d2)
    qp = fma32(rr, rp, ZERO)
    up = fma32(qp, ONE, neg(m1p))
    k1 = v["k1"] = fma32(m2, up, ZERO)
    sum_ = fma32(up, ONE, qp)
    ra2p = fma32(rp, rp, ZERO)
    m0ra2 = fma32(m0, ra2p, ZERO)
    p2 = fma32(m1p, sum_, neg(m0ra2))
    k0 = v["k0"] = fma32(d2, m5p, p2)

    # h = k1^2 - k0*k2 regrouped so that only its last operation waits for m5p:
    # h = rp*(d2*den*rp - 2*rr*d2*m1p) + d2*m1p^2 - (k2*d2)*m5p
    c_den = fma32(d2, den, ZERO)
    rr2d2 = fma32(fma32(rr, MINUS_TWO, ZERO), d2, ZERO)
    y_term = fma32(rr2d2, m1p, ZERO)
    x_term = fma32(c_den, rp, y_term)
    z_term = fma32(d2, m1p, ZERO)
    z2_term = fma32(m1p, z_term, ZERO)
    a_term = fma32(rp, x_term, z2_term)
    b_term = fma32(k2, d2, ZERO)
    h = v["h"] = fma32(neg(b_term), m5p, a_term)

    # cap at b around b, sharing n: pb = os - ba + m2*d = os - n
    pb = tuple(fma32(os_[i], ONE, neg(n[i])) for i in range(3))
    h2 = rb2
    for i in range(3):
        h2 = fma32(neg(pb[i]), pb[i], h2)
    h1 = neg(c5)

    # offsets back to the a frame and to the ray origin
    ys = fma32(s, m0, fma32(m1p, ONE, neg(q)))
    tau_m3 = fma32(s, m2, neg(m3))

    # reciprocal unit and root selection, as built
    k1_negative = bool(k1 & SIGN) and not is_zero(k1) and not is_nan(k1)
    rh, rh1, rh2 = rsqrt32(h), rsqrt32(h1), rsqrt32(h2)
    zh = ZERO if is_zero(h) else rh
    zh1 = ZERO if is_zero(h1) else rh1
    zh2 = ZERO if is_zero(h2) else rh2
    if k1_negative:
        t = fma32(k0, rcp32(fma32(h, zh, neg(k1))), ZERO)
    else:
        t = fma32(fma32(neg(h), zh, neg(k1)), rcp32(k2), ZERO)
    y = v["y"] = fma32(t, m2, ys)
    t1 = fma32(neg(h1), zh1, ZERO)
    t2 = fma32(neg(h2), zh2, m2)

    cone_valid = (fp_less(ZERO, d2) and fp_less_equal(ZERO, h) and fp_less(ZERO, y)
                  and fp_less(y, d2) and not is_nan(t))
    cap_a_valid = fp_less_equal(ZERO, h1) and not is_nan(t1)
    cap_b_valid = fp_less_equal(ZERO, h2) and not is_nan(t2)

    if cone_valid:
        tf, kind = fma32(t, ONE, tau_m3), KIND_CONE
    elif cap_a_valid and (not cap_b_valid or fp_less_equal(t1, t2)):
        tf, kind = fma32(t1, ONE, neg(m3)), KIND_CAP_A
    elif cap_b_valid:
        tf, kind = fma32(t2, ONE, neg(m3)), KIND_CAP_B
    else:
        tf, kind = None, KIND_NONE

    geometry = list(a) + list(b) + [ra, rb] + list(o) + list(d)
    inputs_valid = all(is_finite(x) for x in geometry) and not is_nan(ray.tmin) and not is_nan(ray.tmax)
    hit = False
    if tf is not None:
        hit = inputs_valid and not is_nan(tf) and fp_less_equal(ray.tmin, tf)
    else:
        tf = ZERO
    if not inputs_valid:
        tf, kind = ZERO, KIND_NONE
    if trace:
        return hit, tf, kind, v
    return hit, tf, kind
