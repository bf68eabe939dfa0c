r22: the ECO with registers moved beside their clock driver
===========================================================

Run r22 is run r21's ECO from the route fix stage on, with the route fix of commit a2e19bf, which
places a register whose clock pin is over 55 ps of slew at SS beside its leaf driver. It is ``make
-k -j2 signoff-eco THREADS=8 "SIGNOFF_ARGS=-j 4 --record"`` in run r21's build folder, in a checkout
of commit a2e19bf. Make found every stage up to the route repair up to date by the content of its
inputs and reran the route fix, finish, GDS, views and the sign-off.

The route fix stage made run r21's changes and moved the two registers:

::

    Route fix: u_prim_stage.end_credit_q\[0\]$_SDFF_PP0_ moved from (106.49, 61.83) to beside its clock driver clkbuf_leaf_33_prim_clk at (130.30, 61.83), its clock pin at 74.5 ps
    Route fix: u_prim_stage.end_credit_q\[2\]$_SDFF_PP1_ moved from (106.87, 63.45) to beside its clock driver clkbuf_leaf_33_prim_clk at (130.30, 61.83), its clock pin at 74.5 ps
    Route fix: 5 drivers made faster (3 of them larger), 2 cells swapped to SLVT for setup, 1 slew buffers resized, 0 clock nets with a detour routed again, 2 registers moved beside their clock driver, 0 DRC markers
    Route fix: 0 register clock pins over 55.0 ps at SS
    wns max 0.00
    worst slack max 6.45
    worst slack min 5.74

Detailed routing of the stage went 4,084, 578, 299 and 0 violations. The sign-off ended at 21:22 with:

::

    PASS  clocks       16 of 16 items passed, 2445 s
    figures: ... synth_cells=73663 die_area_um2=28442 ... power_mw=54.854 period_ns=1.25
             setup_slack_ns=0.00645 hold_slack_ns=0.005745 ...
    SIGNOFF PASS whistler_lss_eco: 30 passed; not applicable: antenna, levels, faults, record

The worst clock-pin slew at TT is now 45.6 ps (a register of the reciprocal stage's operand
select). From the sign-off report: setup +6.5 / +262.7 / +325.0 ps at SS / TT / FF in ``func``,
+4.76 ns in ``shift`` at SS; hold +35.2 / +20.1 / +5.7 ps; IR drop 1.770% on VDD and 1.531% on VSS;
worst data slew 317.3 ps at SS with 0 pins over; power 54.85 mW; the deck's 258 rules, LVS 7 of 7
and 0 router violations. The port means are 304.8 / 228.5 / 186.8 ps for core_clk and 291.9 ps at
SS for axi_clk. Its ``--record`` figures are ``runs/signoff.csv``'s ECO rows. These slack, power and
IR-drop figures rest on the macros' typical-only views and are estimates.

The own checks after it: ``scripts/check_banned.tcl`` found no banned cell, ``check_floorplan.tcl``
passed, and ``check_targets.tcl`` passed: core_clk 335.6 ps insertion and 69.8 ps skew at SS,
axi_clk 292.8 ps and 9.7 ps, 82,186 cells, 14.85% SLVT. The power map failed at 7.53 mW at the
busiest VDD bump, the ``eco_power_map`` row of ``signoff/pending``.
