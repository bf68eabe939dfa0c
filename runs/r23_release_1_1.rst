r23: release 1.1 from one clean checkout
========================================

Run r23 builds and signs off release 1.1 (commit cf89385): the current RTL, its frozen design on
the stock kit and its kit-update ECO on the updated kit. That commit takes the per-bump power
figure out of the specification (review finding 22), so the power map is data and no longer a
limit. Since run r22's commit a2e19bf, of the files that make and the sign-off read, only the
power map script and its make targets, ``signoff/pending`` (now empty) and ``runs/signoff.csv``
(run r22's record) changed.

The run was a ``git clone`` of the project checked out at cf89385 and used by nothing else, with
``build`` linked to an empty folder and an empty home:

::

    env -i PATH=... HOME=(empty) FLOW_HOME=... PYTHON_EXE=... \
        make -j3 -k signoff THREADS=8 "SIGNOFF_ARGS=-j 4 --record"

It started at 03:43:02 on a 15-core machine with 47 GB. Make printed ``inputs of ... changed``
once for each stage, the first time it built it, and for no stage a second time.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - time
   * - derived kit, synthesis
     - 03:46:52
     - 4 minutes
   * - floorplan, power grid, scan replacement
     - 03:48:13
     - 1 minute
   * - placement, scan stitching
     - 03:59:52
     - 12 minutes
   * - clock tree and its repair
     - 04:09:31
     - 10 minutes
   * - global route and repair
     - 04:26:54
     - 17 minutes
   * - detailed route
     - 05:19:44
     - 53 minutes
   * - route repair, finish, GDS
     - 05:50:38
     - 31 minutes
   * - frozen sign-off (05:50 to 06:22) and own checks
     - 06:27:16
     - 37 minutes
   * - frozen database on the updated kit, six sessions beside the sign-off
     - 05:59:14
     - 9 minutes
   * - ECO route repair, with its detailed route
     - 07:17:54
     - 87 minutes
   * - ECO route fix, finish, GDS
     - 07:49:53
     - 32 minutes
   * - views
     - 07:52:08
     - 2 minutes
   * - ECO sign-off and own checks
     - 08:21:40
     - 30 minutes

The frozen half (to the frozen sign-off and its own checks) took 2 hours 44 minutes, and the whole
target 4 hours 39 minutes, with make returning 0. The ECO's detailed routing ran beside the frozen
sign-off and the frozen release run, so its time is not a clean figure.

Frozen design
-------------

Every stage repeated runs r18 and r19:

.. list-table::
   :header-rows: 1

   * - stage
     - runs r18 and r19
     - this run
   * - synthesis
     - 73,670 cells, 9,040 um2
     - 73,670 cells, 9,041.48 um2
   * - placement
     - ``wns max -25.67``
     - ``wns max -25.67``
   * - clock tree repair
     - 0 ps after repair
     - ``wns max -36.20`` before, ``wns max 0.00`` after
   * - global route and repair
     - no overflow, ``wns max -52.48`` before repair, 0 after
     - no overflow (27.62% of the resources used), ``wns max -52.48``, ``wns max 0.00``
   * - detailed route
     - 27,972, 4,685, 3,616, 81, 6, 5, 5, 0 violations
     - the same eight iterations
   * - route repair
     - ``wns max -0.37``, 37 cells added, 71 nets routed again
     - 37 cells added, 1 resized, 71 nets routed again, 0 DRC markers, worst slack +12.06 ps
       (setup) and +7.24 ps (hold) at the flow's corners

The frozen sign-off gave run r18's figures, so its record left ``runs/signoff.csv`` unchanged:

::

    PASS  slack        42 of 42 items passed, 659 s
    PASS  ir           2 of 2 items passed, 1217 s
    figures: ... synth_cells=73663 die_area_um2=28442 ... power_mw=53.979 period_ns=1.25
             setup_slack_ns=0.012057 hold_slack_ns=0.009836 ...
    SIGNOFF PASS whistler_lss: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed. ``XPROP PASS: 540 cycles checked``. The precision check found 0
violations and 0 wrong verdicts of 1,680 in the length sweep (worst error 0.001099 radii). All 16
scan chains shifted (397 or 398 flops). ``check_targets.tcl`` read core_clk 319.4 ps insertion and
62.6 ps skew at SS, axi_clk 286.6 ps and 9.4 ps, and 80,172 cells, and ``check_floorplan.tcl``
passed. ``power_map.py`` wrote the map of 39 bumps (``doc/power_map_frozen.csv``). The busiest VDD
bump is at 185.2, 28.9 um with 10.735 mA (7.51 mW), and the busiest VSS bump at 4.6, 48.9 um with
6.354 mA (4.45 mW).

``make eco-before`` timed the frozen database on the updated kit with run r19's table again:

::

    mode   corner  setup WNS    setup TNS violators   hold WNS     hold TNS violators
    func   SS          -10.4        -47.9       13       36.2          0.0        0
    func   TT          269.9          0.0        0       21.3          0.0        0
    func   FF          347.9          0.0        0       11.3          0.0        0
    shift  SS         4782.6          0.0        0       36.2          0.0        0
    shift  TT         4831.4          0.0        0       21.3          0.0        0
    shift  FF         4846.4          0.0        0       11.3          0.0        0

ECO
---

The route repair and the route fix repeated runs r21 and r22:

.. list-table::
   :header-rows: 1

   * - stage
     - runs r21 and r22
     - this run
   * - route repair
     - 5,078 banned instances replaced, 2,014 cells added, 5,596 resized, 2,816 moved, 83,425
       nets routed again, 27,801 violations to 0 in five iterations, WNS -5.01 ps, hold +5.65 ps
     - the same, with the same five iterations (27,801, 4,710, 3,655, 110, 0)
   * - route fix
     - 3 registers upsized, 2 slew and 2 setup swaps to SLVT, 1 clock trim, 2 registers moved
       beside their clock driver, 4,084, 578, 299 and 0 violations, WNS +6.45 ps, hold +5.74 ps
     - the same changes and iterations, ``worst slack max 6.45``, ``worst slack min 5.74``,
       ``0 register clock pins over 55.0 ps at SS``

The ECO sign-off ran from 07:52 to 08:19 and gave run r22's figures, so its record also left
``runs/signoff.csv`` unchanged:

::

    PASS  slack        42 of 42 items passed, 593 s
    PASS  clocks       16 of 16 items passed, 1112 s
    PASS  ir           2 of 2 items passed, 1329 s
    PASS  mutants      2 of 2 items passed, 1623 s
    figures: ... synth_cells=73663 die_area_um2=28442 ... power_mw=54.854 period_ns=1.25
             setup_slack_ns=0.00645 hold_slack_ns=0.005745 ...
    SIGNOFF PASS whistler_lss_eco: 30 passed; not applicable: antenna, levels, faults, record

From its report: setup +6.5 / +262.7 / +325.0 ps at SS / TT / FF in ``func`` and +4.76 ns in
``shift`` at SS, hold +35.2 / +20.1 / +5.7 ps, IR drop 1.770% on VDD and 1.531% on VSS (at the tag
macro), power 54.85 mW, worst data slew 317.3 ps at SS with 0 pins over, worst clock-pin slew
45.6 ps at TT, port skew 26.4 ps at SS, the deck's 258 rules, LVS 7 of 7, 0 router violations,
and 0 changes of ports, pins, pin order or outline against the frozen database. The own checks
after it all passed: ``check_banned: PASS, no banned cell``, ``check_floorplan: all checks
passed``, and ``check_targets.tcl`` with core_clk 335.6 ps insertion and 69.8 ps skew at SS,
axi_clk 292.8 ps and 9.7 ps, 82,186 cells and 14.85% SLVT. ``power_map.py`` wrote the map of 39
bumps (``doc/power_map_eco.csv``), 78.36 mA on each rail, the busiest VDD bump at 185.2, 28.9 um
with 10.751 mA (7.53 mW) and the busiest VSS bump at 4.6, 48.9 um with 6.375 mA (4.46 mW).

Release runs
------------

``signoff run signoff/whistler_lss.toml --release -j 4 --out build/signoff_release/whistler_lss``
ran in the same checkout from 06:27 to 06:59, after the frozen sign-off and beside the ECO's
routing, and gave:

::

    SIGNOFF PASS whistler_lss: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/whistler_lss_eco.toml --release -j 4 --out
build/signoff_release/whistler_lss_eco`` started at 07:55, once make had written the views, and ran
beside the ECO sign-off of ``make signoff`` on the same database. It ended at 08:22 with:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS whistler_lss_eco: 31 passed; not applicable: antenna, levels, faults

Both release runs found nothing open, since ``signoff/pending`` is empty at this commit. The
checkout was still clean after both records and both release runs (``git status`` printed
nothing).

Power map
---------

``scripts/power_map.py`` no longer judges a bump. Its own test, ``tests/power_map_selftest.sh``
(also the first step of ``make ci``), runs it on small current tables in
``tests/cases/power_map``: a good one, one with a line cut short, one in which a bump delivers no
current, and one with a rail's file missing. On the release commit it prints:

::

    ok: case good gives 'busiest VDD bump at 50.0, 11.6 um, 2.000 mA, 1.40 mW'
    ok: case good gives 'busiest VSS bump at 70.0, 11.6 um, 2.500 mA, 1.75 mW'
    ok: case unparsed fails with 'unreadable line 3'
    ok: case dead_bump fails with 'VSS bump at 70.0, 10.0 um has no current'
    ok: case missing fails with 'VSS.current.csv is missing'
    POWER MAP SELFTEST PASS

With the script's test for a bump without current weakened (``amps < 0.0`` for ``amps <= 0.0``,
for one run, then restored), the test failed on the dead bump:

::

    FAIL: case dead_bump exit 0, expected exit 1 and 'VSS bump at 70.0, 10.0 um has no current'
    POWER MAP SELFTEST FAIL

Comparison with runs r18, r19 and r22
-------------------------------------

Every figure of the frozen design equals runs r18's and r19's, and every figure of the ECO equals
run r22's, stage by stage, down to the router's violation count in each iteration. Neither of
those runs kept a checksum of its netlist or DEF, and their build folders were lost with their
machines, so the files themselves could not be compared. For later runs, this run's files have:

::

    frozen  final.v    0e2763338cb788a6dbe0a52b40eb0ff3
    frozen  final.def  c05ecc7ee788b1b467cd73641a1338a5
    ECO     final.v    628b39c891e2c110ba32810ea5d98f50
    ECO     final.def  af3911709be921670799f992babc7298
    ECO     LEF        227d547ab04c2d1f3b55f6f16b29216e
    ECO     Liberty    3bd96e6b76b045d7f13c8e2c2c4c59af (SS), 10259714f2582eae062a7fdefb2cca75 (FF)
    ECO     SDC        7f1143e47406df0d1d6081a915628c64 (func), b58330d65de373c7053ee945ae197f95 (shift)

The GDS and SPEF carry the date of writing, so their checksums differ from run to run.

What was not done
-----------------

Slack, power and IR-drop figures rest on the macros' typical-only views and are estimates. The
lockstep runs of the surviving mutants (:doc:`../doc/model`) ran on commit ed7d126 and not in this
checkout, and they are not part of ``make signoff``. Electromigration of the grid and the bumps is
not judged, since the kit states no current-density rule.
