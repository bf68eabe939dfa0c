r16: cone solved around the axis point nearest the ray (model)
===============================================================

The built two-lane form still gives 28 wrong hit or miss verdicts of 1,680 in the length sweep,
every one in the cone from 2048 radii on, with a worst error of 5.1 radii. The cone is solved
around ``a``, so ``m1``, ``m5`` and ``k0`` carry terms of the squared distance from ``a`` to the
ray, and at the far end of a long segment the squared radius drops below their rounding. Solving the
cone around ``b`` as well, as the review of the two-lane plan estimated, only halves that distance
and costs about 13 operations and 7 cycles. This run tries a frame that removes the distance
altogether. It is a model run: the RTL, the schedule package and the testbench are unchanged.

The form
--------

The frame moves along the axis to ``P = a + s*ba``, the point nearest the ray, with
``s = m1 / (m0 - m2^2)`` clamped to [0, 1] (a NaN reads as 0). The origin moves to the ray point
nearest ``P``, so every cone coefficient scales with the length times the ray's distance from the
axis instead of the length squared. The two-lane cap at ``b`` stays, and shares its vector:

* ``n = ba - m2*d``, ``den = m0 - m2^2``, ``s = m1 * rcp(den)`` on a fifth reciprocal evaluation
* ``m1' = m1 - s*den`` (zero unless ``s`` was clamped), ``rp = ra - s*rr``, ``os' = os - s*n``,
  ``m5' = os'.os'``
* ``k2``, ``k1`` and ``k0`` as before, with ``m1'``, ``m5'`` and ``rp`` for ``m1``, ``m5`` and ``ra``
* ``h`` regrouped so that only its last operation waits for ``m5'``:
  ``h = rp*(d2*den*rp - 2*rr*d2*m1') + d2*m1'^2 - (k2*d2)*m5'``
* the cap at ``b`` from ``pb = os - n``
* ``y = t*m2 + (s*m0 + m1' - q)`` for the slab test, and ``tf = t + (s*m2 - m3)`` for the cone root

The clamp matters for rays nearly parallel to the axis, where ``s`` would otherwise put the frame
far outside the segment. The operation list was ``model/closest_point_form.py`` (commit 3460fe2),
which ``model/check_precision.py --model`` reads in place of the built model. Commit 441416c then
moved the form into ``model/lss_model.py`` and the RTL, with the clamp taken from flags of ``m1``
and ``cross2`` (run r18), and removed the separate file.

Precision
---------

``python3 model/check_precision.py --aspect --model model/closest_point_form.py`` read, at commit
3460fe2:

::

    thin case (length 8192 radii, 1.75 radii from b): exact miss, model miss at t 0, error 0 radii
        8192 cone       40      0      0      0     0.001099      0.01127
    0 wrong hit/miss verdicts, worst error 0.001099 radii (length 8192 radii, cone), limits 0 and 0.5

.. list-table:: Length sweep, wrong verdicts (worst error in radii)
   :header-rows: 1

   * - sweep
     - built two-lane form
     - closest-point form
   * - seed 17, 40 rays a place (1,680 rays, the check's own)
     - 28 (5.107)
     - 0 (0.0011)
   * - seed 1, 120 rays a place (5,040 rays)
     - 65 (9.375)
     - 0 (0.0069)
   * - seed 2, 120 rays a place
     - 54 (6.900)
     - 0 (0.0011)
   * - seed 3, 120 rays a place
     - 59 (8.846)
     - 0 (0.0029)

On the committed precision cases the form stays inside the error bound of the model document (0
violations) and comes nearer the exact entry in every strand class:

.. list-table:: Largest error in radii on the precision cases
   :header-rows: 1

   * - class
     - built two-lane form
     - closest-point form
   * - hair
     - 0.1761
     - 0.0422
   * - fur
     - 2.2870
     - 0.0400
   * - cable
     - 0.4859
     - 0.0043

Of the 720 precision cases, 23 change verdict, and in each the new verdict is the exact one. On the
corner, random and workload files, 39 tests change verdict. In 33 the new verdict is the exact one.
Five of the other six are ``wide_range`` tests outside the bound's domain, where the rounding of
the ray origin alone exceeds the radius or the intermediates come near FP32's range limits, so
neither form's verdict means much. The sixth is the tangent-cone
corner (case 54): ``rcp(25)`` is not exact, so ``s`` is 0.59999996 rather than 0.6, ``h`` rounds to
-1.2e-4 and the grazing ray is missed, where the built form hits at exactly ``t = 10``. Both
verdicts lie within the bound, but the corner's expected result will change.

Schedule and latency
--------------------

The operation list was given to the binding search of ``model/schedule.py`` in a scratch copy (the
committed bindings and package are the built form's). The engine keeps 30 operations, with ``ra^2``
dropped and ``den`` added. The discriminant unit takes 26 operations of its 30 slots, root
selection 21 of 30 (``k0``, the cap at ``b`` and the two offsets move there), and the reciprocal
unit 5 of 15. The search found a binding at the lower bound that unlimited resources give:

.. list-table::
   :header-rows: 1

   * - figure
     - built form
     - closest-point form
   * - ``h`` available (cycle)
     - 26
     - 29
   * - final cycle
     - 40
     - 43
   * - worst-phase latency by the schedule
     - 64
     - 67
   * - stored value bits
     - 1,873
     - 2,449
   * - operand multiplexer inputs
     - 120
     - 179

The bench measured 61 cycles where the schedule gives 64, so about 64 is expected, and 67 at most,
against 72. The engine's ``m0`` and ``m2`` move ahead of ``m1`` so that ``rcp(den)`` is ready when
``m1`` is.

What was not done
-----------------

The form is in the model only. The schedule package, the discriminant unit's clamp of ``s``, the
fifth reciprocal evaluation, root selection's new offsets, the generated test cases and the bench's
expected results are not changed, and nothing was synthesised or timed. The extra 576 bits of value
store and 59 multiplexer inputs will cost area and setup margin in the operand paths, which were the
critical paths at the slow corner (+14.3 ps in run r15). ``precision_aspect`` stays in the pending
list with the built design's figure until a build with this form passes it.
