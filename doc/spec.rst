Whistler-LSS specification
==========================

Whistler-LSS is the linear swept-sphere intersector of one GPU ray-tracing core. A primitive is the
convex hull of two spheres, with centres ``a`` and ``b`` and radii ``ra`` and ``rb``. Its surface is
the cone tangent to both spheres, cut at the two tangency circles, plus the two sphere caps. For
each request of the traversal unit the block finds the point at which the ray enters the hull, and
keeps the nearest valid hit of each ray in a hit record. Hair, fur and cables are drawn this way.

The block is one flat level, ``whistler_lss``, in ASAP7 at 800 MHz (SS, 0.63 V, 100 C). It holds
about 50,000 standard cells and seven SRAM macros, and the GPU has 96 of them, one per ray-tracing
core. The ports and registers are specified in :doc:`interface`. The faults found in review of this
plan, and their fixes, are in :doc:`design_review`.

Operation
---------

A primitive request enters a 64-entry FIFO, which is bypassed when it is empty. A free-running
counter divides time into test intervals of ``INTERVAL`` cycles, and one test starts at slot 0 of
each interval. The test reads its ray from the ray memories, and the coefficient engine performs 30
multiply-adds on ``LANES`` lanes in a fixed schedule. The discriminant unit forms 12 more on two
multiply-add units, the reciprocal unit evaluates three reciprocal square roots and one reciprocal,
and root selection forms the entry point with 6 more multiply-adds. With two lanes the cone and the
cap at ``b`` are solved in frames of their own, which takes 40 operations in place of the 12 and a
fifth reciprocal, shared by the discriminant unit and root selection. The hit record then compares
the entry point with the ray's nearest hit and writes it, sends the update to the traversal unit,
or sends it to the SM as a candidate when the primitive is not opaque.

.. list-table:: Sizing
   :header-rows: 1

   * - ``LANES``
     - test interval (cycles)
     - tests per second at 800 MHz
     - cells at first synthesis
   * - 2 (built)
     - 15
     - 53 M
     - about 65,000
   * - 3
     - 10
     - 80 M
     - about 74,000
   * - 4
     - 8
     - 100 M
     - about 82,000

The interval is ``ceil(30 / LANES)``. No lane count reaches the first estimate of 50,000 cells,
since each of the seven multiply-adds is about 7,000 cells (:doc:`../runs/r01_first_synthesis`).
The lane count is set after trial synthesis to come nearest the planned size, so the block has two
lanes, with a goal of at most 15 cycles per test. The planned size is then the two-lane build's
placed count, about 76,000 standard cells: 71,464 at synthesis before the two-lane cone frame
and 73,670 with it, and the clock tree, the hold buffers and repair add about 7% in the layout. The table below splits the two-lane synthesis by
unit, in the generic cells that Yosys counts before mapping, since the flat mapped netlist keeps
no unit names.

.. list-table:: Two-lane synthesis by unit (commit 441416c, run r18)
   :header-rows: 1

   * - unit
     - share of the generic cells
   * - coefficient engine (two lanes, operand registers)
     - 18%
   * - discriminant unit
     - 18%
   * - root selection
     - 18%
   * - reciprocal unit
     - 4%
   * - value store, operand selects and the rest of the datapath
     - 40%
   * - hit record, any-hit queue and result queue
     - 2%
   * - front end, registers and counters
     - 1%

The two-lane cone frame added 14% to the datapath's generic cells (190,170 against 166,253), most
of it in the value store and the operand selects.

Arithmetic
----------

All values are FP32. Every operation is a fused multiply-add ``fma(x, y, z) = x*y + z`` with one
rounding to nearest even. Denormal inputs are read as zero, and a result whose rounded magnitude
is below 2^-126 is flushed to zero with the sign of the exact result. Any NaN input, ``inf * 0``
and ``inf - inf`` give the quiet NaN 0x7FC00000. An exact zero sum of opposite signs is +0.
Negating an operand flips its sign bit and is free. The ray direction ``d`` must have unit length.

Hair is thin and usually far from the camera. Solved directly, the discriminants subtract terms
that scale with the squared distance to leave a remainder that scales with the squared radius, and
FP32 loses it. The engine therefore first moves the ray origin to the point of the ray nearest ``a``
(``m3 = d.oa``, then ``os = oa - m3*d``). The shifted origin is the point of the ray at parameter
``-m3``, so its own ``m3`` is zero, and a root found in the shifted frame returns to the ray origin
by subtracting ``m3`` at the end. The bound that this achieves is given in :doc:`model`.

A dot product is ``dot(x, y) = fma(x.z, y.z, fma(x.y, y.y, fma(x.x, y.x, +0)))``. The model and
the RTL perform exactly these operations:

.. list-table:: Coefficient engine (30 operations)
   :header-rows: 1

   * - name
     - operation
   * - E1 to E3
     - ``ba.c = fma(b.c, 1.0, -a.c)``
   * - E4 to E6
     - ``oa.c = fma(o.c, 1.0, -a.c)``
   * - E7
     - ``rr = fma(ra, 1.0, -rb)``
   * - E8 to E10
     - ``m3 = dot(d, oa)``
   * - E11 to E13
     - ``os.c = fma(-m3, d.c, oa.c)``
   * - E14 to E16
     - ``m0 = dot(ba, ba)``
   * - E17 to E19
     - ``m1 = dot(ba, os)``
   * - E20 to E22
     - ``m2 = dot(ba, d)``
   * - E23 to E25
     - ``m5 = dot(os, os)``
   * - E26
     - ``ra2 = fma(ra, ra, +0)``, with two lanes ``cross2 = fma(-m2, m2, m0)``
   * - E27
     - ``q = fma(rr, ra, +0)``
   * - E28
     - ``d2 = fma(-rr, rr, m0)``
   * - E29
     - ``c5 = fma(-ra, ra, m5)``
   * - E30
     - ``g = fma(-rb, rb, m5)``, with two lanes ``rb2 = fma(rb, rb, +0)``

.. list-table:: Discriminant unit, three and four lanes (12 operations)
   :header-rows: 1

   * - name
     - operation
   * - D1
     - ``k2 = fma(-m2, m2, d2)``
   * - D2
     - ``u = fma(q, 1.0, -m1)``
   * - D3
     - ``k1 = fma(m2, u, +0)``
   * - D4
     - ``s = fma(u, 1.0, q)``
   * - D5
     - ``p = fma(d2, m5, +0)``
   * - D6
     - ``p2 = fma(-m0, ra2, p)``
   * - D7
     - ``k0 = fma(m1, s, p2)``
   * - D8
     - ``r = fma(-k0, k2, +0)``
   * - D9
     - ``h = fma(k1, k1, r)``
   * - D10
     - ``e = fma(m1, -2.0, m0)``
   * - D11
     - ``c7 = fma(e, 1.0, g)``
   * - D12
     - ``h2 = fma(m2, m2, -c7)``

D10 to D12 form ``h2 = m2^2 - (m0 - 2*m1 + m5 - rb^2)``, in which ``m0``, ``m1`` and ``m5`` grow
with the squared length of the segment, and so do the terms of ``k0`` and ``h``. Beyond about 1,000
radii the squared radius falls below their rounding, so a ray that passes the far end of a long
segment closely can be taken for a hit, or the reverse. With two lanes the discriminant unit and
root selection have 30 slots each per test, which leaves room to solve both the cone and the cap at
``b`` in frames of their own.

The cap at ``b`` is solved around ``b``. ``pb = os - ba + m2*d`` is the point of the ray nearest
``b``, taken from ``b``, and ``h2 = rb^2 - |pb|^2`` is the same value as above (``os.d = 0`` and
``d`` has unit length), formed from values of the order of the radius near the cap.

The cone is solved around ``f = a + frame*ba``, the axis point nearest the ray, with
``frame = m1 / (m0 - m2^2)``. The ray point nearest ``f`` is ``of = os - frame*perp``, with
``perp = ba - m2*d``, and ``of.d = 0`` as for ``os``. D1 to D9 then hold with ``of``,
``m1f = ba.of = m1 - frame*cross2`` and the radius at ``f``, ``rf = ra - frame*rr``, in place of
``os``, ``m1`` and ``ra``. Every term now scales with the length times the ray's distance from the
axis, so a long segment keeps its far end. ``m1f`` is 0 up to rounding unless ``frame`` was
limited. The limit keeps ``f`` on the segment when the ray is nearly parallel to the axis
(``cross2`` near 0): ``frame`` reads +0 when ``m1`` is not above 0 or is NaN, and otherwise 1.0
when ``m1 > cross2``. The flags are formed from the stored ``m1`` and ``cross2`` and applied where
``frame`` is stored, so no operation waits for them. ``h = k1^2 - k0*k2`` is regrouped as
``rf*(d2*cross2*rf - 2*rr*d2*m1f) + d2*m1f^2 - (k2*d2)*m5f``, so that only its last operation waits
for ``m5f``. The cone root counts from ``of``, so R3 takes ``yf = frame*m0 + m1f - q`` in place of
``-u`` and R6 adds ``tf_shift = frame*m2 - m3`` in place of ``-m3``. E26 gives ``cross2`` in place
of ``ra2``, so the engine keeps its 30 operations.

.. list-table:: Cone and cap at ``b`` with two lanes (in place of D2 to D12)
   :header-rows: 1

   * - name
     - operation
   * - F1 to F3
     - ``perp.c = fma(-m2, d.c, ba.c)``
   * - Q5
     - ``rcross = rcp(cross2)``
   * - F4
     - ``frame = fma(m1, rcross, +0)``, limited to [0, 1]
   * - F5, F6
     - ``m1f = fma(-frame, cross2, m1)``, ``rf = fma(-frame, rr, ra)``
   * - F7 to F9
     - ``of.c = fma(-frame, perp.c, os.c)``
   * - F10 to F12
     - ``m5f = dot(of, of)``
   * - F13, F14, F15
     - ``qf = fma(rr, rf, +0)``, ``uf = fma(qf, 1.0, -m1f)``, ``sf = fma(uf, 1.0, qf)``
   * - F16, F17, F18
     - ``rf2 = fma(rf, rf, +0)``, ``m0rf2 = fma(m0, rf2, +0)``, ``p2f = fma(m1f, sf, -m0rf2)``
   * - F19, F20, F21
     - ``d2c = fma(d2, cross2, +0)``, ``rr2 = fma(rr, -2.0, +0)``, ``rrd2 = fma(rr2, d2, +0)``
   * - F22, F23
     - ``hy = fma(rrd2, m1f, +0)``, ``hx = fma(d2c, rf, hy)``
   * - F24, F25, F26
     - ``hz = fma(d2, m1f, +0)``, ``hz2 = fma(m1f, hz, +0)``, ``ha = fma(rf, hx, hz2)``
   * - F27, F28, F29
     - ``yf0 = fma(m1f, 1.0, -q)``, ``yf = fma(frame, m0, yf0)``, ``tf_shift = fma(frame, m2, -m3)``
   * - F30, F31, F32
     - ``hb = fma(k2, d2, +0)``, ``k1 = fma(m2, uf, +0)``, ``k0 = fma(d2, m5f, p2f)``
   * - F33
     - ``h = fma(-hb, m5f, ha)``
   * - D10 to D12
     - ``pb.c = fma(os.c, 1.0, -perp.c)``
   * - D13 to D15
     - ``h2 = fma(-pb.z, pb.z, fma(-pb.y, pb.y, fma(-pb.x, pb.x, rb2)))``

D1 (``k2``) is shared by both forms. Root selection runs F15 to F21, F24 and F27 to F29 on its own
multiply-adds, and the discriminant unit the rest, 29 operations.

The cap at ``a`` has ``h1 = -c5``, a sign flip. The reciprocal unit then evaluates
``rh = rsqrt(h)``, ``rh1 = rsqrt(h1)``, ``rh2 = rsqrt(h2)`` and one reciprocal, of ``den`` when
``k1 < 0`` and of ``k2`` otherwise. A square root is ``x * rsqrt(x)``, which is NaN for ``x = 0``,
so the factor is forced to +0 when ``x`` is zero (``zh``, ``zh1``, ``zh2``).

.. list-table:: Root selection (6 operations)
   :header-rows: 1

   * - name
     - ``k1 < 0``
     - otherwise
   * - R1
     - ``den = fma(h, zh, -k1)``
     - ``num = fma(-h, zh, -k1)``
   * - R2
     - ``t = fma(k0, rcp(den), +0)``
     - ``t = fma(num, rcp(k2), +0)``
   * - R3
     - ``y = fma(t, m2, -u)``, with two lanes ``fma(t, m2, yf)``
     - same
   * - R4
     - ``t1 = fma(-h1, zh1, +0)``
     - same
   * - R5
     - ``t2 = fma(-h2, zh2, m2)``
     - same
   * - R6
     - ``tf = fma(tsel, 1.0, -m3)``, with two lanes ``fma(t, 1.0, tf_shift)`` for the cone root
     - same

The two forms of R1 and R2 are the two expressions of one root of ``k2 t^2 + 2 k1 t + k0 = 0``.
The block uses the one without cancellation, so a ray parallel to the side of the cone (``k2 = 0``) still
finds its root through ``k0 / (s - k1)``. A compare with NaN is false, so a NaN rejects only the
root that it belongs to:

* The cone root is valid when ``d2 > 0``, ``h >= 0``, ``0 < y < d2`` and ``t`` is a number.
  ``d2 <= 0`` means that one sphere holds the other, so only the caps remain.
* The root of the cap at ``a`` is valid when ``h1 >= 0`` and ``t1`` is a number, the one at ``b``
  when ``h2 >= 0`` and ``t2`` is a number.
* A valid cone root is the entry point (kind 1), because the hull is convex. Otherwise the nearer
  valid cap root is, with a tie going to the cap at ``a`` (kind 2 for ``a``, 3 for ``b``). With two
  lanes and ``a = b``, ``ra = rb`` the two caps are the same ball formed along different paths, so
  their roots can differ by an ulp and either kind can be reported.
* The chosen root returns to the ray origin (R6) and is a hit when ``tmin <= tf``. A NaN or an
  infinity in a geometry input (``a``, ``b``, ``ra``, ``rb``, ``o``, ``d``), or a NaN in ``tmin`` or
  ``tmax``, gives no hit. An infinite ``tmax`` is an ordinary ray, and denormal bounds read as zero.

The hit record then takes the hit when ``tf < t`` of its entry, or, when the entry already holds a
hit, when ``tf`` equals it and the primitive ID is smaller. The final record therefore does not
depend on the order of updates.

Both forms meet the error bound of :doc:`model` on hair, fur and cables. They differ on long thin
segments, which ``model/check_precision.py --aspect`` sweeps from 1 to 8192 radii with 1,680 rays
that pass a cap or the cone at least half a radius clear of the surface, plus the thin case of
:doc:`design_review` at 8192 radii (``--lanes`` selects the form):

.. list-table:: Wrong hit or miss verdicts in the length sweep (worst error in radii)
   :header-rows: 1

   * - length (radii)
     - 1 to 512
     - 1024
     - 2048
     - 4096
     - 8192
   * - three and four lanes
     - 0 (0.27)
     - 2 (0.75)
     - 5 (2.1)
     - 20 (4.3)
     - 34 (8.1)
   * - two lanes
     - 0 (0.0001)
     - 0 (0.0003)
     - 0 (0.0005)
     - 0 (0.0000)
     - 0 (0.0011)

With two lanes no verdict is wrong at any length, and the worst error is about a thousandth of a
radius. Solved around ``a``, as before :doc:`../runs/r16_cone_closest_point`, the two-lane cone gave
28 wrong verdicts from 2048 radii on, with a worst error of 5.1 radii. A ray that exactly touches
the cone can now fall either way by rounding: on the corner case of a cone from radius 4 to 1
touched at ``t = 10`` (``tangent_cone``), ``rcp(25)`` leaves ``frame`` at 0.59999996 and the touch
is missed, within the error bound.

The reciprocal unit is described in :doc:`recip` and the multiply-add in :doc:`fma`. The schedule
of every operation, and the latency budget against the 72-cycle bound, are in :doc:`schedule`.

Memories
--------

Every macro sits behind a wrapper of its own (``lss_ram_*``, ``lss_rf_*``), and every clock pin is
on ``core_clk`` through the gate of the unit that owns the macro. The macros have a typical timing
view only, so their paths carry a 10% derate and the figures that rest on them are estimates.

.. list-table::
   :header-rows: 1

   * - store
     - macro
     - word
   * - ray geometry, 256 slots
     - 2 x ``fakeram_256x128``
     - origin and ``d.x``, then ``d.y``, ``d.z``, ``tmin``, ``tmax``
   * - hit record
     - ``fakeram_256x64``
     - ``t`` [31:0], ID [55:32], kind [57:56], end seen [58], pending count [63:59]
   * - primitive FIFO data
     - ``fakeram7_64x256``
     - ``a``, ``b``, ``ra``, ``rb``
   * - primitive FIFO tags
     - ``fakeregfile_64x64``
     - slot, ID, opaque, end of ray
   * - any-hit queue
     - 2 x ``fakeregfile_128x64``, side by side
     - slot, ``t``, ID, kind (66 of 128 bits)

The front end, with the FIFO, its bypass, the issue timing and the ray store's arbitration, is
described in :doc:`frontend`, and the hit record, the any-hit queue and the registers in
:doc:`backend`.

Clocks and resets
-----------------

``core_clk`` comes from the port ``clk`` at 1.25 ns. ``axi_clk`` is made by a clock gate whose
enable is a toggle register, so it rises on every second ``core_clk`` edge, and it is forwarded on
``axi_clk_out``. The toggle is cleared only while both reset inputs are asserted, so a reset of
either domain alone never stops or speeds up ``axi_clk``. Each unit has its own ``ICGx4`` clock
gate with its test enable on ``scan_en``, enabled while the unit has work and while its domain is
in reset. In shift mode (``scan_en`` and ``test_mode`` high) every gate passes the 100 MHz scan
clock and the reset synchronisers are bypassed.

The insertion budget is 350 ps on ``core_clk`` and 420 ps on ``axi_clk``, counted from the rising
edge at ``clk`` with its ``BUFx2`` driver, with skew within 80 ps, both at the midpoint of the early
and late arrival at the slow corner. The unit gates are LVT ``ICGx4`` and stand in the middle of
their registers, the tree's buffers are SLVT with their wires estimated on M5, and the macros'
clock pins join the register tree after it is built, each through a buffer of its own. An LVT tree
of the same shape reached 370 ps at its farthest registers (run r07), because eight stages of about
40 ps stand between the pin and a register. The table gives the stages to the latest register of
the sign-off run, late arrival with the 5% derate, against the budget of each stage.

.. list-table:: Insertion on ``core_clk``, slow corner
   :header-rows: 1

   * - stage
     - budget (ps)
     - run r10, ``discriminant_taps[11274]`` (ps)
   * - ``clk`` port with its ``BUFx2`` driver
     - 45
     - 43.9
   * - root buffer and first trunk level (``BUFx12``)
     - 80
     - 74.6
   * - delay that balances the unit subtrees, or a trim buffer
     - 0 to 40
     - 44.4
   * - unit clock gate (``ICGx4``)
     - 40
     - 35.9
   * - unit subtree, four levels to the leaf, and the leaf wire
     - 160
     - 150.8
   * - total, late arrival
     - 365
     - 349.6
   * - total, midpoint of early and late
     - 350
     - 327.9

Before the macros join, the registers alone arrived from 277.7 to 332.3 ps (late, placement
estimates), a spread of 54.6 ps. On the extracted design of run r08 the skew was 84.8 ps, from the
hit record's result queue at 240.2 ps to ``interval_slot[2]`` at 324.9 ps, and five clock pins
reached 79.9 ps of slew at the typical corner. The route repair stage now trims the routed tree
(:doc:`flow`). It gave the hit record and the reciprocal unit one buffer each behind their gates
and moved seven far clock pins onto buffers of their own. The latest register above is one of
those, behind its trim buffer, which takes 4.4 ps more than the balancing delay's share while
the subtree comes in 9.2 ps under its own. Run r10 then read a skew of 66.7 ps, from a discriminant register
at 261.2 ps to that one at 327.9 ps.

The divider's gate hangs on the trunk early enough that the AXI registers arrive with the core
registers, and ``axi_clk_out`` leaves with them. The AXI branch therefore has the same budget as
the core registers, well inside 420 ps. :doc:`flow` describes how the tree is built.

Macro clock gates
-----------------

The macros' timing views charge 1.345 pJ on every rising edge of a clock pin, whether or not the
macro is enabled, which is 2.15 mW for a pin that is clocked in every cycle. In the frozen design
and its kit-update ECO every macro clock pin sits on its unit's gated clock, so the tag register file and the operand RAM are
clocked in every cycle of the workload, the hit record in about 45% of cycles, the any-hit pair in
about 42% and each ray macro in about 20%. Release 1.2 puts a clock gate of its own (``ICGx4`` in
LVT, the cell of ``lss_clock_gate``) in front of the clock pins of the tag register file, the
operand RAM, the any-hit pair and the hit record, as a functional ECO on the kit-update ECO's
database. The gate opens in a cycle where the macro's own enable for that port is high, and its
test enable is ``scan_en``, as for every other gate of the block.

.. list-table:: Macro clock gates of the power ECO
   :header-rows: 1

   * - macro pin
     - gate (in the wrapper)
     - enable
   * - tag register file ``rclk``
     - ``u_prim_stage.u_tag_rf.u_read_gate``
     - ``tag_read``, the read enable
   * - tag register file ``wclk``
     - ``u_prim_stage.u_tag_rf.u_write_gate``
     - ``accept``, the write enable
   * - operand RAM ``clk``
     - ``u_prim_stage.u_prim_ram.u_gate``
     - ``data_write | cut_q``, the chip enable
   * - any-hit pair ``rclk`` (both macros)
     - ``u_hit_record.u_anyhit_queue.u_anyhit_rf.u_read_gate``
     - ``read_issue``, the read enable
   * - any-hit pair ``wclk`` (both macros)
     - ``u_hit_record.u_anyhit_queue.u_anyhit_rf.u_write_gate``
     - ``stage_valid``, the write enable
   * - hit record ``clk``
     - ``u_hit_record.u_hit_ram.u_gate``
     - ``ram_ce``, the chip enable

The two ray macros stay on the ray stage's gated clock. A ray gate is kept only where its macro pin
arrives at least 30 ps under the insertion limit of 350 ps, and on the kit-update ECO of release
1.2 the gated ray pins arrived at 353.9 and 350.5 ps at SS (run r27), for about 0.15 mW each.

Every macro model and view acts on a rising clock edge only where its enable is high, and holds its
output and contents otherwise. A gate passes exactly the edges at which that enable is high, so each
macro sees the same enables, addresses and data at every edge where its clock rises, and does
nothing at the edges that the gate removes. The function at the ports is therefore unchanged, and
so are the port timing rules of :doc:`interface`. The testbench and its case files are the
released ones.

The hit record's chip enable needs care, because the compare of a candidate with the registered
entry and the write it drives form the slowest path at SS. That loop drives only the write data.
Its term in the chip enable is ``compare_cycle``, the compare stage's registered valid bit, and the
write in a compare cycle always happens, with the entry as the compare leaves it. The
other terms are the grants of the ray stage's initialising write, of a verdict, of a test read and
of an end-of-ray read. The gate's enable is therefore the existing chip enable, with no term from
the compare's outcome, and the initialising write keeps its own term.

Each wrapper also holds an opening check (``lss_gate_check``) on the macro's clock pin and the
macro's own enable. Each edge of the gated clock flips a register, and at the next clock edge the
flip is compared with the enable and ``scan_en`` as they were at the edge before. An assertion
fails when the gate opens with both low (a gate that never closes) or stays closed with either
high (a dropped access). The check drives nothing, and synthesis drops it with the assertions.

The gates change only when the macro clock pins rise, so they change the macros' view power and
nothing else. The specification's 2 mW for each active macro stays in the power and IR-drop
analysis for every macro, gated or not. The RTL change is ``eco/power/macro_clock_gates.patch``,
which make applies to a copy of ``rtl/`` for the power ECO, so ``rtl/`` stays the frozen design's. How the ECO stage inserts the gates, and how their place in the clock tree is chosen,
is in :doc:`flow`.

In run r28, on release 1.2's kit-update ECO, the macros' views fell from 12.15 mW to 2.20 mW on
the workload and the block from 55.27 mW to 45.24 mW at TT, against the power ECO's goal of at most
46 mW. The tag register file went from 4.43 mW to 0.44 mW, the operand RAM from 2.29 mW to 0.43 mW,
each any-hit macro from 1.80 mW to 0.14 mW and the hit record from 0.97 mW to 0.20 mW, and each ray
macro stayed at 0.44 mW. These rest on the macros' typical views and are estimates.

Floorplan and power
-------------------

The outline was fixed at RTL freeze from the two-lane synthesis. With 9,041 um2 of cells and
5,863 um2 of macros at 54% utilisation, three wide to two high, the core is 203.31 by 135.54 um
(502 rows) and the die 206.55 by 137.70 um, 28,442 um2 against the limit of 28,800. The chip holds
that outline. Release 1.2 synthesises to 8,848.8 um2 of cells without ABC's buffers, which fills
the same core to 53.82% with the taps (run r31). The macros stand flush with the south and
west edges in the order of the data flow, with 10.8 um channels between the members of each pair,
and the pins of each interface stand on its edge. :doc:`flow` derives these sizes and lists the
pins per edge, the power grid and the constraints by mode.

Static IR drop must stay within 2% of 0.7 V on each rail, with 2 mW for each active macro. The
block is fed from bumps on a 40 um pitch for each rail, VDD and VSS interleaved, each modelled as
the M9 strap points under a 16 um pad. The VDD lattice is centred on the die and the VSS lattice is
offset from it by half a pitch both ways, and :doc:`integration` makes that a placement rule for
every copy. A bump whose pad crosses the die edge feeds the strap points under its inside part.
On the two-lane outline that gives 15 VDD bumps, all inside the die, and 24 VSS bumps, 8 of them
across the east and west edges (``scripts/power_sources.tcl`` writes them into the sign-off
configuration). Over each macro the M5 straps are two and a half times denser than over the cells,
because the drop built up in the few via stacks over the tag macro.

In the sign-off run of the frozen design of release 1.2 (run r26) the workload drew 54.4 mW, and
the drop was 1.773% on VDD and 1.532% on VSS, both at the tag macro on the west edge. The table
gives the five busiest bumps of each rail from that run's currents, and ``power_map_frozen.csv``
beside this document holds every bump (77.75 mA in all on each rail). Every
figure here is an estimate, since each macro draws its typical view's own power plus the 2 mW
above, which ``signoff`` adds to it.

.. list-table:: Busiest bumps of the frozen design, run r26
   :header-rows: 1

   * - rail
     - bump centre (um)
     - current (mA)
     - power (mW)
   * - VDD
     - 185.2, 28.9
     - 10.81
     - 7.57
   * - VDD
     - 23.2, 28.9
     - 9.25
     - 6.48
   * - VDD
     - 23.2, 68.8
     - 9.11
     - 6.37
   * - VDD
     - 142.0, 28.9
     - 6.19
     - 4.33
   * - VDD
     - 142.0, 108.8
     - 4.76
     - 3.33
   * - VSS
     - 4.6, 48.9
     - 6.40
     - 4.48
   * - VSS
     - 199.0, 8.8
     - 5.99
     - 4.19
   * - VSS
     - 42.4, 48.9
     - 5.79
     - 4.05
   * - VSS
     - 161.2, 8.8
     - 5.76
     - 4.03
   * - VSS
     - 42.4, 88.8
     - 4.51
     - 3.16

The limit is the static IR drop of each rail. The current of each bump is the block's data for the
chip's bump and package checks, and is not judged here. The plan first asked that no bump carry
more than about 2.7 mW. That figure was an estimate of the drop at a single feed point, made before
the grid was analysed with its bumps, and it stood in for the IR drop. At 54.0 mW the 15 VDD bumps
carry 3.6 mW each on average, so no grid meets it at this power and pitch, while the analysis with
the same bumps reads 1.773% and 1.532% against 2% (run r26). It is therefore no longer a limit of the block.

Three changes were tried against it first. M9 straps on an 8 um pitch, placed so that every pad
lands on two straps of its rail, brought the busiest bump of the previous design from 7.35 to
6.98 mW only (:doc:`../runs/r17_bump_aligned_mesh`). Most of the macros' share is the views' clock
charge, so a trial put a clock gate in front of the FIFO macros and the any-hit pair, enabled by
their own enables (:doc:`../runs/r20_macro_clock_gates`). It took the workload to 44.8 mW, the drop
to 0.731% and 0.714% and the busiest bump to 4.90 mW. The frozen design does not carry those gates.
The busiest bumps stand beside the macro groups: the any-hit pair with the hit record in the
south-east, and the FIFO macros in the south-west with the dense front end.

``scripts/power_map.py`` writes the current and power of every bump of each rail from the
sign-off's currents (``power_map.csv`` in the build folder). It fails when it cannot read them: a
missing current file, a line it cannot parse, or a bump that delivers no current. The kit states no
current-density rule for its layers, so electromigration of the grid and of the bumps is not judged
in the block. :doc:`integration` hands the map to the chip.

RTL freeze
----------

The RTL was first frozen at commit 2e1615c, after the first full pass. The review of that pass
called for one more round: two lanes and the result queue's check held off until the first reset
(eadf5b8), and cap ``b`` worked around ``b`` at two lanes (26bb24c). The length sweep then still
failed in the cone, and the two-lane cone is now solved around the axis point nearest the ray
(441416c, after :doc:`../runs/r16_cone_closest_point`). The RTL is frozen again from commit
441416c, the last RTL change. From now on an RTL change needs a reason from a report, a
review or a failing test, and its commit names that reason. A change after sign-off goes into
``eco/`` as a patch that make applies to a copy, so that make still rebuilds the frozen design.
