Datapath schedule
=================

The datapath works through every test on one fixed schedule. Each of the 30 coefficient-engine
operations is bound to a lane and a cycle, each of the 12 discriminant operations and the 7 of
root selection to one of that unit's two FMAs and a cycle, and the reciprocal unit gets its four
evaluations at fixed cycles. With two lanes the frames of the cone and the cap at ``b`` add 28
operations and a fifth reciprocal, and root selection takes 11 of them (:doc:`spec`). Cycles count from slot 0 of the test's interval, which is the cycle in
which the issue token is presented (cycle 0). A test can start every ``INTERVAL`` cycles, so an
operation in cycle ``c`` occupies its FMA in slot ``c mod INTERVAL`` of every interval, and no two
operations of one FMA share a slot. Tests therefore overlap, and in slot 0 a lane may still work on
the test issued one interval earlier.

``model/schedule.py`` holds the bindings, checks them and writes ``rtl/lss_schedule_pkg.sv``. The
package carries the tables for two, three and four lanes, and the RTL selects them with
``lss_pkg::LANES``. ``python3 model/schedule.py --check`` confirms that the package matches the
bindings, and ``--tables`` prints the tables of this page.

Timing rules
------------

An FMA takes its operands in cycle ``c`` and its result can be used in cycle ``c + 2``. The
reciprocal unit takes four cycles. A result can be read straight from the FMA output in the cycle
in which it appears. Later reads come from copies that the producing unit keeps. A copy is loaded
in the value's own slot and moves on to the next copy in the same slot of every later interval, so
a value that appears in cycle ``p`` and is read in cycle ``u`` comes from copy
``(u - p - 1) div INTERVAL``. A value that is still read ``n`` intervals after it appears needs
``n`` copies, one per test in flight.

Each lane's operand select sees only the sources of the operations bound to it. It is an AND-OR
with one select register per source, and the selects are loaded one cycle ahead from the next slot,
so the path into the FMA starts at a register.

Root selection forms a few flags once, in the cycle in which their inputs appear, and keeps them
like other values. They are ``k1 < 0``, ``h >= 0`` and ``h = 0``, ``c5 = 0``, ``h2 = 0``, the cap
choice, ``t`` is NaN, and the input check. A flag can be read from the next cycle on. The data
dependent operands are formed in the cycle of their operation: ``h`` or ``-h`` and ``zh`` for R1,
``k0`` or ``num`` for R2, ``den`` or ``k2`` for the reciprocal, ``zh1`` and ``zh2`` for R4 and R5,
and the chosen cap root for R6'.

With two lanes the discriminant unit also forms two flags of its own in the cycle in which ``m1``
and ``cross2`` have both appeared: ``m1`` is not above 0 (or is NaN), and ``m1 > cross2``. They
select +0 or 1.0 in place of the FMA result where ``frame`` is stored, so ``frame`` must appear
after them and within one interval. ``model/schedule.py`` checks both.

R6 is done twice. R6' adds back the shift to the chosen cap root as soon as the caps are known, and
R6 does the same for the cone root beside R3. The final choice picks one of the two, which gives
exactly ``fma(tsel, 1.0, -m3)``. This costs one FMA slot and saves the two cycles that R6 would
otherwise wait for ``y``. Root selection therefore runs 7 operations in its 2 x ``INTERVAL`` slots.

Engine
------

A cell such as ``E17@10`` in slot 0 of lane 1 means that lane 1 runs E17 of the test issued one
interval earlier, which is in its cycle 10. The operation names are those of the specification,
and ``..`` is a free slot.

.. rubric:: LANES = 2, INTERVAL = 15

======  ====  ====  ====  =====  ====  =====  =====  ======  =====  =====  ======  ======  ======  ======  ======
slot    0     1     2     3      4     5      6      7       8      9      10      11      12      13      14
======  ====  ====  ====  =====  ====  =====  =====  ======  =====  =====  ======  ======  ======  ======  ======
lane 0  E4@0  E3@1  E8@2  E14@3  E6@4  E21@5  E10@6  E22@7   E16@8  E13@9  E17@10  E23@11  E18@12  E30@13  E19@14
lane 1  E1@0  E5@1  E2@2  E20@3  E9@4  E15@5  E7@6   E25@22  E11@8  E12@9  E26@10  E28@11  E29@27  E24@13  E27@14
======  ====  ====  ====  =====  ====  =====  =====  ======  =====  =====  ======  ======  ======  ======  ======

.. rubric:: LANES = 3, INTERVAL = 10

======  ======  ====  ======  =====  ======  =====  ======  ======  =====  =====
slot    0       1     2       3      4       5      6       7       8      9
======  ======  ====  ======  =====  ======  =====  ======  ======  =====  =====
lane 0  E4@0    E6@1  E8@2    E14@3  E9@4    E3@5   E10@6   E16@7   E13@8  E27@9
lane 1  E17@10  E5@1  E18@12  E2@3   E25@14  E21@5  E30@16  E7@7    E12@8  E26@9
lane 2  E23@10  E1@1  E24@12  E20@3  E19@14  E15@5  E29@16  E22@17  E11@8  E28@9
======  ======  ====  ======  =====  ======  =====  ======  ======  =====  =====

.. rubric:: LANES = 4, INTERVAL = 8

======  =====  =====  ======  ======  ======  ======  ======  ======
slot    0      1      2       3       4       5       6       7
======  =====  =====  ======  ======  ======  ======  ======  ======
lane 0  E6@0   E21@9  E17@10  E14@3   E9@4    E15@5   E25@14  E28@15
lane 1  E4@0   E3@1   E8@2    E2@3    E18@12  E16@13  E10@6   E7@7
lane 2  E11@8  E13@9  E12@10  E30@19  E27@12  E26@13  E22@14  ..
lane 3  E1@0   E5@1   E23@10  E29@19  E24@12  ..      E19@14  E20@7
======  =====  =====  ======  ======  ======  ======  ======  ======

Discriminant, reciprocal unit and root selection
------------------------------------------------

``D-FMA 0`` and ``D-FMA 1`` are the discriminant unit's FMAs and ``R-FMA 0`` and ``R-FMA 1`` those
of root selection. Q1 to Q3 are ``rsqrt(h)``, ``rsqrt(h1)`` and ``rsqrt(h2)``, and Q4 is the
reciprocal. With two lanes F1 to F33 and Q5 are the frames of the cone and of the cap at ``b``
(:doc:`spec`). The discriminant operations start as soon as their inputs exist. With two lanes the
engine forms ``m0`` and ``m2`` early (cycles 10 and 9), so that ``cross2`` (E26, ready in cycle 12)
and its reciprocal (Q5, ready in cycle 16) are there when ``m1`` appears in cycle 16. F2 starts in
cycle 10, so the discriminant unit's clock window opens in cycle 9. With four lanes,
cycles 16 and 24 share a slot, so ``h`` comes one cycle later than with two or three lanes. R1 and
the pair R3 and R6 are then also eight cycles apart and would need three FMAs in one slot, so the
reciprocal starts one cycle after ``w`` appears and R3 and R6 still run side by side.

.. rubric:: LANES = 2

=======  ======  ======  ======  =====  ======  ======  ======  ======  ======  ======  ======  =====  ======  ======  ======
slot     0       1       2       3      4       5       6       7       8       9       10      11     12      13      14
=======  ======  ======  ======  =====  ======  ======  ======  ======  ======  ======  ======  =====  ======  ======  ======
D-FMA 0  D12@15  F32@31  F30@17  F7@18  F9@19   F10@20  F22@21  F25@22  F14@23  F12@24  F2@10   ..     D11@12  D10@13  D1@14
D-FMA 1  D13@15  F4@16   D14@17  F5@18  F6@19   F8@20   F13@21  F11@22  F23@23  D15@24  F26@25  F1@11  F33@27  F3@13   F31@29
recip    Q2@30   ..      ..      ..     ..      Q4@35   ..      ..      ..      ..      ..      Q3@26  Q5@12   ..      Q1@29
R-FMA 0  R5@30   ..      F20@17  ..     ..      F24@20  F19@21  ..      ..      R2@39   F16@25  R6@41  ..      ..      F18@29
R-FMA 1  F28@30  F29@31  ..      R1@33  F21@19  R4@35   ..      F27@22  R6'@38  ..      F15@25  R3@41  F17@27  ..      ..
=======  ======  ======  ======  =====  ======  ======  ======  ======  ======  ======  ======  =====  ======  ======  ======

.. rubric:: LANES = 3

=======  =====  =====  =====  ======  =====  ======  =====  =====  =====  ======
slot     0      1      2      3       4      5       6      7      8      9
=======  =====  =====  =====  ======  =====  ======  =====  =====  =====  ======
D-FMA 0  D7@20  ..     ..     ..      D9@24  ..      D2@16  ..     D6@18  D10@19
D-FMA 1  D1@20  D3@21  D8@22  D11@23  ..     D12@25  D5@16  ..     D4@18  ..
recip    ..     ..     Q4@32  ..      ..     ..      Q1@26  Q3@27  ..     Q2@19
R-FMA 0  ..     R5@31  R4@32  ..      ..     ..      R2@36  ..     R3@38  ..
R-FMA 1  R1@30  ..     ..     ..      ..     R6'@35  ..     ..     R6@38  ..
=======  =====  =====  =====  ======  =====  ======  =====  =====  =====  ======

.. rubric:: LANES = 4

=======  ======  =====  =====  =====  =====  ======  ======  ======
slot     0       1      2      3      4      5       6       7
=======  ======  =====  =====  =====  =====  ======  ======  ======
D-FMA 0  D10@16  D9@25  ..     D6@19  ..     D7@21   ..      D12@23
D-FMA 1  D2@16   D5@17  D3@18  D4@19  D1@20  D11@21  ..      D8@23
recip    ..      ..     Q4@34  Q1@27  ..     Q2@21   Q3@30   ..
R-FMA 0  R3@40   R4@33  ..     ..     ..     ..      R2@38   R1@31
R-FMA 1  R6@40   ..     R5@34  ..     ..     ..      R6'@38  ..
=======  ======  =====  =====  =====  =====  ======  ======  ======

Latency budget
--------------

The bound is 72 cycles from the acceptance of a request at ``trv_prim`` to the ``trv_upd_valid``
of its update, without contention. Every latency figure of the design counts the clock edges from
the edge that accepts the request (``trv_prim_valid`` and ``trv_prim_ready`` both high) to the edge
that raises ``trv_upd_valid``. For a request accepted in cycle ``n`` whose update is first offered
in cycle ``m``, that is ``m - n - 1``.

The front end takes 3 cycles from the accepting edge to the edge that raises ``issue_valid`` in
slot 0 (the arrival register, the FIFO bypass, the macro reads and the issue registers), and a
request that has just missed a decide slot waits ``INTERVAL - 1`` more. That is the worst issue
phase. The result token is registered in the cycle after the last root-selection result, and the
hit record raises the update 3 cycles after the token.

The critical chain runs through the origin shift, ``m1``, ``k0``, ``h``, ``rsqrt(h)``, R1, the
reciprocal, ``t`` and ``y``. With two lanes it runs from ``m1`` through ``frame``, ``of`` and
``m5f`` to ``h``, three cycles longer, because ``h`` waits for ``m5f`` alone. The first table gives, for each of its operations, the cycle in which
it starts and the cycle in which its result can be used, both counted from slot 0.

=======  =======  =======  =======  =======
op       value    LANES 2  LANES 3  LANES 4
=======  =======  =======  =======  =======
E4       oa_x     0, 2     0, 2     0, 2
E10      m3       6, 8     6, 8     6, 8
E11      os_x     8, 10    8, 10    8, 10
E19      m1       14, 16   14, 16   14, 16
D2       u        ..       16, 18   16, 18
D4       s        ..       18, 20   19, 21
F32, D7  k0       31, 33   20, 22   21, 23
D8       r        ..       22, 24   23, 25
F4       frame    16, 18   ..       ..
F7       of_x     18, 20   ..       ..
F10      m5f_p1   20, 22   ..       ..
F11      m5f_p2   22, 24   ..       ..
F12      m5f      24, 26   ..       ..
F33, D9  h        27, 29   24, 26   25, 27
Q1       rh       29, 33   26, 30   27, 31
R1       w        33, 35   30, 32   31, 33
Q4       rc       35, 39   32, 36   34, 38
R2       t        39, 41   36, 38   38, 40
R3       y        41, 43   38, 40   40, 42
R6       tf_cone  41, 43   38, 40   40, 42
=======  =======  =======  =======  =======

===============================  =======  =======  =======
part                             LANES 2  LANES 3  LANES 4
===============================  =======  =======  =======
acceptance to slot 0, front end  3        3        3
wait for slot 0, worst phase     14       9        7
slot 0 to the result token       44       41       43
result token to the update       3        3        3
total                            64       56       56
margin to 72                     8        16       16
===============================  =======  =======  =======

A request accepted in the cycle before a decide slot waits 0 cycles, so the latency runs from 50
cycles with two lanes (47 with three, 49 with four) to the totals above, depending on the phase.
The testbench's latency run measures 50 to 64 cycles over 45 arrival phases at two lanes, and 47 to
56 over 30 at three lanes.

Copies and selects
------------------

The long-lived values set the register count: ``tmin`` and the input check are kept until the final
cycle, and ``m3``, ``d2``, ``m2`` and ``u`` are read in root selection about 20 to 30 cycles after
they appear. The token tag (ray slot, ID, opaque) rides in a chain of its own that shifts in
slot 0.

.. list-table::
   :header-rows: 1

   * - figure
     - LANES = 2
     - LANES = 3
     - LANES = 4
   * - copy and tag register bits
     - 2385
     - 2008
     - 2432
   * - operand select inputs beyond the first, all FMAs and the recip
     - 176
     - 105
     - 107
   * - select and negate registers
     - 206
     - 141
     - 146

Clock requests
--------------

Every unit (engine, discriminant, reciprocal unit, root selection) runs on its own gated clock and
raises its request while some token in flight is inside the unit's window. A window runs from the
clock edge that loads the selects of the unit's first operation to the last edge that a result, a
copy or the token needs. Once raised, a request stays on to the end of the interval, so a stopped
unit always holds the selects of slot 0. The issue itself opens the engine and root selection for
their slot 0 edge, and root selection keeps the interval phase for all units, so its window covers
every other.

.. list-table:: Windows, in cycles from slot 0 (first edge, last edge)
   :header-rows: 1

   * - unit
     - LANES = 2
     - LANES = 3
     - LANES = 4
   * - engine
     - 0, 39
     - 0, 31
     - 0, 41
   * - discriminant
     - 9, 33
     - 15, 32
     - 15, 34
   * - reciprocal unit
     - 11, 38
     - 18, 35
     - 20, 37
   * - root selection
     - 0, 44
     - 0, 41
     - 0, 43

The engine's window with four lanes is long because it keeps the copies of ``m3``, ``d2`` and ``ra``
that root selection and E29 read late.

Datapath ports
--------------

``lss_datapath`` holds the four units and their control. The issue token is presented for one
cycle in slot 0, and the datapath reads the operands only in that cycle. One result token leaves
for every issue token, in order, ``FINAL_TIME + 1`` cycles after it (44 with two lanes, 41 with
three, 43 with four).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``coef_clk``, ``disc_clk``, ``recip_clk``, ``root_clk``
     - in
     - 1
     - gated clocks of the engine, discriminant, reciprocal unit and root selection
   * - ``rst``
     - in
     - 1
     - synchronous core reset; valid and control registers only
   * - ``issue_valid``
     - in
     - 1
     - issue token present, only in slot 0, and every token carries one test
   * - ``issue_slot``, ``issue_id``, ``issue_opaque``
     - in
     - 8, 24, 1
     - ray slot, primitive ID and opaque flag
   * - ``issue_a``, ``issue_b``, ``issue_o``, ``issue_d``
     - in
     - 96 each
     - end points, ray origin and direction, x in the low word
   * - ``issue_ra``, ``issue_rb``, ``issue_tmin``, ``issue_tmax``
     - in
     - 32 each
     - radii and ray bounds
   * - ``res_valid``
     - out
     - 1
     - result token, one cycle
   * - ``res_slot``, ``res_id``, ``res_opaque``
     - out
     - 8, 24, 1
     - the token's tag, as issued
   * - ``res_hit``
     - out
     - 1
     - a root was chosen, the inputs are usable, ``tf`` is a number and ``tf >= tmin``
   * - ``res_t``, ``res_kind``
     - out
     - 32, 2
     - ``tf`` and kind of the chosen root, before the ``tmin`` test; 0 when no root was chosen or
       an input is unusable
   * - ``coef_clock_request``, ``disc_clock_request``, ``recip_clock_request``,
       ``root_clock_request``
     - out
     - 1 each
     - clock requests of the four units, from registers, with ``issue_valid`` ORed into the
       engine's and root selection's
