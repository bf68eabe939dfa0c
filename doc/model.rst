Reference model
===============

The reference model (``model/lss_model.py``) computes every test exactly as the datapath does. It
runs the operation list of the specification on FP32 bit patterns held in Python integers, with
``fma32`` from ``model/fp32.py`` and ``rcp32`` and ``rsqrt32`` from ``model/recip.py``, so each
intermediate value matches the RTL bit for bit. The testbench expectations in ``tests/cases/`` are
written from it by ``model/make_cases.py``, and ``model/test_model.py`` checks the model and the
committed files in a few seconds.

Model
-----

``intersect(prim, ray)`` returns ``(hit, t, kind)``. ``t`` and ``kind`` belong to the root chosen
by root selection, before the ``tmin`` test, and both are 0 when no root is valid or an input is
unusable. An input is unusable when a geometry word (``a``, ``b``, ``ra``, ``rb``, ``o``, ``d``) is
NaN or infinite, or when ``tmin`` or ``tmax`` is NaN. Rays commonly carry ``tmax = +inf``, so
infinite bounds are ordinary values. ``hit`` is set when a root is chosen, the inputs are usable,
``tf`` is not NaN and ``tf >= tmin``. The lane count selects the form of the cap at ``b``
(:doc:`spec`): ``lanes`` defaults to ``LANES`` of ``rtl/lss_pkg.sv``, so the case files follow the
built lane count, and ``lanes=3`` gives the form of three and four lanes. With ``trace=True`` a
fourth value maps every intermediate (``ba.x``, ``m3:x``, ``m3``, ``k0``, ``zh``, ``den`` or
``num``, ``rc``, ``tf`` and so on) to its pattern. For a record
of a case file the same listing is printed by::

    python3 model/lss_model.py tests/cases/cases_corner.hex 0

The shifted origin ``os = oa - m3*d`` is the point of the ray at parameter ``-m3``, so the last
operation subtracts ``m3``: R6 is ``tf = fma(tsel, 1.0, -m3)``, with the sign flip taken as free.
In the review case (``a = (0,0,0)``, ``ra = 4``, ``b = (5,0,0)``, ``rb = 1``, ``o = (8,-5,0)``,
``d = (-0.8,0.6,0)``) the local root is ``t = -4.4`` and ``m3 = -9.4``, which gives the cone entry
at 5.0000005 (``40a00001``). Adding ``m3`` would give -13.8 and no hit.

Compares follow the arithmetic rules. A NaN operand makes every compare false, ``+0`` equals ``-0``,
and a denormal operand (which can only be ``tmin`` or ``tmax``) reads as zero of its sign, so a hit
at ``tf = +0`` passes ``tmin = 0x00000001``.

``HitRecord(tmax)`` holds one entry (``t``, ID, kind), starting at ``(tmax, 0, 0)``. ``wins(t, id)``
applies the compare rule: against an entry of kind 0 the candidate needs ``t < entry.t``, otherwise
``t < entry.t`` or an equal ``t`` with a smaller ID. ``offer(t, id, kind, accept)`` writes a winner
when it is accepted. ``trace_ray(ray, tests)`` runs a sequence of tests of one ray and returns the
final ``(t, id, kind)``, which does not depend on the order of the tests.

``entry_exact(prim, ray, grow)`` is the exact reference. It takes the FP32 inputs as exact numbers
and computes, in 60-digit decimal arithmetic on the unshifted ray, where the ray enters the union of
the two balls and the truncated cone solid between the tangency planes. That union is the hull. The
cone solid is the set where ``d2*(m0*|p|^2 - w^2) <= (ra*m0 - rr*w)^2`` with ``w = ba.p`` between
``ra*rr`` and ``m0 + rb*rr``. ``grow`` adds to both radii, and the result is ``(t, kind)`` or
``None``. With ``ties=True`` the kind is replaced by the set of kinds entered at the same ``t``, which
the precision check uses to accept either cap where both balls coincide.
``intersect_exact(prim, ray)`` applies ``tmin`` to it and returns ``(hit, t, kind)`` like
``intersect``.

Case files
----------

Each file holds one 768-bit record per line for ``$readmemh``, written as 24 groups of eight hex
digits joined by underscores. Three comment lines come first: the generator, the record count, and
the field list. The last line is an end-of-file record whose top word is ``ffffffff`` and whose
other bits are 0.

.. list-table:: Case files
   :header-rows: 1

   * - file
     - records
     - rays
     - tests
     - hits
     - contents
   * - ``cases_random.hex``
     - 3003
     - 528
     - 2475
     - 1581
     - random primitives, 1 to 8 per ray (plus copies for ties), 70% opaque, some ``tmin`` and ``tmax`` cuts
   * - ``cases_corner.hex``
     - 2380
     - 914
     - 1466
     - 749
     - the corner cases by category, mostly one ray each, tie sequences, a ray without tests, rays with several hits behind the origin, a random batch over a wide range of sizes and long segments grazing the cap at ``b``
   * - ``cases_precision.hex``
     - 1080
     - 360
     - 720
     - 307
     - hair, fur and cable strands at viewing distance, two segments per ray
   * - ``cases_workload.hex``
     - 2235
     - 128
     - 2107
     - 253
     - 128 rays into a patch of hair, 8 to 24 segments each, 60% opaque

A ray is a run of records with the same ``ray`` number. Its first record has ``first`` set and its
last record is the end-of-ray marker, which has ``last`` set and carries no primitive. Every record
repeats the ray's slot and geometry. The vector fields are packed as at the ports, with x in the
low word, so ``p0`` can drive ``trv_prim_p0`` directly.

.. list-table:: Record layout
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 767:764
     - ``first``
     - 1 on the first record of a ray: load the ray (``sm_ray``) before this record's request
   * - 763:760
     - ``last``
     - 1: end-of-ray marker (``trv_prim_last``), no primitive
   * - 759:756
     - ``opaque``
     - ``trv_prim_opaque``
   * - 755:752
     - ``accept``
     - ``sm_verdict_accept`` to return for this test's candidate (non-opaque tests only)
   * - 751:748
     - ``hit``
     - the test hits (root chosen, inputs finite, ``tf >= tmin``)
   * - 747:744
     - ``win``
     - the hit wins against the entry, with the records of the ray applied in order
   * - 743:740
     - ``kind``
     - kind of the chosen root, 0 to 3
   * - 735:728
     - ``slot``
     - ray slot
   * - 727:704
     - ``id``
     - primitive ID (0 on the end-of-ray marker)
   * - 703:608
     - ``origin``
     - x in 639:608, y in 671:640, z in 703:672
   * - 607:512
     - ``dir``
     - as ``origin``
   * - 511:480
     - ``tmin``
     -
   * - 479:448
     - ``tmax``
     -
   * - 447:352
     - ``p0``
     - end point ``a``, as ``origin``
   * - 351:256
     - ``p1``
     - end point ``b``, as ``origin``
   * - 255:224
     - ``r0``
     - ``ra``
   * - 223:192
     - ``r1``
     - ``rb``
   * - 191:160
     - ``t``
     - ``tf`` of the chosen root, also when it is below ``tmin`` (0 when ``kind`` is 0)
   * - 159:128
     - ``record_t``
     - entry ``t`` after this record
   * - 127:124
     - ``record_kind``
     - entry kind after this record
   * - 119:96
     - ``record_id``
     - entry ID after this record
   * - 95:64
     - ``ray``
     - ray number in the file
   * - 63:32
     - ``index``
     - record number in the file, from 0
   * - 31:0
     - ``category``
     - case category (table below)

Bits 739:736 and 123:120 are 0. The flags sit in their own nibbles, so each reads as one hex digit.

The expected port traffic follows from the flags when every verdict returns before the next test
of its ray reaches the hit record. An opaque test with ``win`` set gives a ``trv_upd`` of its slot
with ``t``. A non-opaque test with ``win`` set gives an ``sm_cand`` with ``t``, ``id`` and
``kind``; the testbench answers with ``accept``, and an accepted candidate gives a ``trv_upd``
with ``t``. The end-of-ray marker gives the ``sm_hit`` of the slot with ``record_t``,
``record_id`` and ``record_kind``, which is ``tmax``, 0 and 0 when nothing hit. A testbench that
holds verdicts back may see other candidates, because ``win`` assumes in-order verdicts, but the
final hit is the same in every order. Slots are the ray number modulo 256, so a slot is loaded again
only after the ray 256 places earlier has returned its hit.

.. list-table:: Categories
   :header-rows: 1

   * - code
     - name
     - cases
   * - 0, 1
     - ``random``, ``tie``
     - random tests, and copies of a primitive under another ID (equal ``t``)
   * - 2
     - ``review``
     - the review case (``k2`` exactly 0, cone entry at 5.0), once with ``tmax = 5.5``
   * - 3
     - ``a_equals_b``
     - ``a = b`` with equal radii (``h = 0`` on every ray) and unequal radii
   * - 4, 5
     - ``tangent_cap``, ``tangent_cone``
     - rays touching a cap, the cylinder or the cone at ``t = 10``, then one ulp inside and outside
   * - 6
     - ``inside``
     - origin inside the hull (no hit with ``tmin = 0``, a hit with ``tmin = -5``)
   * - 7
     - ``contained``
     - one sphere inside the other (``d2 < 0``, and ``d2 = 0``)
   * - 8, 9
     - ``cylinder``, ``point_cone``
     - ``ra = rb``, and ``rb = 0``
   * - 10, 11
     - ``nan``, ``infinity``
     - a NaN or an infinity of either sign in each of the 16 input words (four NaN payloads in turn), where an infinite ``tmin`` or ``tmax`` is compared as a number
   * - 12
     - ``denormal``
     - a denormal in each input word, and denormal ``tmin`` and ``tmax``
   * - 13, 14
     - ``tmin_edge``, ``tmax_edge``
     - ``tmin`` and ``tmax`` one ulp below, at and above a known ``t``
   * - 15, 16
     - ``caps_only``, ``axis_parallel``
     - rays meeting only the caps, and rays along or beside the axis
   * - 17, 18, 19
     - ``zero_direction``, ``overflow``, ``signed_zero``
     - a zero direction, finite inputs up to 1e38 whose products overflow to infinity in the coefficient engine and the discriminant unit, segments of 10^10 to 10^13 with radii below 1 crossed within a radius of ``a``, where ``d2*cross2`` and ``k2*d2`` overflow so that ``h`` is NaN and only the cap at ``a`` can be found, and ``-0`` inputs
   * - 20, 21, 22
     - ``hair``, ``fur``, ``cable``
     - the precision classes below
   * - 23
     - ``workload``
     - sustained workload
   * - 24
     - ``negative_t``
     - ``tmin`` of -inf or below zero with up to six hits behind and ahead of the origin on one ray in
       several orders, and entries at exactly 0 against a ``tmax`` of ``-0`` and ``+0``
   * - 25
     - ``wide_range``
     - random shapes with sizes from 1e-12 to 1e12, distances up to a million sizes, near-grazing
       offsets and origins inside the hull, some with coordinates rounded to 1 to 12 significant bits
   * - 26
     - ``origin_shift``
     - rays whose ``t`` is worked by hand from the geometry (a cap at distance 10 in front of the
       origin gives 9), origins behind, beside and inside the hull, and four rays with ``tmax = +inf``
   * - 27
     - ``exact_tie``
     - balls on the z axis entered at exact ``t``: IDs 9 and 4 at ``t = 5`` in both orders, opaque and
       as accepted candidates, hits at ``t = tmax`` and ``t = tmin``, and ``tmin = tmax``
   * - 28
     - ``cancellation``
     - rays that start on the sphere at ``b`` with ``m3 = 0``, so that ``t2`` cancels by 29 to 33 bits
   * - 29
     - ``long_cap_b``
     - segments of 1024 to 8192 radii and rays just past or through the ball at ``b``: 12 worked by hand
       with exact ``t``, and 40 sampled against the exact geometry, on which the form of three and four
       lanes gives the wrong verdict
   * - 30
     - ``rounding_tie``
     - rays level with ``a`` that leave the ball at ``b`` behind them, where ``perp.y = b.y - m2*dy`` is
       exactly halfway between two FP32 values with ``b.y`` about 2^-40 of the product, and rounding
       it the other way would move ``t``, then 8 more with the axes turned so that the tie falls in
       ``perp.z``, which the two-lane schedule runs on the other discriminant FMA
   * - 31
     - ``short_segment``
     - balls of radius 1 joined by a segment about 2^-31 long, with a ray that enters the ball at ``b`` just
       past the thin cone, where the cone root's ``y`` cancels by about 29 bits (23 with two lanes)

The random, precision and workload files come from fixed seeds, and so does the random batch of the
corner file.
``make_cases.py`` rewrites all four files, and ``test_model.py`` fails when a committed file
differs from what the generator writes now.

Precision
---------

The datapath works in FP32 with the origin moved to the point of the ray nearest ``a``. It is held
to a bound against the exact entry, stated as a change of both radii plus a slack along the ray.
For a test inside the domain below, let ``t+`` be the exact entry into the hull with both radii
grown by ``delta`` and ``t-`` the entry with both radii shrunk by ``delta``. The model must miss
when the grown hull is missed, must find a root when the shrunk hull is hit, and its root must lie
in ``[t+ - e, t- + e]``. Where the three exact kinds agree the model's kind must match too.

With ``u = 2^-24``, ``L = |b - a|``, ``r_min = min(ra, rb)``, ``S = max(L + max(ra, rb), distance
from a to the ray)``, ``d2 = L^2 - (ra - rb)^2`` and ``n = |d.d - 1|``:

* ``delta = delta_world + delta_shift + delta_local``
* ``delta_world = (sqrt(3)/2) * (ulp(max|o - a|) + ulp(max|b - a|)) + sqrt(3) * u * S``
* ``delta_shift = ((3u + n) * |o - a| + u*S) * S / r_min``
* ``delta_local = max(eta_cone / (2 * d2 * r_min), eta_a / (2 * ra), eta_b / (2 * rb))``
* ``e = (sqrt(3)/2) * ulp(max|o - a|) + ulp(t)/2 + (8u + n) * S``

The derivation counts the roundings in the frame of ``a``:

.. list-table:: Error sources
   :header-rows: 1

   * - operations
     - error
     - effect
   * - E1 to E6
     - one rounding per component of ``b - a`` and ``o - a``
     - moves ``b`` and the ray by up to ``sqrt(3)/2`` ulp
   * - E11 to E13
     - one rounding per component of ``os``
     - moves the ray by up to ``sqrt(3) * u * S``
   * - E8 to E13
     - ``os.d`` is not 0: 3 roundings of ``m3`` (``3u*|o - a|``), a direction off unit length
       (``n*|m3|``), the rounding of ``os`` (``u*S``)
     - the model drops ``2*d2*(os.d)*t`` from the cone polynomial and ``2*(os.d)*t`` from the caps
   * - E14 to E30, D1 to D12 (F1 to F33 and D10 to D15 with two lanes)
     - every fma rounds once, every dot product three times
     - ``eta`` on the cone polynomial and the cap discriminants
   * - R1 to R5, reciprocal unit
     - faithful ``rsqrt`` and ``rcp`` and four roundings, within ``8u`` of the local root
     - along the ray, ``|t_local| <= S``
   * - R6
     - one rounding
     - half an ulp of ``t``

A move of the ray or of an end point by ``x`` is covered by ``delta = x``, because growing both radii
by ``x`` gives the hull's Minkowski sum with a ball of radius ``x``. Growing both radii by ``delta``
changes the cone polynomial ``d2*rho^2 - (ra*L - rr*z)^2`` by ``2*L*sqrt(d2)*rho*delta``, and on
the cone ``rho >= r_min*sqrt(d2)/L``. The dropped shift term is at most ``2*d2*mu*S``, which gives
``delta_shift = mu*S/r_min``, and a cap gives the same. For ``eta`` the checker walks E14 to E30 and
the discriminant operations of the build with a magnitude and a first-order error bound for every
value. For a thin strand the walk gives ``eta_cone = 49*u*L^2*S^2``, ``eta_a = 4*u*S^2`` and
``eta_b = 6*u*S^2``, or ``8*u*S^2`` with two lanes, where ``|pb|`` is bounded by ``2*S``. So
``delta_local`` is about ``25*u*S^2/r_min`` in every build. The walk of the cone is the one around
``a`` in every build. It is not redone for the two-lane frame, whose terms scale with ``L`` times the
ray's distance from the axis rather than ``L*S``, so for two lanes the bound is the around-``a``
bound applied to the two-lane results, and the table below shows how much of it they use.

``delta_shift`` dominates. It grows with the distance and with the segment's aspect ratio, because
the residual ``os.d`` is of the order of an ulp of the distance and the dropped terms multiply it by
``S/r_min``. ``delta_local`` is about 1% of it for hair and 7% for fur, and 70% for the cable, which
is long compared with its distance. The domain is finite inputs, ``n <= 2^-10``, ``r_min > 0``,
``S <= 2^16``, ``|o - a| <= 2^32`` and ``L*r_min >= 2^-28``, which keeps ``h`` (of the order of
``(L*r)^4``) clear of the flush limit. The case files normalise each
direction in double precision and round it, so ``n <= 1.3u`` there.

``model/check_precision.py`` applies the bound to every test of the files it is given (the
precision file by default) and exits non-zero on a violation. ``--usage`` reports the smallest
share of ``delta`` with which each test still passes, and ``--lanes`` checks the form of another
lane count. On the committed files, with two lanes (commit 441416c):

.. list-table:: Measured against the bound
   :header-rows: 1

   * - class
     - strand
     - tests
     - roots
     - ``delta`` / r
     - share used
     - largest ``|t - t_exact|``
     - median
   * - hair
     - 50 um, 2 mm, at 1.5 m
     - 240
     - 103
     - 0.23 to 0.69
     - 0.011
     - 18 ulp, 0.042 r
     - 0.002 r
   * - fur
     - 20 um, 5 mm, at 0.5 m
     - 240
     - 103
     - 1.2 to 3.4
     - 0.006
     - 13 ulp, 0.040 r
     - 0.001 r
   * - cable
     - 5 mm, 1 m, at 20 m
     - 240
     - 101
     - 0.20 to 0.82
     - 0.003
     - 11 ulp, 0.0043 r
     - 0.0003 r
   * - random
     -
     - 2400
     - 1537
     -
     - 0.11
     - 25 ulp, 0.0014 r
     -
   * - workload
     - 35 to 60 um, 2 mm, at 0.3 m
     - 2107
     - 253
     -
     - 0.012
     - 6 ulp, 0.0079 r
     - 0.0005 r

Half of the strands taper to 0.6 of the radius over two segments, and a tenth of the rays are aimed
at the joint. The largest errors along the ray come from grazing rays, where a small change of the
radius moves the entry far along the ray. The bound is first order and sums the terms without
cancellation. On the committed files no test uses more than 0.12 of ``delta``. With the two-lane
cone still solved around ``a``, the same files used up to 0.29 (hair 0.18 r, fur 2.3 r and cable
0.49 r at the worst), and 11,432 more tests from the same generators with other seeds up to 0.38.
Those extra tests have not been run on the current form. For fur ``delta`` exceeds the radius, so
the bound alone does not guarantee silhouettes of a 250:1 segment at 0.5 m, although the worst
committed test now needs 0.04 r.

The check fails on the unshifted form of the same algorithm (E11 to E13 skipped, ``m3`` kept in
``k1`` and in the caps, nothing added back at R6). It then reports 269 violations of 720 on the
precision file, and hair is off by 8.9 radii at the median.

Long thin segments are not covered by this bound. ``check_precision.py --aspect`` sweeps lengths
from 1 to 8192 radii, with 40 rays for each cap and the cone, passing 0.5 to 3 radii outside the
surface or at least 0.5 radii inside, and compares each verdict with the exact one. With three and four
lanes (``--lanes 3``) the worst error up to 512 radii is 0.27 radii, and ``m5`` and
``g`` lose the squared radius against the squared length from 1024 radii on, and the sweep gives 61
wrong hit or miss verdicts of 1,680, with a worst error of 8.1 radii at 8192 radii on cap ``b``.
With two lanes the cap at ``b`` is solved around ``b`` and the cone around the axis point nearest
the ray, and the sweep gives no wrong verdict at any length, with a worst error of 0.0011 radii at
8192 radii. Seeds 1 to 3 with 120 rays for each place (5,040 rays each) also give none, where the
two-lane cone solved around ``a`` gave 54 to 65 (:doc:`../runs/r16_cone_closest_point`).

Surviving mutants
-----------------

The sign-off's mutant draw leaves five survivors on the current cases, two in the draw over all
modules and three in the control draw. The sign-off tries to prove each one equivalent, and every
one of these five was still undecided when its proof stopped, so none of them is proved
equivalent. The hit record's ``op_t_nan`` survivor in particular is undecided; the release 1.0 run
had proved a draw of it equivalent, and run r18 did not.

The table gives the argument from the RTL for why no port sequence that follows :doc:`interface`
shows each survivor while ``test_mode`` and ``scan_en`` are low. None of them can then be caught by
a test of the bench, since the bench keeps to those rules. Each argument is backed by a lockstep
simulation, which is evidence and not a proof.

.. list-table::
   :header-rows: 1

   * - survivor (sign-off number, patch in ``tests/lockstep/mutants/``)
     - why no port sequence shows it
   * - ``res_id`` and ``res_opaque`` of root selection loaded on every slot but the last
       (``lss_root_select.sv``, 18 and 98, ``res_id_condition`` and ``res_opaque_condition``)
     - The tag chain shifts only at slot 0, so the tag loaded at slot 12 equals the one loaded at
       slot 13. The hit record reads these fields only when ``res_valid`` pushes them into its
       queue.
   * - the root clock gate's reset term stuck at 0 (``whistler_lss.sv``, 27,
       ``root_gate_reset_term``)
     - The root request is low only when no test is in flight. Root selection then differs from a
       freshly reset one only in bits of a token that has left, and the next root edge is an
       issue at slot 0, which shifts them out. A request that is high at reset keeps the gate
       open through it.
   * - bit 2 of the reset value of lane 0's next slot inverted (``lss_datapath_control.sv``, 90,
       ``lane0_next_slot_reset``)
     - The select is loaded from the true next slot on every edge after the reset, and the first
       issue comes 16 edges after the release, so no test uses a select loaded in reset.
   * - the mantissa term of ``op_t_nan`` for a test stuck at 0 (``lss_hit_record.sv``, 94,
       ``hit_head_nan_mantissa``)
     - A test reaches the compare only with its hit bit set, which root selection sets only when
       ``t`` is a number. The end-of-ray markers do not use the compare. A verdict's ``t`` has a
       detection of its own, and an SM that follows the interface echoes a candidate's ``t``,
       which is never a NaN.

``tests/lockstep/run_survivors.sh`` builds the RTL and a copy with each patch applied, in
Verilator, and runs both on the same traffic from ``tests/lockstep/lockstep_tb.sv``. The bench
loads rays into random free slots, sends primitives placed near each ray (half of them opaque,
with NaN, infinite, zero and denormal radii and centres in 1.5% of them), ends rays, answers
every candidate with a verdict that echoes it in random order, sends verdicts for empty slots now
and then, reads and writes the registers, and holds each output's ``ready`` low for long stretches.
It asserts a core reset of 2 to 7 cycles about every 2,000 cycles and an AXI reset about every
20,000, and keeps to the interface's rules throughout. Every output port (236 bits) is folded into
a digest on every cycle, and the digests are compared every 10,000 cycles. Since the traffic
follows the outputs, the two runs see the same inputs until the first cycle in which an output
differs. A control mutant (``control_verdict_nan_exponent``, the exponent term of the verdict's
``op_t_nan`` stuck at 1) must differ, and does within the first 10,000 cycles.

``make lockstep`` ran seed 1 for 1,000,000 cycles on each patch, and ``SEED=2
tests/lockstep/run_survivors.sh`` did the same with seed 2.

.. list-table:: Lockstep runs, 1,000,000 cycles each
   :header-rows: 1

   * - seed
     - core / AXI resets
     - primitives
     - updates
     - candidates / verdicts
     - final hits
     - survivors equal to the RTL
     - control mutant
   * - 1
     - 481 / 59
     - 75,684
     - 16,095
     - 11,202 / 10,790
     - 9,429
     - 5 of 5
     - differs before cycle 10,000
   * - 2
     - 448 / 48
     - 75,726
     - 16,651
     - 11,837 / 11,310
     - 9,376
     - 5 of 5
     - differs before cycle 10,000

These runs do not cover ``test_mode`` or ``scan_en`` high, and traffic that breaks the
interface's rules is not tried.

The overflow cases near ``a`` in the corner file were added for a sixth survivor (an exponent bit
of the second discriminant multiply-add's infinity detection stuck at 0), which ``test=corners``
now catches.
