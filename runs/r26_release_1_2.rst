r26: release 1.2, the mended RTL from one clean checkout (first half)
=====================================================================

Run r26 builds release 1.2 from one clean checkout: the RTL with the end-marker queue of run r25,
laid out again as the frozen design on the stock kit in the outline of release 1.1, then its
kit-update ECO and the power ECO of run r24 on top. The run is split at a level's boundary. This
first half is the frozen design and the kit-update ECO with their sign-offs; the power ECO and its
sign-off come in the second half, in the same checkout and build folder.

The checkout is a clone of the project at commit e0499a2 in a folder of its own, with an empty
build folder and an empty home (``env -i``). It ran

::

    make -j3 -k signoff-frozen signoff-eco THREADS=8 "SIGNOFF_ARGS=-j 4 --record"

from 23:05. While it ran, the checkout was moved to later commits that change only documents, the
floorplan check (``scripts/check_floorplan.tcl``) and ``signoff/pending``, none of which is an input
of a flow stage, so no stage ran twice.

Why again
---------

Run r25 resized the end-marker queue, which changes the RTL of the frozen design, so the block is
laid out again rather than patched. A first attempt laid the mended RTL out on the updated kit
alone (commits be19d09 to 4ee9db2, stopped in the clock tree stage). With the banned cells out of
synthesis, the cells take 9,420 um2, which fills the released core to 55.90% with the taps, and the
506 to 508 rows that 54% needs make a die over the limit of 28,800 um2. The frozen design on the
stock kit, with its kit-update ECO, is the procedure of release 1.1 and keeps the ECO's own
figures comparable, so that procedure was kept (commit e0499a2).

Outline
-------

The core keeps release 1.1's 502 rows (``core_rows``), because the chip holds that outline:

::

    Floorplan: cells 9312.6 um2, macros 5863.2 um2, core 203.310 x 135.540 um (502 rows, 506 at 54%), utilisation 55.07%

The mended RTL synthesises to 75,884 cells and 9,312.6 um2, against 73,670 cells and 9,041.5 um2 in
release 1.1. The queue itself adds about 390 generic gates (0.2% of 195,669), so most of the 271
um2 comes from the mapping: the patched copy of the power ECO, which adds only the 8 gates, maps to
74,172 cells and 9,084.1 um2. With the taps the core is 55.51% full, against the target of 54% +-1,
and the floorplan check lists the miss from ``signoff/pending``. The pins, the die and the macros
equal those of release 1.1: ``flow/floorplan.tcl`` at commit 4b340ed, run in a second clean
checkout, and this run's floorplan give the same 963 lines of pin shapes and macro places, read
from both databases by a short OpenROAD script outside the repository.

Frozen design
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1 (run r23)
     - this run
   * - synthesis
     - 73,670 cells, 9,041.48 um2
     - 75,884 cells, 9,312.64 um2
   * - placement
     - ``wns max -25.67``
     - ``wns max 0.00``
   * - clock tree repair
     - ``wns max -36.20`` before, 0 after
     - ``wns max 0.00`` before and after, hold ``worst slack min -126.95`` before
   * - global route and repair
     - no overflow, ``wns max -52.48``, 0 after
     - no overflow (28.99% of the resources used), ``wns max -52.29``, 0 after
   * - detailed route
     - 27,972 to 0 violations in eight iterations, 53 minutes
     - 29,898, 4,645, 3,763, 144, 0 violations, 55 minutes
   * - route repair
     - 37 cells added, 71 nets routed again, +12.06 ps setup, +7.24 ps hold
     - 43 cells added, 82 nets routed again, 0 DRC markers, ``worst slack max 15.19``,
       ``worst slack min 9.55``

The frozen database on the updated kit (``make eco-before``, six sessions):

::

    mode   corner  setup WNS    setup TNS violators   hold WNS     hold TNS violators   slew    cap
    func   SS          -13.4        -84.9       19       36.3          0.0        0      1      0
    func   TT          221.0          0.0        0       22.9          0.0        0      0      0
    func   FF          309.1          0.0        0       12.1          0.0        0      0      0
    shift  SS         4692.8          0.0        0       36.3          0.0        0      1      0

Release 1.1's frozen database read -10.4 ps on 13 endpoints there.

Frozen sign-off
---------------

The frozen sign-off passed with the release's own figures, so its record rewrote the frozen rows
of ``runs/signoff.csv``:

::

    PASS  bench        15 of 15 items passed, 239 s
    PASS  slack        42 of 42 items passed, 720 s
    PASS  ir           2 of 2 items passed, 1069 s
    PASS  gatesim      24 of 24 items passed, 1361 s
    figures: ... synth_cells=75877 die_area_um2=28442 core_area_um2=27557 cell_area_um2=10446 ...
             power_mw=54.421 period_ns=1.25 setup_slack_ns=0.015192 hold_slack_ns=0.010995 ...
    SIGNOFF PASS whistler_lss: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run r23)
     - this run
   * - setup, ``func``, SS / TT / FF
     - +12.1 / +282.1 / +355.9 ps
     - +15.2 / +233.2 / +318.8 ps
   * - hold, ``func`` and ``shift``, SS / TT / FF
     - +36.1 / +21.2 / +9.8 ps
     - +36.3 / +22.6 / +11.0 ps
   * - setup, ``shift``, SS
     - +4.79 ns
     - +4.70 ns
   * - power on the workload
     - 54.0 mW
     - 54.4 mW
   * - static IR drop, VDD / VSS
     - 1.767% / 1.528%
     - 1.773% / 1.532%, at the tag macro
   * - busiest bumps, VDD / VSS
     - 7.51 / 4.45 mW
     - 7.57 mW (10.81 mA) at 185.2, 28.9 um / 4.48 mW (6.40 mA) at 4.6, 48.9 um
   * - clock-pin slew at TT
     - 46.4 ps
     - 37.1 ps
   * - port skew, core_clk at SS
     - 45.5 ps
     - 13.5 ps (mean 283.9 ps)
   * - worst data slew
     - 286.8 ps
     - 296.1 ps at SS, 0 pins over 320 ps
   * - core_clk insertion and skew at SS
     - 319.4 ps, 62.6 ps
     - 312.1 ps, 57.5 ps (macro pins 278.2 to 294.8 ps)
   * - axi_clk insertion and skew at SS
     - 286.6 ps, 9.4 ps
     - 293.1 ps, 10.4 ps
   * - routed standard cells, SLVT share
     - 80,172, 14.57%
     - 82,592, 15.22%
   * - routed utilisation
     - 58.54%
     - 59.62%
   * - bench
     - 14 runs, interval 15.00, latency 64
     - 15 runs, interval 15.00, latency 64, ``end_markers`` at 15.000 cycles per test
   * - mutants, coverage
     - 28 of 30, 17 of 20, 99.84% and 99.66%
     - 28 of 30, 18 of 20, 99.84% and 99.66%
   * - DRC, LVS
     - 258 deck rules, LVS 7 of 7
     - 258 deck rules, LVS 7 of 7, 0 router violations

Own checks: ``XPROP PASS: 540 cycles checked``, the precision check with 0 violations and 0 wrong
verdicts of 1,680 (worst error 0.001099 radii at 8192 radii), all 16 scan chains shifted (403 or
404 flops), and ``power_map.py`` wrote the map of 39 bumps (``doc/power_map_frozen.csv``).
``check_floorplan.tcl`` passed every item but the starting utilisation, which it lists from
``signoff/pending``, and ``check_targets.tcl`` failed on the same item (55.51%, 54% within 1 point)
and passed the rest, so ``make signoff-frozen`` returned an error. The four mutants that survived
(18, 27, 90 and 98) are among the five of ``tests/lockstep``, and ``make lockstep`` on commit
463df83 found every one equal to the RTL in 1,000,000 cycles and caught the control mutant.

Kit-update ECO
--------------

The ECO's route repair replaced 5,362 banned instances (3,803 weak inverters and buffers and 1,559
four-input AOI and OAI gates, against 5,078 in release 1.1), legalised 6,921 cells and took up every
signal wire. The pass that closes the incremental global route then stopped the stage at 01:58:

::

    Kit update: 5362 banned instances replaced
    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 0%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    make: *** [Makefile:297: build/whistler_lss_eco/route_repair.odb] Error 1

With every wire taken up, that pass has every net to route and few iterations to do it. The full
route that the stage runs next has 50. A scratch copy of the stage (outside make, on this run's
frozen database) with ``-allow_congestion`` on the closing pass reached the full route, which
cleared the overflow in 4 iterations:

::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 4/50
    Total          3515354       1026621           29.20%             0 /  0 /  0

That change is commit b08e272. The scratch copy then ran the rest of the stage and the route fix
on this run's frozen database, outside make, as a trial:

::

    Route repair: 2526 cells added, 0 removed, 5778 resized, 3187 moved, 86346 nets routed again, 0 DRC markers
    wns max -8.00
    worst slack min 4.13

The detailed route went from 29,869 violations to 0 in six iterations. The route fix then stopped
on a slew miss that it had no rule for:

::

    [ERROR FLW-0077] _112284_ (AND4x1_ASAP7_75t_SL) drives _112300_/A over its limit and has no allowed faster cell

Its electrical rule swaps a driver to its SLVT twin, or gives a register the next drive of its own
threshold voltage, and an SLVT gate has neither. Ten pins were over 320 ps, the worst at 347.8 ps.
The rule now gives an SLVT cell the next drive in SLVT as well (``AND4x2_ASAP7_75t_SL`` here),
commit e1b93e4. With it the route fix went on: four drivers fixed for slew, 13 SLVT swaps on
the discriminant unit's first multiply-add from -8.0 ps, and two registers placed beside their clock
drivers (60.3 and 64.2 ps at SS). It changes ``flow/route_repair.tcl``, which the frozen design's
route repair also reads, so the frozen stages from route repair on must run again in the next
release run, with the same result since the frozen design swaps nothing. The kit-update ECO, the
power ECO and their sign-offs did not run in this half.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - time
   * - derived kit, synthesis
     - 23:09
     - 4 minutes
   * - floorplan, power grid, scan replacement
     - 23:10
     - 1 minute
   * - placement, scan stitching
     - 23:22
     - 12 minutes
   * - clock tree and its repair
     - 23:32
     - 10 minutes
   * - global route and repair
     - 23:42
     - 10 minutes
   * - detailed route
     - 00:37
     - 55 minutes
   * - route repair, finish, GDS
     - 01:07
     - 30 minutes
   * - frozen sign-off and own checks
     - 01:48
     - 41 minutes
   * - frozen database on the updated kit, six sessions
     - 01:19
     - 12 minutes
   * - ECO route repair, beside the frozen sign-off, stopped on GRT-0232
     - 01:58
     - 51 minutes

What was not run
----------------

The kit-update ECO of the release run stopped before its repair. The scratch trial is not part of
the release and was not signed off, and its route fix had not finished when this record was
written. The ECO's finish, GDS, views and sign-off, the power ECO and its sign-off, and the
``--release`` runs of all three configurations are left for the next release run, which starts
from an empty build folder at a commit that holds both fixes. Slack, power and IR-drop figures rest on the macros' typical-only views
and are estimates.
