r12: kit-update ECO in one route repair run, then a route fix
=============================================================

Run r11 repaired the ECO on the extraction of the frozen database, where the nets that the swaps
created had no wire, and after every net was routed again it missed setup by 31 ps at SS. This run
replaced that with one route repair run that routes the block again globally after the swaps and
repairs on the new global routes, followed by a short route fix stage on the routed database
(commits 5682cfb, 76dac22 and 64afb9b). It ran with ``make eco THREADS=8`` on the frozen database of run r10.

Route repair
------------

A first try repaired on the global routes loaded from the guides that the routed database keeps,
and stopped at once:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place3564/Y' and net 'net3564' at grid (137085, 63555): found route to 1 pins, expected 2

A guide need not reach every pin. The stage now takes up every signal wire after the swaps and
runs a new global route of the whole block (44 s, no overflow) before the repair. The run then
read:

::

    Clock trim: 3 clock pins of clknet_2_3__leaf_ray_clk over 55.0 ps moved to clock_trim_0 at 136.915 31.813
    Clock trim: 1 clock pins of clknet_leaf_61_disc_clk over 55.0 ps moved to clock_trim_1 at 78.451 73.58
    Kit update: 4840 banned instances replaced
    [INFO RSZ-0094] Found 555 endpoints with setup violations.
        0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -78.855 |   -70932.4 |    -1818.8 |    555 | res_hit$_DFFE_PP_/D
    final |       0 |     690 |      654 |     10 |    53 |    +0.4% |   40.026 |   -63324.2 |        0.0 |      0 | u_datapath.discriminant_taps\[11228\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 181 hold buffers.
    Route repair: 1924 cells added, 0 removed, 5456 resized, 2699 moved, 80639 nets to route again

The early-unit rule of commit 9975699 added no buffer behind any gate. The detailed router took 64
minutes and eight iterations (27,366, 4,337, 3,323, 134, 5, 1, 1, 0 violations, 29.5 GB at
peak). On the new extraction setup at SS was +10.8 ps (root selection, multiply-add 1, stage 1)
against +40.0 ps on the global routes, and the worst hold slack +6.9 ps. One output still read
323.6 ps of slew at ``output848/Y`` against 320.

Route fix
---------

The route repair stage sets the shift mode's 10 fF on every output after the constraints, which
time the design to place their port budgets. The timer then keeps the new load out
of the extracted nets: ``output848`` drives ``trv_upd_t[14]`` over 128 um, and read 288 ps in the
stage against 322 ps at sign-off in run r11, where the load was set before any timing. Reading
the SPEF again after the load is set gives the sign-off figure. The frozen design's route repair
was left as it was, so its west and east outputs are repaired for the constraints' 5 fF. Its
sign-off passed at 10 fF (run r10).

The first route fix repaired slew on that view and routed what it changed. It placed two buffers
on the long nets and the router stopped on an untouched pin beside them:

::

    [ERROR DRT-1231] Pin u_hit_record.head_t\[0\]$_DFFE_PP_/SE does not have access point

This is the failure of run r11's repair run. A new cell beside a register takes access points away
from a pin whose kept wire was made for them. The route fix therefore changes no footprint. A
driver over the slew or capacitance limit is swapped to its SLVT twin, which the kit draws on the
same footprint and pins, so no wire changes:

::

    Route fix: place5151 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL for _086841_/B
    Route fix: output848 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL for output848/Y

The worst slew was then 318.0 ps. On that database ``signoff run signoff/whistler_lss_eco.toml
--record`` passed every check except three, each of which failed only because a pending row no
longer had a miss under it (setup at func SS, slew in shift at SS, and the record). The project's
own target check then failed on the clock:

::

    core_clk at slow: 5799 sinks, earliest 268.0 ps at u_clock_divider.toggle_q$_DFF_PN0_/CLK, latest 389.7 ps at u_datapath.interval_slot[2]$_DFF_P_/CLK
    FAIL core_clk insertion delay: 389.7 ps at slow over 5799 sinks, 264.2 ps at fast (at most 350 ps at slow)
    FAIL core_clk skew: 121.7 ps at slow, 101.8 ps at fast (within 80 ps at slow)

The whole root-selection subtree was late. Its net ``clknet_3_0__leaf_root_clk`` had been routed
to 212 um (M4 51, M5 142, M6 18) against 132 um in the frozen design (M4 29, M5 61, M6 40), and
carried 75.8 ps of wire delay at SS against 30.0 ps. No other clock net of the frozen tree has
more than 34 ps (``ray_clk``, the long net to the second ray macro). The other clock nets of the
subtree kept their frozen lengths.

Routing that net again
----------------------

A third version of the route fix routed a clock net with more than 50 ps of wire delay again on its
own, with no cell moved. It picked only ``clknet_3_0__leaf_root_clk``, and the router stopped again
on the same pin:

::

    Route fix: clknet_3_0__leaf_root_clk has 75.8 ps of wire delay to clkbuf_leaf_78_root_clk/A, routed again
    [ERROR DRT-1231] Pin u_hit_record.head_t\[0\]$_DFFE_PP_/SE does not have access point

So the stop does not come from a moved neighbour. Some scan-enable pins of the ECO's routed
database meet none of their access points as the router computes them in a new session, and any
incremental routing runs into them. A fourth version also took up the wires of the 144 nets that
reach an SE pin. That routing went through (3,139, 384, 198, 14, 0 violations in 26 minutes), but
the clock net came back on the same path, 212.2 um, and the latest register still arrived at
390.1 ps. Its guides had not changed: they held 160 um of M5, so the detour was in the global
route, which the detailed router followed. A global route of the block with only that net
unrouted and its guides cleared gave 35 um of M5 in a trial session. The fifth version
(commit 64afb9b) does that, with the scan-enable nets taken up as before:

::

    Route fix: clknet_3_0__leaf_root_clk has 75.8 ps of wire delay to clkbuf_leaf_78_root_clk/A, routed again
    Route fix: 144 scan-enable nets routed again
    Route fix: 2 cells swapped to SLVT, 1 clock nets routed again, 0 DRC markers

The net is now 98.6 um (M4 13, M5 29, M6 56). The root-selection subtree came back in line, and
the check now reads:

::

    core_clk at slow: 5799 sinks, earliest 268.7 ps at u_clock_divider.toggle_q$_DFF_PN0_/CLK, latest 364.5 ps at u_datapath.discriminant_taps[15068]$_DFFE_PP_/CLK
    FAIL core_clk insertion delay: 364.5 ps at slow over 5799 sinks, 230.9 ps at fast (at most 350 ps at slow)
    FAIL core_clk skew: 95.8 ps at slow, 68.4 ps at fast (within 80 ps at slow)

The latest register is now in the discriminant unit, behind ``clock_trim_113534``, the ``BUFx4``
that the clock-pin slew rule put in front of that one register (over 55 ps at SS on the frozen
routing under the updated kit). The other registers of its leaf arrive at 303 ps, so the buffer and
its wire add 61 ps. Without it the latest register would be at 342.3 ps and the skew 73.6 ps. The
slew rule should leave alone a single pin that it would make the latest, and that change has not
been run.

What was signed off
-------------------

The database of the first route fix (the swaps only) was signed off with the three pending rows
removed:

::

    SIGNOFF PASS whistler_lss_eco: 30 passed; not applicable: antenna, levels, faults, record

The database of the fifth version was then signed off the same way, with ``--record``, and is the
one that ``make eco`` builds from the committed scripts:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed, 1345 s
    SIGNOFF PASS whistler_lss_eco: 30 passed; not applicable: antenna, levels, faults, record

The own checks on it: ``scripts/check_banned.tcl`` passes with no banned instance,
``scripts/check_floorplan.tcl`` passes, and ``scripts/check_targets.tcl`` fails on core_clk
insertion and skew as above. The ECO is therefore not signed off. ``make views`` wrote the hand-off
views from this database. The power per bump and the precision checks were not run on the ECO.

The before figures are the frozen database of run r10 on the updated kit (``scripts/eco_before.tcl``,
one mode and corner to a session). The after figures are sign-off's. Slack, power and IR drop rest
on the macros' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - before (frozen database, updated kit)
     - after (ECO, run r12)
   * - setup WNS, func, SS / TT / FF
     - -12.6 (2 endpoints) / +242.6 / +326.7 ps
     - +10.7 / +250.2 / +326.7 ps
   * - hold WNS, func and shift, SS / TT / FF
     - +35.9 / +22.4 / +8.4 ps
     - +30.4 / +15.3 / +6.4 ps
   * - setup WNS, shift, SS / TT / FF
     - +4.70 / +4.79 / +4.83 ns
     - +4.69 / +4.78 / +4.82 ns
   * - banned instances
     - 4,840 (3,791 weak inverters and buffers, 1,049 four-input AOI and OAI, 0 SLVT registers)
     - 0 (``scripts/check_banned.tcl``)
   * - standard cells
     - 77,477
     - 79,401 (1,924 added, 0 removed, 5,458 resized, 2,699 moved)
   * - worst data slew
     - not timed
     - 317.6 ps against 320
   * - clock-pin slew at TT
     - not timed
     - 50.7 ps against 60
   * - core_clk insertion, skew at SS
     - not timed
     - 364.5 ps, 95.8 ps (``scripts/check_targets.tcl``, missed)
   * - IR drop, VDD / VSS
     - not run
     - 1.649% / 1.525%
   * - power on the workload
     - not run
     - 49.9 mW

Not done: a slew rule that leaves alone a single clock pin it would make the latest, and one
clean-checkout ``make signoff`` of both configurations.
