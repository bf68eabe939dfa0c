r11: kit-update ECO on the frozen design of run r10
===================================================

Run r09 swapped every banned cell but never finished routing: the router stopped on DRT-1231 at a
register pin whose kept wire no longer met any of its new access points, and the retry restarted
routing from its first iteration. This run took the ECO to GDS and through its own sign-off, on
the frozen database of run r10, with ``make signoff-eco THREADS=8``.

A first attempt of this round
------------------------------

The route repair stage now takes up every signal wire when it has swapped cells, and routes the
whole block again from its guides (commit f691df7). On the frozen database of run r08 that routing
converged to 0 violations in 52 minutes, and then the session stopped:

::

    [INFO DRT-0267] cpu time = 06:17:25, elapsed time = 00:51:36, memory = 26103.71 (MB), peak = 29256.90 (MB)
    [INFO DRT-0180] Post processing.
    [ERROR STA-0341] incomplete command at end of file.

OpenROAD reads its top-level script as it goes, and ``flow/route_repair.tcl`` had been edited while
the session ran, so the rest of the file no longer parsed. Nothing was wrong with the routing. No
script of a running stage has been edited since.

The swap run
------------

On the frozen database of run r10 the first run of the stage (``eco_swap``) replaced the same 4,840
instances as run r09, by the same rules, trimmed the clock tree, and repaired on global routes:

::

    Clock trim: 3 clock pins of clknet_2_3__leaf_ray_clk over 55.0 ps moved to clock_trim_0 at 136.915 31.813
    Clock trim: 1 clock pins of clknet_leaf_61_disc_clk over 55.0 ps moved to clock_trim_1 at 78.451 73.58
    Clock trim: u_disc_clock_gate.u_icg earliest at 287.8 ps against the latest at 362.1 ps, clock_trim_2 added behind it
    Clock trim: u_hit_clock_gate.u_icg earliest at 289.9 ps against the latest at 362.1 ps, clock_trim_3 added behind it
    Kit update: 4840 banned instances replaced
    [INFO RSZ-0034] Found 13 slew violations.
    [INFO RSZ-0099] Repairing 7 out of 7 (100.00%) violating endpoints...
    [INFO RSZ-0032] Inserted 53 hold buffers.
    Route repair: 1120 cells added, 0 removed, 4847 resized, 2618 moved, 79835 nets routed again, 0 DRC markers

Every signal net was routed again, in eight iterations (26,231, 4,045, 3,000, 96, 16, 12, 12, 0
violations) and 51 minutes, with no DRT-1231. The extracted design then read:

::

    tns max -350.68
    wns max -30.96
    u_datapath.u_discriminant.g_fma[1].u_fma.s1_carry[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1481.71 1512.67  -30.96 (VIOLATED)

The repair had judged setup on global routes, which read faster than the routed wires on these
multiply-add paths. A second run of the same stage now repairs the ECO on its own extraction
(commit 9fe6c87).

The buffer behind the discriminant gate was a mistake of the early-unit rule: the unit's earliest
register was early, but its far registers, already behind a slew trim, were the latest of the
block, and they went to 386.1 ps (late arrival, updated kit). A first try of the second run added
buffers behind six more gates to chase that figure and was stopped before routing. The rule now
adds a buffer only while the unit's own latest register stays 35 ps before the latest of any unit,
and takes out a trim behind the gate of the unit that holds the latest register (commit 9975699).

The repair run
--------------

The second run of the stage read the swap run's database and its extraction, took the
discriminant's trim out again, and repaired on the extracted wires:

::

    Clock trim: clock_trim_213535 taken out from behind u_disc_clock_gate.u_icg, which holds the latest register
    Kit update: 0 banned instances replaced
    [INFO RSZ-0099] Repairing 62 out of 62 (100.00%) violating endpoints...
    [INFO RSZ-0051] Resized 27 instances: 6 up, 0 up match, 0 down, 21 VT
    [INFO RSZ-0032] Inserted 2 hold buffers.
    Route repair: 10 cells added, 1 removed, 27 resized, 1 moved, 122 nets to route again

Its incremental routing then failed in two ways. In the third iteration it stopped on DRT-1231 at
another register pin whose kept wire met none of its access points:

::

    [ERROR DRT-1231] Pin u_datapath.u_recip_stage.u_recip.head_1\[7\]$_SDFF_PP1_/SE does not have access point

The stage took up that net's wires and called the router again, which started from its first
iteration with 1,057 violations and then stayed at 162 from the eighth iteration to the 64th:

::

    [ERROR FLW-0071] detailed routing after route repair left 162 DRC markers, see build/whistler_lss_eco/reports/route_repair_drc.rpt

The markers are 116 metal spacing, 27 end-of-line keep-out, 12 shorts and 7 end-of-line spacing,
on M2 (110), M1 (43) and M3 (9), and 94 of them are against the VDD and VSS rails. The swap run's
own routing had ended with none, so they come from the second call of the router on a database
that the failed call had left behind. Run r09's retry had restarted in the same way. The retry
therefore does more harm than good, and the better course is to make the second run needless:
repair in the swap run with the global-route margin of the frozen flow (40 ps, which covered the
loss from global to detailed routing there), since every net is routed again after it anyway.
That change has not been run.

Sign-off of the ECO
-------------------

The second run left no database, so its finish, GDS and views are those of the swap run's
database, which ``make signoff-eco`` had written before the second run was added. That database
was signed off with ``signoff run signoff/whistler_lss_eco.toml`` as it stands:

::

    FAIL  electrical   12 of 13 items passed, 566 s
            fail slew/shift/SS: 1 pins over; worst output848/Y 0.3217 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed, 568 s
            fail setup/func/SS: -0.030956 ns (at least 0), ... to u_datapath.u_discriminant.g_fma[1].u_fma.s1_carry[18]$_DFF_P_/D; 41 of 12422 endpoints miss
    PASS  frozen       4 of 4 items passed, 329 s
    PASS  clocks       16 of 16 items passed, 1174 s
    SIGNOFF FAIL whistler_lss_eco (not signed off): 28 passed; failed: slack, electrical, record; not applicable: antenna, levels, faults

The record check fails because no ECO figures were recorded, and none should be until an ECO
database passes. The own checks on the same database:

::

    check_banned.tcl      pass, 0 banned instances
    check_floorplan.tcl   pass
    check_targets.tcl     FAIL core_clk insertion delay: 362.6 ps at slow over 5799 sinks (at most 350 ps at slow)
                          FAIL core_clk skew: 94.5 ps at slow (within 80 ps at slow)
                          PASS cell count: 78597 standard cells; SLVT 15.05%; routed utilisation 58.39%

.. list-table:: The frozen database on the updated kit (before) and the swap run's database (after)
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, func, SS / TT / FF
     - -12.6 (2 endpoints) / +242.6 / +326.7 ps
     - -31.0 (41 endpoints) / +225.6 / +315.2 ps
   * - hold WNS, func, SS / TT / FF
     - +35.9 / +22.4 / +8.4 ps
     - +36.3 / +19.4 / +1.8 ps
   * - setup WNS, shift, SS / TT / FF
     - +4.70 / +4.79 / +4.83 ns
     - +4.70 / +4.79 / +4.83 ns
   * - banned instances
     - 4,840
     - 0
   * - standard cells
     - 77,477
     - 78,597 (1,120 added, 4,847 resized, 2,618 moved)
   * - clock-pin slew at TT
     - not timed
     - 45.3 ps
   * - core_clk insertion, skew
     - not timed
     - 362.6 ps, 94.5 ps
   * - IR drop, VDD / VSS
     - not run
     - 1.649% / 1.525% (estimate)
   * - power on the workload
     - not run
     - 49.7 mW (estimate)

The before figures come from ``scripts/eco_before.tcl`` on the frozen database of run r10, one
mode and corner to a session. The power per bump and the precision checks were not run on the ECO.
The ECO is not signed off. The next attempt drops the second run, repairs the swap run with the
40 ps margin that the frozen flow uses at global route, and keeps the trim rule of commit 9975699,
so that no buffer goes behind the discriminant gate.
