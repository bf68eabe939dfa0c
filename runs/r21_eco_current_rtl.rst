r21: the kit-update ECO of the current RTL
==========================================

Run r21 took the frozen database of run r19 (the two-lane cone frame of commit 441416c) through the
kit-update ECO to GDS, views and sign-off on the updated kit. It is ``make -k -j2 signoff-eco
THREADS=8 "SIGNOFF_ARGS=-j 4 --record"`` in run r19's build folder, in a checkout of commit d6e5ee7,
whose flow, constraints and RTL are those of commit c119b10 that run r19 built. Make found every
stage of the frozen flow up to date by the content of its inputs and ran only the ECO. The figures
below are from the logs and the sign-off report of this build folder.

ECO stages
----------

The frozen database on the updated kit (``make eco-before``) gave run r19's table again: setup at SS
in ``func`` -10.4 ps on 13 endpoints, +269.9 ps at TT and +347.9 ps at FF, hold +36.2 / +21.3 /
+11.3 ps, shift setup +4.78 ns or better.

The route repair stage repeated the figures of run r19's first attempt:

::

    Kit update: 5078 banned instances replaced
    Clock trim: u_prim_stage.end_credit_q[0]$_SDFF_PP0_/CLK moved from clknet_leaf_31_prim_clk to clknet_leaf_33_prim_clk, whose driver is 23.8 um away
    Clock trim: u_prim_stage.end_credit_q[2]$_SDFF_PP1_/CLK moved from clknet_leaf_31_prim_clk to clknet_leaf_33_prim_clk, whose driver is 25.1 um away
    [INFO RSZ-0040] Inserted 761 buffers.
    [INFO RSZ-0032] Inserted 134 hold buffers.
    Route repair: 2014 cells added, 0 removed, 5596 resized, 2816 moved, 83425 nets routed again, 0 DRC markers
    wns max -5.01
    worst slack min 5.65

Detailed routing went from 27,801 violations to 0 in five iterations (27,801, 4,710, 3,655, 110,
0) in 2 hours 8 minutes, and the stage ended at 09:51. The route fix stage of commit 77bb050 made
the changes that it had made by hand in run r19's first attempt: three registers one drive larger
for slew, two drivers to SLVT for slew, ``place6006`` and ``_115242_`` to SLVT for setup, and
``clock_trim_015144`` a ``BUFx6f`` in SLVT. With 149 scan-enable nets routed again, detailed
routing took 61 minutes (274, 1, 0 violations), and the stage ended at 11:07:

::

    Route fix: 5 drivers made faster (3 of them larger), 2 cells swapped to SLVT for setup, 1 slew buffers resized, 0 clock nets with a detour routed again, 0 DRC markers
    wns max 0.00
    worst slack max 6.38
    worst slack min 5.78

GDS was written at 11:11 and the views at 11:14.

Sign-off
--------

The first sign-off started at 11:15 and stopped with the session after its ``macros`` check, at 33
minutes. ``make signoff-eco`` was run again in the next session. It wrote the views and the frozen
database's timing on the updated kit again (the same figures), and its sign-off ran from 16:33 to
17:36:

::

    PASS  slack        42 of 42 items passed, 1020 s
    PASS  ir           2 of 2 items passed, 2344 s
    FAIL  clocks       14 of 16 items passed, 2381 s
            fail slew/func/TT: 66.904 ps (at most 60), u_prim_stage.end_credit_q[0]$_SDFF_PP0_/CLK; 2 of 6378 pins over
            fail slew/shift/TT: 66.904 ps (at most 60), u_prim_stage.end_credit_q[0]$_SDFF_PP0_/CLK; 2 of 6378 pins over
    PASS  drc          3 of 3 items passed, 3513 s
    PASS  mutants      2 of 2 items passed, 3816 s
    figures: ... synth_cells=73663 die_area_um2=28442 ... power_mw=54.86 period_ns=1.25
             setup_slack_ns=0.006381 hold_slack_ns=0.005777 ...
    SIGNOFF FAIL whistler_lss_eco (not signed off): 29 passed; failed: clocks; not applicable: antenna, levels, faults, record

Every other check passed. From the sign-off report:

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - setup, ``func``
     - +6.4 ps
     - +262.4 ps
     - +325.2 ps
   * - hold, ``func`` and ``shift``
     - +35.2 ps
     - +20.2 ps
     - +5.8 ps
   * - setup, ``shift``
     - +4.76 ns
     - +4.82 ns
     - +4.85 ns
   * - data slew, worst
     - 316.8 ps
     - 288.6 ps
     - 297.3 ps
   * - core_clk port skew, mean arrival
     - 26.5 ps, 305.0 ps
     - 19.7 ps, 228.6 ps
     - 20.7 ps, 186.9 ps
   * - axi_clk port skew, mean arrival
     - 8.8 ps, 291.9 ps
     - 5.7 ps, 217.8 ps
     - 4.1 ps, 177.1 ps

Static IR drop is 1.770% on VDD and 1.531% on VSS, both at the tag macro. Power on the workload is
54.86 mW at TT. The deck's 258 rules, LVS (7 of 7), routing (0 violations) and the goals (interval
15, latency 64, die 28,442 um2) pass. These slack, power and IR-drop figures rest on the macros'
typical-only views and are estimates. The sign-off's ``--record`` figures were not committed, since
the run did not sign off, and ``runs/signoff.csv`` keeps release 1.0's ECO figures.

The own checks after it: ``scripts/check_banned.tcl`` found no banned cell, ``check_floorplan.tcl``
passed (routed utilisation 59.30%), and ``check_targets.tcl`` passed: core_clk 335.9 ps insertion
and 70.0 ps skew at SS, axi_clk 292.8 ps and 9.7 ps, 82,186 cells, 14.85% SLVT. The power map failed
at 7.53 mW at the busiest VDD bump (185.2, 28.9 um, over the any-hit pair), against about 2.7 mW.

The miss
--------

Both clock pins over the limit are the two registers that the route repair stage moved to a nearer
leaf. Its clock-pin rule judges a move on the distance to the leaf's driver alone, and the nearer
driver was still 23.8 um away. On the sign-off database those two pins read 74.4 ps at SS and 66.9
ps at TT, while the leaf's ``BUFx8`` in SLVT drives its output at 27 ps and every other register
pin of the leaf is under 30 ps, so the wire sets it. No other register clock pin was over 55 ps at
SS. The two registers had 319 ps of setup slack through their outputs and 35.5 ps of hold at their
inputs.

The route fix stage now places a register whose clock pin is over the route repair stage's limit
(55 ps at SS) beside its leaf driver and routes its nets again (commit a2e19bf). Run on this route
repair database up to the legalisation, the step put the two registers at (129.33, 64.53) and
(129.33, 59.67) um, about 3 um from the driver at (130.30, 61.83) um, with a largest legalisation
displacement of 4.7 um. The route repair stage itself was left as it is, since changing it means
routing the whole ECO again. The ECO with that route fix is run r22.

Test-mode reset
---------------

The lockstep probe of run r19 (not committed) was traced: with ``test_mode`` high a core reset
that covers one ``clk`` edge, while a primitive transfer is in flight, lets that transfer issue
after the reset. The datapath control, already out of reset, restarts its interval phase on it,
while the primitive stage's slot counter restarts one cycle later from its registered reset, and
every later test issues in slot 1. In function mode the reset synchroniser holds the core reset for
two edges, so this cannot occur there. The interface specification now asks for a core reset in
test mode to cover two ``clk`` edges (commit fe4fd9b).
