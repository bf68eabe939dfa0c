r27: release 1.2 from one clean checkout
========================================

Run r27 builds release 1.2 (commit ad6b9e2) from one clean checkout: the RTL with the end-marker
queue of run r25, its frozen design on the stock kit, its kit-update ECO on the updated kit and the
power ECO of ``eco/power/macro_clock_gates.patch`` on top. Against run r26 the commit adds the two
ECO fixes, the closing pass of the incremental global route that may leave congestion
(``flow/route_repair.tcl``) and the SLVT upsizing of the route fix (``flow/route_fix.tcl``).

The run was a ``git clone`` of the project checked out at ad6b9e2 and used by nothing else, with
``build`` linked to an empty folder and an empty home:

::

    env -i PATH=... HOME=(empty) FLOW_HOME=... PYTHON_EXE=... \
        make -j3 -k signoff THREADS=8 "SIGNOFF_ARGS=-j 4 --record"

It started at 04:24 on a 15-core machine with 47 GB. Make printed ``inputs of ... changed`` once
for each stage of each level (21 in all), the first time it built it.

Frozen design
-------------

Every stage gave run r26's figures: placement ``wns max 0.00``, global route with no overflow
(28.99% of the resources used) and ``wns max -52.29``, detailed route from 22,248 to 0 violations in
five iterations, and the route repair with 43 cells added, 82 nets routed again, 0 DRC markers,
``worst slack max 15.19`` and ``worst slack min 9.55``. The frozen sign-off gave run r26's figures
too, so its record left ``runs/signoff.csv`` unchanged:

::

    PASS  slack        42 of 42 items passed, 588 s
    PASS  ir           2 of 2 items passed, 1216 s
    PASS  mutants      2 of 2 items passed, 1848 s
    figures: ... synth_cells=75877 die_area_um2=28442 core_area_um2=27557 cell_area_um2=10446 ...
             power_mw=54.421 period_ns=1.25 setup_slack_ns=0.015192 hold_slack_ns=0.010995 ...
    SIGNOFF PASS whistler_lss: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks gave ``XPROP PASS: 540 cycles checked``, 0 wrong verdicts of 1,680 in the precision
check (worst error 0.001099 radii), ``scan_shift: 16 passed, 0 failed`` and the power map of 39
bumps with run r26's busiest bumps (VDD 10.813 mA, 7.57 mW at 185.2, 28.9 um, VSS 6.397 mA, 4.48
mW at 4.6, 48.9 um). ``check_floorplan.tcl`` passed every item but the starting utilisation, which
it lists from ``signoff/pending``, and ``check_targets.tcl`` failed on the same item:

::

    FAIL starting utilisation: 55.51% (54% within 1 point)

The frozen database on the updated kit (``make eco-before``) read run r26's table:

::

    mode   corner  setup WNS    setup TNS violators   hold WNS     hold TNS violators   slew    cap
    func   SS          -13.4        -84.9       19       36.3          0.0        0      1      0
    func   TT          221.0          0.0        0       22.9          0.0        0      0      0
    func   FF          309.1          0.0        0       12.1          0.0        0      0      0
    shift  SS         4692.8          0.0        0       36.3          0.0        0      1      0
    shift  TT         4762.5          0.0        0       22.9          0.0        0      0      0
    shift  FF         4801.7          0.0        0       12.1          0.0        0      0      0

Kit-update ECO
--------------

The route repair replaced the 5,362 banned instances, and with the closing pass allowed to leave
congestion, the full global route after it cleared the overflow, as in run r26's trial. The route
fix then made the changes that the trial had begun, and its detailed route went to 0 violations:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1 (run r23)
     - this run
   * - banned instances replaced
     - 5,078
     - 5,362 (3,803 inverters below drive 2 and 1,559 four-input AOI and OAI gates)
   * - route repair
     - 2,014 cells added, 5,596 resized, 2,816 moved, 83,425 nets routed again, 27,801 violations
       to 0 in five iterations, WNS -5.01 ps, hold +5.65 ps
     - 2,526 cells added, 5,778 resized, 3,187 moved, 86,346 nets routed again, 22,218 violations
       to 0 in six iterations (22,218, 4,795, 3,742, 85, 1, 0), 0 DRC markers, ``worst slack max
       -8.00``, ``worst slack min 4.13``
   * - route fix
     - 3 registers upsized, 2 slew and 2 setup swaps to SLVT, 1 clock trim, 2 registers moved,
       WNS +6.45 ps, hold +5.74 ps
     - 4 drivers made faster for slew (two registers to SDFHx2, one buffer and the SLVT AND4x1 of
       run r26 to AND4x2), 13 cells swapped to SLVT on the discriminant unit's first multiply-add,
       2 registers moved beside their clock driver, 2,308 violations to 0 in seven iterations,
       ``worst slack max 4.83``, ``worst slack min 4.16``, ``0 register clock pins over 55.0 ps
       at SS``

The route fix's largest setup swaps, from its log:

::

    Route fix: _129783_ XNOR2x2_ASAP7_75t_R -> XNOR2x2_ASAP7_75t_SL, 77.3 ps of the path to
        u_datapath.u_discriminant.g_fma[0].u_fma.s1_sum[28]$_DFF_P_/D at -8.0 ps
    Route fix: _112284_ AND4x1_ASAP7_75t_SL -> AND4x2_ASAP7_75t_SL for _112300_/A
    Route fix: 4 drivers made faster (3 of them larger), 13 cells swapped to SLVT for setup,
        0 slew buffers resized, 0 clock nets with a detour routed again, 2 registers moved beside
        their clock driver, 0 DRC markers

The ECO sign-off ran from 08:37 to 09:08 and passed. Its record rewrote the ECO rows of
``runs/signoff.csv``:

::

    PASS  frozen       4 of 4 items passed, 250 s
    PASS  slack        42 of 42 items passed, 633 s
    PASS  ir           2 of 2 items passed, 960 s
    PASS  clocks       16 of 16 items passed, 1270 s
    PASS  drc          3 of 3 items passed, 1622 s
    PASS  mutants      2 of 2 items passed, 1839 s
    SIGNOFF PASS whistler_lss_eco: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run r23)
     - this run
   * - setup, ``func``, SS / TT / FF
     - +6.5 / +262.7 / +325.0 ps
     - +4.8 / +231.9 / +322.1 ps
   * - hold, ``func`` and ``shift``, SS / TT / FF
     - +35.2 / +20.1 / +5.7 ps
     - +32.8 / +19.4 / +4.2 ps
   * - setup, ``shift``, SS
     - +4.76 ns
     - +4.70 ns
   * - power on the workload
     - 54.85 mW
     - 55.27 mW
   * - static IR drop, VDD / VSS
     - 1.770% / 1.531%
     - 1.776% / 1.535%, at the tag macro
   * - busiest bumps, VDD / VSS
     - 7.53 / 4.46 mW
     - 7.58 mW (10.83 mA) at 185.2, 28.9 um / 4.50 mW (6.42 mA) at 4.6, 48.9 um
   * - worst data slew, clock-pin slew at TT
     - 317.3 ps, 45.6 ps
     - 316.6 ps at SS (0 pins over 320 ps), 45.1 ps
   * - port skew, core_clk at SS
     - 26.4 ps
     - 13.7 ps (mean 289.0 ps)
   * - core_clk insertion and skew at SS
     - 335.6 ps, 69.8 ps
     - 325.9 ps, 70.0 ps
   * - axi_clk insertion and skew at SS
     - 292.8 ps, 9.7 ps
     - 296.8 ps, 11.3 ps
   * - ports, pins, pin order, outline against the frozen database
     - 0 changes
     - 0 changes (2,526 cells added, 5,787 resized, 3,191 moved)
   * - routed standard cells, SLVT share
     - 82,186, 14.85%
     - **85,118**, 15.36%
   * - routed utilisation
     - 59.30%
     - 60.51%
   * - DRC, LVS
     - 258 deck rules, LVS 7 of 7
     - 258 deck rules, LVS 7 of 7, 0 router violations

The own checks after it gave ``check_banned: PASS, no banned cell``, and ``check_floorplan.tcl``
passed every item but the listed starting utilisation. ``check_targets.tcl`` failed on two items:

::

    FAIL starting utilisation: 55.51% (54% within 1 point)
    FAIL cell count: 85118 standard cells (at most 83600, planned about 76000)

The cell count is new. The frozen design has 82,592 cells, 1,008 under the ceiling of 83,600, and
the ECO adds 2,526: an inverter behind each of the 1,559 four-input AOI and OAI gates that become
AO and OA gates, 830 buffers from the setup repair after the swaps (from ``-36.7`` ps on the global
route's parasitics), 103 hold buffers, 30 slew buffers and 4 clones. In release 1.1 the frozen
design had 80,172 cells and the ECO added 2,014. Both misses come from the larger synthesis of the
mended RTL, and both stand in ``signoff/pending``. ``power_map.py`` wrote the ECO's map of 39 bumps
(``doc/power_map_eco.csv``).

Power ECO
---------

The power ECO started at 08:37 on the kit-update ECO's database, beside the ECO sign-off. It put
the 8 gates in front of the 10 macro clock pins, each fed from the point of its unit's tree that
its rule chose, as in run r24. Its detailed route then needed about 29 GB beside the sign-off's
tools on the 47 GB machine, and the kernel stopped it:

::

    Out of memory: Killed process 21221 (openroad.bin) total-vm:30342940kB, anon-rss:29543272kB
    make: *** [Makefile:361: build/whistler_lss_power/power_eco.odb] Error 137

Make went on with the ECO's own checks and ended with an error at 09:12. The power ECO was started
again alone in the same checkout and build folder at 09:13, with

::

    make -k signoff-power THREADS=8 "SIGNOFF_ARGS=-j 4 --record"

This time it finished at 09:53 with the same feeds: 8 gates added, the 4 macro clock buffers that
gates took the place of removed, 33 nets routed again and 0 DRC markers, with ``worst slack max
5.01`` and ``worst slack min -1.06`` at the flow's corners. Its own report of the macro clock pins
at SS, after extraction, shows the ray macros over the insertion limit:

::

    Power ECO: u_hit_record.u_hit_ram.u_macro/clk at 301.8 ps
    Power ECO: u_prim_stage.u_tag_rf.u_macro/rclk at 305.8 ps
    Power ECO: u_ray_stage.u_ray_ram0.u_macro/clk at 353.9 ps
    Power ECO: u_ray_stage.u_ray_ram1.u_macro/clk at 350.5 ps

The other eight macro pins lie between 287.9 and 305.8 ps. The ray gates can only be fed from
``ray_clk``, the output of the ray stage's own gate, and the earliest feed still moved the ray
macros' pins by +22.6 and +24.1 ps. On release 1.1's kit-update ECO the same feed left them at
319.3 and 316.4 ps (run r24), but this kit-update ECO clocks them about 30 ps later, so they end
3.9 and 0.5 ps past 350 ps. Finding 25 of the design review keeps a ray gate only where its arrival leaves 30 ps under
the insertion limit, so both ray gates must come out of the patch for release 1.2, at a cost of
about 0.3 mW (0.15 mW each in run r24). The power sign-off was started on this database at 09:58
to measure the rest, and had not ended when this record was written.

Release runs
------------

A ``signoff run signoff/whistler_lss.toml --release -j 2 --out build/signoff_release/whistler_lss``
started at 07:31, after the frozen sign-off and beside the ECO's detailed route, as in run r23. Its
routing check's tool was killed for memory (``openroad exited with -9``), so the run was stopped by
hand at 08:00 and gives no verdict. None of the three ``--release`` runs has been made. They need
the machine without a detailed route beside them.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - time
   * - derived kit, synthesis
     - 04:28
     - 4 minutes
   * - floorplan, power grid, scan replacement
     - 04:30
     - 2 minutes
   * - placement, scan stitching
     - 04:45
     - 15 minutes
   * - clock tree and its repair
     - 04:55
     - 10 minutes
   * - global route and repair
     - 05:07
     - 12 minutes
   * - detailed route
     - 06:10
     - 63 minutes
   * - route repair, finish, GDS
     - 06:43
     - 33 minutes
   * - frozen database on the updated kit, six sessions
     - 06:52
     - 9 minutes
   * - frozen sign-off (06:43 to 07:14) and own checks
     - 07:18
     - 35 minutes
   * - ECO route repair, with its detailed route, beside the frozen sign-off
     - 08:05
     - 82 minutes
   * - ECO route fix, finish, GDS
     - 08:37
     - 32 minutes
   * - ECO sign-off (08:37 to 09:08) and own checks
     - 09:12
     - 35 minutes
   * - power ECO beside the ECO sign-off, stopped for memory in its detailed route
     - about 08:56
     - 19 minutes
   * - power ECO again, alone, from 09:13, finish, GDS, views
     - 09:58
     - 45 minutes

What was not run
----------------

The power ECO's sign-off and its project checks, and the ``--release`` runs of the three
configurations, had not been run when this record was written, so release 1.2 is not signed off.
``make -j3 -k signoff`` at commit ad6b9e2 lets the power ECO's detailed route (about 29 GB) run
beside the ECO sign-off, which does not fit in 47 GB. The ``signoff`` target now runs the power
ECO only after the first two levels (a change of the Makefile alone, which no stage reads), and
this run took the same order by hand. The four mutants that
survive were not run in lockstep again, because the RTL has not changed since commit 463df83.
Slack, power and IR-drop figures rest on the macros' typical-only views and are estimates.
