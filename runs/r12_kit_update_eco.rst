r12: kit-update ECO in one route repair run, then a route fix
=============================================================

Run r11 repaired the ECO on the extraction of the frozen database, where the nets that the swaps
created had no wire, and after every net was routed again it missed setup by 31 ps at SS. This run
replaced that with one route repair run that routes the block again globally after the swaps and
repairs on the new global routes, followed by a short route fix stage on the routed database
(commits 5682cfb and 76dac22). It ran with ``make eco THREADS=8`` on the frozen database of run r10.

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
time the design to place their port budgets. We found that the timer then keeps the new load out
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

Two tries to route that net again
---------------------------------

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
390.1 ps. The detour is in its global route, which the router followed both times. Both versions
were taken out again, and the route fix stays at the swaps.

What was signed off
-------------------

The database of the route fix with the swaps was signed off again with the three pending rows
removed. The before figures are the frozen database of run r10 on the updated kit
(``scripts/eco_before.tcl``, one mode and corner to a session). The after figures are sign-off's.
Slack and IR drop rest on the macros' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - before (frozen database, updated kit)
     - after (ECO, run r12)
   * - setup WNS, func, SS / TT / FF
     - -12.6 (2 endpoints) / +242.6 / +326.7 ps
     - +10.8 / +249.7 / +326.4 ps
   * - hold WNS, func, SS / TT / FF
     - +35.9 / +22.4 / +8.4 ps
     - +32.2 / +19.0 / +6.9 ps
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
   * - core_clk insertion, skew at SS
     - not timed
     - 389.7 ps, 121.7 ps (``scripts/check_targets.tcl``, missed)
   * - IR drop, VDD
     - not run
     - 1.649% (VSS 1.525%) (estimate)
   * - power on the workload
     - not run
     - 49.9 mW (estimate)

Sign-off on that database, with ``--record``:

::

    PASS  electrical   13 of 13 items passed, 492 s
    PASS  slack        42 of 42 items passed, 501 s
    PASS  drc          3 of 3 items passed, 1187 s
    PASS  clocks       16 of 16 items passed, 1204 s
    SIGNOFF PASS whistler_lss_eco: 30 passed; not applicable: antenna, levels, faults, record

The own checks on the same database: ``scripts/check_banned.tcl`` passes with no banned instance,
``scripts/check_floorplan.tcl`` passes, and ``scripts/check_targets.tcl`` fails on core_clk
insertion and skew as above. The ECO is therefore not signed off. ``make views`` wrote the hand-off
views from this database. The power per bump and the precision checks were not run on the ECO.

Not done: the ECO's clock tree. Keeping the frozen clock wires through the ECO would keep the
tree as signed off, since no clock cell is banned, but the kept wires of a register beside a
swapped cell are what stopped run r09 on DRT-1231, and that has not been tried.
