r15: the whole sign-off from a clean checkout
=============================================

``make -j3 -k signoff THREADS=8 "SIGNOFF_ARGS=-j 4 --record"`` ran in a clean checkout of commit
7e5c568 into an empty build folder, with an empty home folder and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` set. Nothing was built or edited by hand in between. The sign-off
command ran with 4 cores so that its checks and the ECO's detailed routing fit in memory side by
side. The RTL is frozen at 26bb24c, as in runs r08 to r14.

Frozen design
-------------

The flow reached GDS in 2 hours 33 minutes (09:00 to 11:33). Each stage gave what runs r08 and r10
had recorded: synthesis and the scan chains were identical files, global routing had no overflow,
and detailed routing again converged in eight iterations (26,916, 4,270, 3,310, 90, 10, 9, 9, 0
violations, 67 minutes). The route repair stage trimmed the same clock leaves as in run r10:

::

    Clock trim: u_hit_clock_gate.u_icg earliest at 256.2 ps against the latest at 345.9 ps, clock_trim_3 added behind it
    Route repair: 84 cells added, 0 removed, 0 resized, 0 moved, 154 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

The netlist, DEF and SPEF of the final database are identical to those of run r10, and the GDS
differs only in the dates of its library and structure records. The sign-off of the frozen design
took 37 minutes and passed:

::

    PASS  slack        42 of 42 items passed, 874 s
    PASS  ir           2 of 2 items passed, 1109 s
    PASS  drc          3 of 3 items passed, 1954 s
    PASS  mutants      2 of 2 items passed, 2201 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS whistler_lss: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its record wrote the same 16 figures as commit ad4c886 had, so ``runs/signoff.csv`` did not
change. The own checks gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/xprop_reset.sh``
     - pass, 540 cycles
   * - ``model/check_precision.py``
     - pass, 0 violations
   * - ``model/check_precision.py --aspect``
     - fail, 28 wrong verdicts of 1,680, worst 5.107 radii (cone, 8,192 radii)
   * - ``scripts/scan_shift_sim.sh``
     - pass, 16 of 16 chains
   * - ``scripts/check_targets.tcl``
     - pass, core_clk 327.9 ps and 66.7 ps, axi_clk 301.3 ps and 10.1 ps, 77,477 cells, 15.03% SLVT
   * - ``scripts/check_floorplan.tcl``
     - pass
   * - ``scripts/power_map.py``
     - fail, 7.35 mW at the busiest bump against 2.7 mW

Both failures are the rows of ``signoff/pending``.

Frozen database on the updated kit
----------------------------------

``make eco-before`` timed the database on the updated kit in six sessions (11:33 to 11:43) and gave
the table of run r11 again, with setup -12.6 ps on 2 endpoints in ``func`` at SS and hold +35.9,
+22.4 and +8.4 ps at SS, TT and FF.

Kit-update ECO
--------------

The ECO started from the rebuilt frozen database at 11:31 and reached GDS at 13:55. The route
repair stage replaced the 4,840 banned instances and routed every signal net again (eight
iterations, 26,881, 4,446, 3,369, 118, 2, 1, 1, 0 violations, 69 minutes beside the frozen
sign-off), and the route fix stage made the same four changes as in run r14:

::

    Route repair: 1956 cells added, 0 removed, 5370 resized, 2695 moved, 80671 nets routed again, 0 DRC markers
    Route fix: clock_trim_113450 BUFx4_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL, its registers arriving at 374.4 ps
    Route fix: clock_trim_213451 BUFx4_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL, its registers arriving at 382.3 ps
    Route fix: 2 cells swapped to SLVT, 2 slew buffers resized, 1 clock nets with a detour routed again, 0 DRC markers

Its detailed routing converged in four iterations (3,447, 435, 219, 0 violations, 29 minutes,
30.1 GB at peak). The netlist, DEF and SPEF of the ECO's final database are identical to those of
run r14, and the GDS differs only in its dates. ``make views`` wrote the hand-off views at 13:58,
and the LEF, both Liberty views and both SDC files are identical to the ones of run r14.

The ECO's sign-off took 37 minutes and passed, and its record left ``runs/signoff.csv`` unchanged
as well:

::

    PASS  ir           2 of 2 items passed, 1278 s
    PASS  mutants      2 of 2 items passed, 2143 s
    SIGNOFF PASS whistler_lss_eco: 30 passed; not applicable: antenna, levels, faults, record

``scripts/check_banned.tcl`` found no banned cell, ``scripts/check_floorplan.tcl`` passed, and
``scripts/check_targets.tcl`` passed on the updated kit (core_clk 335.3 ps and 66.5 ps, axi_clk
314.9 ps and 10.8 ps, 79,433 cells, 15.38% SLVT). ``scripts/power_map.py`` failed at 7.40 mW, the
``eco_power_map`` row of ``signoff/pending``. The run ended at 14:37, 5 hours 37 minutes after it
started, and make returned 2 for the three own checks that failed.

Release runs
------------

In the same checkout, with the builds of this run, ``signoff run ... --release -j 4`` with an
output folder of its own gave:

::

    SIGNOFF PASS whistler_lss: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS whistler_lss_eco: 31 passed; not applicable: antenna, levels, faults

Not run here: the unit benches, ``make model`` and the reciprocal proof, which no sign-off target
calls. The misses of this run are the three rows of ``signoff/pending``, with the figures above.
Slack, power and IR drop rest on the macros' typical-only views and are estimates.
