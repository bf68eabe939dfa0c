r10: clock trims on the routed design
=====================================

Run r08 missed two clock targets on a tree that was otherwise inside its budget: 5 clock pins at
79.9 ps of slew at the typical corner against 60, and a core_clk skew of 84.8 ps against 80. Both
were mended in ``flow/route_repair.tcl`` on the routed database of run r08 (commits f691df7 and
15d11a7), and the flow ran again from that stage: ``make signoff-frozen THREADS=8`` on the build
folder of run r08, whose earlier stages were unchanged.

Cause
-----

A probe of the r08 database with its extracted wires gave each sink's arrival at the slow corner,
midpoint of early and late, by unit:

::

    unit       sinks   earliest   latest (ps)
    hit_clk     1126     240.2     254.5
    recip_clk    360     252.9     288.7
    disc_clk     825     259.7     304.5
    prim_clk     687     275.3     303.0
    root_clk     879     282.0     324.9
    coef_clk    1633     288.9     304.4

The hit record was early as a whole, and its subtree was tight (14 ps). The unit gates had only
been moved when a unit arrived late, so nothing delayed it. The slew misses were on two leaves of
the tree builder's own making. One fed the 4 ``slot_q`` registers of the primitive stage at
(72, 60) and the lockup latch ``scan_lockup_9_2`` with ``reset_q`` at (129, 56) from a ``BUFx12`` at
(90, 87), 70 um of wire to the far pair (28 fF). The other two were discriminant leaves with
two or three registers 25 to 30 um beyond the rest.

Fix
---

Two trims now come after the global routes are loaded and before the repair:

- A clock pin whose slew at the slow corner is over 55 ps gets a ``BUFx4_ASAP7_75t_L`` at the
  middle of the over-limit pins of its net, and that buffer drives them alone. The slow-corner
  slew ran about 7% above the typical one on these wires (85.4 against 79.9 ps). Clock gates are
  left out, since a buffer at a gate delays a whole unit: a first try of the script put one at the
  coefficient and primitive gates and was stopped before routing.
- A unit whose earliest register arrives more than 72 ps (late arrival at SS) before the latest
  register of any unit gets a ``BUFx4_ASAP7_75t_L`` behind its gate, up to three.

The run's log:

::

    Clock trim: 2 clock pins of clknet_1_0__leaf_clk_regs over 55.0 ps moved to clock_trim_0 at 128.779 56.163
    Clock trim: 2 clock pins of clknet_leaf_66_disc_clk over 55.0 ps moved to clock_trim_1 at 101.968 62.1
    Clock trim: 3 clock pins of clknet_leaf_59_disc_clk over 55.0 ps moved to clock_trim_2 at 132.109 82.306
    Clock trim: u_hit_clock_gate.u_icg earliest at 256.2 ps against the latest at 345.9 ps, clock_trim_3 added behind it
    Clock trim: u_recip_clock_gate.u_icg earliest at 269.1 ps against the latest at 345.9 ps, clock_trim_4 added behind it
    [INFO RSZ-0034] Found 9 slew violations.
    [INFO RSZ-0038] Inserted 11 buffers in 9 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 44 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 68 hold buffers.
    Route repair: 84 cells added, 0 removed, 0 resized, 0 moved, 154 nets routed again, 0 DRC markers

Detailed routing of the 154 nets converged in four iterations (550, 125, 125, 0 violations), and
the extracted design read +14.3 ps of setup and +6.6 ps of hold at the stage's end.

Result
------

``scripts/check_targets.tcl`` on the final database:

::

    PASS core_clk insertion delay: 327.9 ps at slow over 5799 sinks, 207.8 ps at fast (at most 350 ps at slow)
    PASS core_clk skew: 66.7 ps at slow, 50.1 ps at fast (within 80 ps at slow)
    PASS axi_clk insertion delay: 301.3 ps at slow over 56 sinks, 184.2 ps at fast (at most 420 ps at slow)
    PASS axi_clk skew: 10.1 ps at slow, 5.5 ps at fast (within 80 ps at slow)
    PASS cell count: 77477 standard cells (at most 83600, planned about 76000)
    PASS SLVT share: 15.03%, 11646 of 77477 standard cells (at most 35.00%)

The earliest sink is now a discriminant register at 261.2 ps and the latest a discriminant register
behind ``clock_trim_2`` at 327.9 ps. The hit record's result queue moved from 240.2 to about 267 ps.

Sign-off
--------

``make signoff-frozen`` ran the sign-off and the own checks on the new final database. Every check
passed except ``clocks``, which failed only because the two pending rows for its slew items had
nothing left under them. With those rows removed, ``signoff run signoff/whistler_lss.toml --record``
on the same database read:

::

    PASS  clocks       16 of 16 items passed, 1330 s
    PASS  slack        42 of 42 items passed, 579 s
    PASS  ir           2 of 2 items passed, 1457 s
    SIGNOFF PASS whistler_lss: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Before (run r08) and after, slow corner unless named
   :header-rows: 1

   * - figure
     - r08
     - r10
   * - setup WNS, func, SS / TT / FF
     - +14.2 / +261.6 / +340.0 ps
     - +14.3 / +256.0 / +334.4 ps (estimate)
   * - hold WNS, func and shift, SS / TT / FF
     - +36.2 / +22.6 / +8.4 ps
     - +36.4 / +22.6 / +6.9 ps
   * - setup WNS, shift, SS
     - +4.71 ns
     - +4.71 ns
   * - clock-pin slew at TT
     - 79.9 ps, 5 of 5,845 pins over 60
     - 48.2 ps, none over
   * - core_clk insertion, skew
     - 324.9 ps, 84.8 ps
     - 327.9 ps, 66.7 ps
   * - port skew, core_clk, SS
     - 37.5 ps
     - 21.9 ps (against 62.5)
   * - data slew, worst
     - 295.6 ps
     - 293.5 ps (``output848/Y`` in shift, against 320)
   * - IR drop, VDD / VSS
     - 1.648% / 1.524%
     - 1.648% / 1.524% (estimate)
   * - power on the workload
     - 49.3 mW
     - 49.3 mW (estimate)
   * - standard cells
     - 77,436
     - 77,477
   * - DRC, LVS, routing
     - clean
     - clean: 258 deck rules, LVS 7 of 7, 0 router violations

Of the project's own checks, ``check_targets.tcl``, ``check_floorplan.tcl``, ``scan_shift_sim.sh``
(16 of 16 chains) and ``xprop_reset.sh`` pass. ``model/check_precision.py --aspect`` still fails
with 28 wrong verdicts in the cone's far end, and ``scripts/power_map.py`` with 7.35 mW at the
busiest bump, as in run r08, since neither the arithmetic nor the grid changed.

The frozen route repair was run with the script of commit 15d11a7. The later change to the early-
unit rule (commit 9975699) was not run on the frozen design. By the arrivals of run r08, the hit
record's and the reciprocal unit's latest registers stay more than 35 ps before the latest one, so
the rule would add the same two buffers, but the database of run r10 was not rebuilt to show it.
