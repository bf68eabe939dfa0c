r14: faster slew buffers in front of the ECO's latest registers
===============================================================

After run r13 the ECO's latest core_clk registers sat behind two slew buffers of the frozen design,
about 60 ps after the rest of their leaves, and the own clock check read 358.9 ps of insertion
and 90.5 ps of skew against 350 and 80. The route fix stage now turns a slew buffer whose
registers arrive later than 360 ps in the timer (about 337 ps of latency) into a ``BUFx6f`` in
SLVT (commit 16cf7d5). Only that buffer may move, by legalisation with every other cell locked, and
its two nets lose their wires and guides and are routed again with the detoured clock net and the
scan-enable nets. The run was ``make eco THREADS=8``, which started from the route repair database
of run r13, since the route repair stage was unchanged.

::

    Route fix: clock_trim_113450 BUFx4_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL, its registers arriving at 374.4 ps
    Route fix: clock_trim_213451 BUFx4_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL, its registers arriving at 382.3 ps
    max displacement            0.2 u
    Route fix: 2 cells swapped to SLVT, 2 slew buffers resized, 1 clock nets with a detour routed again, 0 DRC markers

``clock_trim_213451`` grew in place into free sites, and ``clock_trim_113450`` moved 0.16 um west
because a register abuts it on the east. Detailed routing took 29 minutes (3,447, 435, 219, 0
violations, 29.8 GB at peak). The own clock check now passes:

::

    core_clk at slow: 5799 sinks, earliest 268.8 ps at u_clock_divider.toggle_q$_DFF_PN0_/CLK, latest 335.3 ps at init_tmax[30]$_SDFFCE_PP0N_/CLK
    PASS core_clk insertion delay: 335.3 ps at slow over 5799 sinks, 207.5 ps at fast (at most 350 ps at slow)
    PASS core_clk skew: 66.5 ps at slow, 43.6 ps at fast (within 80 ps at slow)

The latest register is now ``init_tmax[30]``, behind this ECO's own slew buffer on the ray unit's
clock (356.8 ps in the timer, under the goal).

.. list-table::
   :header-rows: 1

   * - figure
     - run r12
     - run r13
     - run r14
   * - core_clk insertion at SS
     - 364.5 ps
     - 358.9 ps
     - 335.3 ps
   * - core_clk skew at SS
     - 95.8 ps
     - 90.5 ps
     - 66.5 ps
   * - setup WNS, func, SS / TT / FF
     - +10.7 / +250.2 / +326.7 ps
     - +17.4 / +251.0 / +328.9 ps
     - +17.5 / +251.0 / +329.3 ps
   * - hold WNS, func and shift, SS / TT / FF
     - +30.4 / +15.3 / +6.4 ps
     - +26.3 / +11.2 / +2.7 ps
     - +26.2 / +11.1 / +2.7 ps
   * - sign-off
     - PASS, 30 checks
     - PASS, 30 checks
     - PASS, 30 checks

The sign-off of this database was recorded:

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS whistler_lss_eco: 30 passed; not applicable: antenna, levels, faults, record

The own ECO checks pass on it too: ``scripts/check_banned.tcl`` (no banned instance),
``scripts/check_floorplan.tcl`` and ``scripts/check_targets.tcl``. The worst hold slack is +2.7 ps
at FF, as in run r13, on the scan path from ``root_taps[16183]`` to ``root_taps[16186]/SI``, which
this run did not touch. IR drop reads 1.649% on VDD and
1.525% on VSS, power 49.9 mW, and ``scripts/power_map.py`` still gives 7.40 mW at the busiest
bump against about 2.7 mW. ``make views`` wrote the hand-off views from this database. Not run: a
clean-checkout ``make signoff``, and the long-primitive precision check, since the ECO changes no
RTL. Slack, power and IR drop rest on the macros' typical-only views and are estimates.
