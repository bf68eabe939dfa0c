r13: ECO clock pins moved to a nearer leaf
==========================================

Run r12 left the ECO's core_clk insertion at 364.5 ps and its skew at 95.8 ps against 350 and 80
ps. The latest register, ``discriminant_taps[15068]``, sat alone behind a ``BUFx4`` that the
clock-pin slew rule of the route repair stage had put in front of it. The rule now tries first to
move such a pin to another leaf of its own clock gate, when that leaf's driver is nearer than its
own, the leaf holds fewer than 12 sinks and its registers arrive no later (commit 06b79ce). The
frozen design keeps the buffer rule as it was signed off. The run was ``make eco THREADS=8`` on the
frozen database of run r10, so the route repair, route fix, finishing and GDS stages all ran again.

Route repair
------------

The stage read:

::

    Clock trim: init_tmax[24]$_SDFFCE_PP0N_/CLK moved from clknet_2_3__leaf_ray_clk to clknet_2_0__leaf_ray_clk, whose driver is 25.1 um away
    Clock trim: u_datapath.discriminant_taps[15068]$_DFFE_PP_/CLK moved from clknet_leaf_61_disc_clk to clknet_leaf_66_disc_clk, whose driver is 4.7 um away
    Clock trim: 2 clock pins of clknet_2_3__leaf_ray_clk over 55.0 ps moved to clock_trim_0 at 136.771 31.32
    Kit update: 4840 banned instances replaced
    [INFO RSZ-0094] Found 533 endpoints with setup violations.
        final |       0 |     606 |      650 |      9 |    59 |    +0.4% |   40.089 |   -63345.5 |        0.0 |      0 | u_datapath.root_taps\[16151\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 220 hold buffers.
    Route repair: 1956 cells added, 0 removed, 5370 resized, 2695 moved, 80671 nets routed again, 0 DRC markers

Detailed routing took 61 minutes and eight iterations (26,881, 4,446, 3,369, 118, 2, 1, 1, 0
violations, 29.4 GB at peak). On the new extraction, setup at SS was +17.3 ps against +10.8 ps in
run r12. The route fix stage then swapped two slew violators to SLVT (``_103219_`` and
``place4558``), routed ``clknet_3_0__leaf_root_clk`` again (69.8 ps of wire delay after the new
global route) and the 144 scan-enable nets, with 0 DRC markers.

Result
------

The moved register now arrives with the rest of its new leaf, and the ECO signs off:

::

    SIGNOFF PASS whistler_lss_eco: 30 passed; not applicable: antenna, levels, faults, record

The own clock check still fails, by less:

::

    core_clk at slow: 5799 sinks, earliest 268.5 ps at u_clock_divider.toggle_q$_DFF_PN0_/CLK, latest 358.9 ps at u_datapath.discriminant_taps[11284]$_DFFE_PP_/CLK
    FAIL core_clk insertion delay: 358.9 ps at slow over 5799 sinks, 225.5 ps at fast (at most 350 ps at slow)
    FAIL core_clk skew: 90.5 ps at slow, 61.5 ps at fast (within 80 ps at slow)

The latest registers now sit behind two slew buffers of the frozen design, which the ECO keeps. In
the frozen design (run r10, stock kit) they cost about 60 ps and left the latest register at 327.9
ps. After the ECO's new routes on the updated kit, their registers arrive 58 and 62 ps after the
rest of their leaves:

.. list-table::
   :header-rows: 1

   * - slew buffer
     - registers behind it at SS
     - rest of its leaf
   * - ``clock_trim_213451`` (three discriminant taps, from ``clknet_leaf_59_disc_clk``)
     - 382.2 ps
     - 313.0 to 324.1 ps
   * - ``clock_trim_113450`` (two discriminant taps, from ``clknet_leaf_66_disc_clk``)
     - 374.3 ps
     - 310.3 to 312.5 ps
   * - ``clock_trim_013533`` (two ``init_tmax`` registers, this run's)
     - 356.8 ps
     - 310.5 to 319.0 ps

These are the timer's arrivals, which include the clk port's driving cell and read 23 ps above
the latency of ``scripts/check_targets.tcl`` (382.2 ps for its 358.9 ps).

Moving those registers to a nearer leaf would bring them about 80 ps earlier, and their hold margins
to the next register of the scan chain (44.7, 45.9 and 61.2 ps) would fall to zero or below, which
the route fix stage has no means to repair. A faster buffer in place keeps them on their
leaf. On this database a ``BUFx6f`` in SLVT took 21 ps off both groups in the timer, leaving the
latest register at about 337 ps and the skew at about 69 ps. Run r14 tries that.

Not run on this database: ``make views`` and the long-primitive precision check (the ECO changes no
RTL). ``scripts/power_map.py`` on its IR-drop currents gives 7.40 mW at the busiest bump (VDD at
23.2, 68.3 um) against about 2.7 mW. Slack, power and IR drop rest on the macros' typical-only
views and are estimates.
