Releases
========

Whistler-LSS has been released twice. Each release is one commit that carries the frozen design on
the stock ASAP7 kit and a kit-update ECO of that design on the updated kit, and each was built and
taken through sign-off from one clean checkout into an empty build folder. Release 1.1 is the
current one, and release 1.2 is in preparation.
Slack, power and IR-drop figures on this page rest on the macros' typical-only views and are
estimates. The specification's limits are in :doc:`spec`, and every run named here has a record in
:doc:`../runs/index`.

Kit update
----------

The updated kit is derived into the build folder by ``scripts/kit_update.py`` (``make
kit-update``). It marks 93 banned cells in each corner ``dont_use``: the weak inverters and
buffers and the four-input AOI and OAI gates in every threshold voltage, and the 33 SLVT
sequential cells. It also raises the capacitance of M1 to M7 by 10% in the layer RC and in the
extraction rules.

Frozen database on the updated kit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-before`` times the frozen database on the updated kit in six sessions. The frozen
database of the release 1.1 RTL (built in run r19, the same as run r18's) gives the table below,
and run r23 gave it again.

.. list-table:: Frozen database of release 1.1 on the updated kit, runs r19 and r23
   :header-rows: 1

   * - mode
     - setup WNS, SS / TT / FF
     - hold WNS, SS / TT / FF
   * - ``func``
     - -10.4 ps (13 endpoints) / +269.9 ps / +347.9 ps
     - +36.2 / +21.3 / +11.3 ps
   * - ``shift``
     - +4.78 / +4.83 / +4.85 ns
     - +36.2 / +21.3 / +11.3 ps

That database holds 5,078 banned instances (4,003 weak inverters and buffers and 1,075
four-input AOI and OAI gates) and no SLVT register. The ECO of release 1.0 started from the
frozen database of run r10 instead, which read -12.6 ps on 2 endpoints in ``func`` at SS and held
4,840 banned instances (runs r11 and r15).

ECO stages
~~~~~~~~~~

``make eco`` takes a copy of the frozen database through two stages into
``build/whistler_lss_eco/``.

The route repair stage replaces every banned instance and takes up every signal wire. It then
routes the block again globally, repairs on those global routes with the margins of the
global-route stage, and routes every net again in detail. Where a clock pin is too slow, the stage
first moves it to a nearer leaf of the same clock gate and buffers only the pins that are left
over.

The route fix stage works on the extraction of the repaired database. For release 1.0 it swapped
the two drivers still over the slew limit to their SLVT twins, made the two slew buffers in front of
the latest registers faster (``BUFx6f`` in SLVT), and routed again one clock net that the new global
route had sent on a detour. On the release 1.1 RTL the route repair left -5.0 ps at SS (runs r19
and r21). The route fix stage therefore also swaps the slowest stage of the worst path to its SLVT
twin until the path meets the 5 ps margin of the flow, and gives a register over the slew limit the
next drive strength in its threshold voltage. After run r21 it also places a register whose clock
pin is over 55 ps at SS beside its leaf driver (commit a2e19bf), because the route repair had moved
two registers to a leaf 23.8 um from its driver.

.. list-table:: ECO runs
   :header-rows: 1

   * - run
     - change
     - result on the updated kit
   * - :doc:`../runs/r12_kit_update_eco`
     - route repair in one run, route fix by SLVT swaps
     - +10.7 ps at SS, ``SIGNOFF PASS`` with 30 checks, core_clk insertion over its target in
       ``scripts/check_targets.tcl``
   * - :doc:`../runs/r13_eco_clock_leaf_move`
     - slow clock pins moved to a nearer leaf
     - +17.4 ps, ``SIGNOFF PASS``, core_clk insertion 358.9 ps at SS against 350 ps
   * - :doc:`../runs/r14_eco_late_slew_buffers`
     - the two late slew buffers made faster
     - +17.5 ps, ``SIGNOFF PASS``, clock targets met (the ECO of release 1.0)
   * - :doc:`../runs/r21_eco_current_rtl`
     - the ECO of the release 1.1 RTL, with the worst path swapped to SLVT
     - +6.4 ps, ``SIGNOFF FAIL`` on the clock-pin slew of 2 registers (66.9 ps at TT against
       60 ps)
   * - :doc:`../runs/r22_eco_clock_pin_move`
     - far registers placed beside their clock driver
     - +6.5 ps, ``SIGNOFF PASS`` with 30 checks, worst clock pin 45.6 ps at TT
   * - :doc:`../runs/r23_release_1_1`
     - run r22's ECO rebuilt from a clean checkout of release 1.1
     - the same figures as run r22 (the ECO of release 1.1)

Release 1.1
-----------

Release 1.1 is commit cf89385. It holds the RTL frozen from commit 441416c, where the two lanes
solve the cone around the axis point nearest the ray (after :doc:`../runs/r16_cone_closest_point`),
its frozen design on the stock kit, and its kit-update ECO on the updated kit. The release commit
also takes the per-bump power figure out of the specification (finding 22 of
:doc:`design_review`), so the power map is data for the chip and no longer a limit.

Run r23 built and signed off both databases in one clean checkout of that commit, into an empty
build folder and with an empty home. ``make -j3 -k signoff THREADS=8 "SIGNOFF_ARGS=-j 4
--record"`` ran from 03:43 to 08:22 (4 hours 39 minutes) and returned 0, and the release runs
followed in the same checkout:

.. list-table:: Sign-off of release 1.1, run r23
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``signoff run ... --release``
   * - frozen design, stock kit (``signoff/whistler_lss.toml``)
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 30 checks
   * - kit-update ECO, updated kit (``signoff/whistler_lss_eco.toml``)
     - ``SIGNOFF PASS``, 30 checks
     - ``SIGNOFF PASS``, 31 checks

Every project check that ``make signoff`` runs after ``signoff`` passed on both databases:

.. list-table:: Project checks of release 1.1, run r23
   :header-rows: 1

   * - check
     - frozen design
     - kit-update ECO
   * - ``scripts/xprop_reset.sh``
     - pass, 540 cycles
     - not run on the ECO
   * - ``model/check_precision.py``
     - pass, 0 violations and 0 wrong verdicts of 1,680
     - not run on the ECO
   * - ``scripts/scan_shift_sim.sh``
     - pass, 16 of 16 chains
     - not run on the ECO
   * - ``scripts/check_banned.tcl``
     - not run on the frozen design
     - pass, 0 banned instances
   * - ``scripts/check_targets.tcl``
     - pass
     - pass on the updated kit
   * - ``scripts/check_floorplan.tcl``
     - pass
     - pass
   * - ``scripts/power_map.py``
     - pass (``doc/power_map_frozen.csv``)
     - pass (``doc/power_map_eco.csv``)

``signoff/pending`` is empty at the release commit, so release 1.1 is signed off. The commits that
follow it up to the record of run r23 add documents, run records, the power maps of run r23, and
the lockstep runs with their ``make lockstep`` target. None of them changes the RTL, the bench, a
stage of the flow or a sign-off configuration.

.. list-table:: Results of release 1.1, run r23
   :header-rows: 1

   * - target
     - frozen design, stock kit (as runs r18 and r19)
     - kit-update ECO, updated kit (as run r22)
   * - test interval, two lanes
     - 15.00 (window cycles over ``TESTS``, bench ``test=workload``)
     - 15.00
   * - acceptance to update, uncontended
     - 64 cycles at the worst of 45 arrival phases (50 to 64, bench ``test=latency``)
     - 64 cycles
   * - setup, ``func``, SS / TT / FF
     - +12.1 / +282.1 / +355.9 ps
     - +6.5 / +262.7 / +325.0 ps
   * - hold, ``func`` and ``shift``, SS / TT / FF
     - +36.1 / +21.2 / +9.8 ps
     - +35.2 / +20.1 / +5.7 ps
   * - setup, ``shift``, SS
     - +4.79 ns (``scan_en`` timed as an input)
     - +4.76 ns
   * - power on the workload
     - 54.0 mW
     - 54.9 mW
   * - static IR drop
     - VDD 1.767%, VSS 1.528% (at the tag macro)
     - VDD 1.770%, VSS 1.531% (at the tag macro)
   * - power map by bump
     - 39 bumps, busiest VDD bump 7.51 mW (10.74 mA) at 185.2, 28.9 um, busiest VSS bump
       4.45 mW (6.35 mA)
     - 39 bumps, busiest VDD bump 7.53 mW (10.75 mA) at the same place, busiest VSS bump
       4.46 mW (6.38 mA)
   * - clock-pin slew at TT
     - 46.4 ps
     - 45.6 ps (66.9 ps on 2 pins in run r21)
   * - core_clk insertion and skew, SS
     - 319.4 ps, 62.6 ps
     - 335.6 ps, 69.8 ps
   * - axi_clk insertion and skew, SS
     - 286.6 ps, 9.4 ps
     - 292.8 ps, 9.7 ps
   * - port skew, core_clk, SS
     - 45.5 ps against 62.5 ps
     - 26.4 ps against 62.5 ps
   * - data slew and capacitance
     - 286.8 ps worst, 0 pins over
     - 317.3 ps worst at SS, 0 pins over
   * - DRC, LVS, routing
     - clean (258 deck rules, LVS 7 of 7, 0 router violations)
     - clean (258 deck rules, LVS 7 of 7, 0 router violations)
   * - cells
     - 73,663 synthesised, 80,172 routed standard cells
     - 82,186 routed standard cells
   * - outline
     - core 203.31 x 135.54 um, die 206.55 x 137.70 um (28,442 um2)
     - as the frozen design
   * - utilisation
     - 54.52% at the start (taps included), 58.54% routed
     - 59.30% routed
   * - SLVT share
     - 14.57%
     - 14.85%
   * - banned by the kit update
     - 5,078 (4,003 weak inverters and buffers, 1,075 four-input AOI and OAI)
     - 0 (``scripts/check_banned.tcl``)
   * - reciprocal and square root
     - at most 0.88 ulp (reciprocal) and 0.75 ulp (reciprocal square root), 0 failures
       (``model/recip_prove.sh``, commit 3338709)
     - the same unit
   * - precision, segments 1 to 8,192 radii long
     - 0 wrong of 1,680, worst error 0.0011 radii
     - the same RTL as the frozen design
   * - mutants
     - 28 of 30, 17 of 20 in control. The 5 survivors are undecided by the proof and equal to
       the RTL in lockstep runs of 1,000,000 cycles (``tests/lockstep``, commit ed7d126).
     - 28 of 30, 17 of 20, the same survivors
   * - coverage
     - 99.84% of lines, 99.66% of branches
     - 99.84% of lines, 99.66% of branches
   * - scan
     - 16 chains of 397 or 398 flops, 9 lockup latches, all 16 shift
       (``scripts/scan_shift_sim.sh``)
     - 16 chains (floorplan check)

The chip receives the views that ``make views`` wrote in run r23 from the ECO database of release
1.1. They are the GDS, the LEF, Liberty at SS and FF on the updated kit (each written in a
session of its own), the netlist, the SPEF, the SDC of each mode and the scan chain list, as
:doc:`integration` lists them.

Release 1.0
-----------

Release 1.0 is commit 7e5c568, with the RTL frozen at commit 26bb24c. It holds the frozen design of
runs r10 and r15 on the stock kit and the kit-update ECO of runs r14 and r15 on the updated kit,
whose views were handed off. Run r15 ran ``make -j3 -k signoff`` in a clean checkout of that
commit, and the release runs followed in the same checkout:

.. list-table:: Sign-off of release 1.0, run r15
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``signoff run ... --release``
   * - frozen design, stock kit (``signoff/whistler_lss.toml``)
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 30 checks
   * - kit-update ECO, updated kit (``signoff/whistler_lss_eco.toml``)
     - ``SIGNOFF PASS``, 30 checks
     - ``SIGNOFF PASS``, 31 checks, the record included

Three project checks failed in that run, and make returned 2. They were the rows of
``signoff/pending`` at the release, so release 1.0 was released with those misses and the block was
not signed off by it.

.. list-table:: Misses of release 1.0, run r15
   :header-rows: 1

   * - check
     - result
   * - ``model/check_precision.py --aspect``, frozen design
     - 28 wrong verdicts of 1,680, worst 5.107 radii (cone, 8,192 radii)
   * - ``scripts/power_map.py``, frozen design
     - 7.35 mW at the busiest bump against 2.7 mW
   * - ``scripts/power_map.py``, kit-update ECO
     - 7.40 mW at the busiest bump against 2.7 mW

Release 1.1 closed both. The RTL change of commit 441416c fixed the precision of long primitives,
and the per-bump figure is no longer a limit.

The results of release 1.0 below are those of its kit-update ECO database (run r14, rebuilt in run
r15). The bench, precision, mutant and coverage rows were measured on the release RTL.

.. list-table:: Results of release 1.0, kit-update ECO on the updated kit, runs r14 and r15
   :header-rows: 1

   * - target
     - result
   * - test interval, two lanes
     - 15.00
   * - acceptance to update, uncontended
     - 61 cycles
   * - setup, ``func``, SS / TT / FF
     - +17.5 / +251.0 / +329.3 ps
   * - hold, ``func`` and ``shift``, SS / TT / FF
     - +26.2 / +11.1 / +2.7 ps
   * - setup, ``shift``, SS
     - +4.68 ns
   * - power on the workload
     - 49.9 mW
   * - static IR drop
     - VDD 1.649%, VSS 1.525%
   * - power map by bump
     - 7.40 mW at the busiest VDD bump
   * - clock-pin slew at TT
     - 53.0 ps
   * - core_clk insertion and skew, SS
     - 335.3 ps, 66.5 ps
   * - axi_clk insertion and skew, SS
     - 314.9 ps, 10.8 ps
   * - port skew, core_clk, SS
     - 35.8 ps against 62.5 ps
   * - data slew and capacitance
     - 308.7 ps worst, 0 pins over
   * - DRC, LVS, routing
     - clean (258 deck rules, LVS 7 of 7, 0 router violations)
   * - cells
     - 79,433 routed standard cells
   * - outline
     - core 201.69 x 134.46 um, die 204.93 x 136.62 um (27,998 um2)
   * - utilisation
     - 58.68% routed
   * - SLVT share
     - 15.38%
   * - banned by the kit update
     - 0 (``scripts/check_banned.tcl``)
   * - reciprocal and square root
     - the same unit as release 1.1
   * - precision, segments 1 to 8,192 radii long
     - 28 wrong of 1,680 from 2,048 radii on, all in the cone
   * - mutants
     - 27 of 30, 18 of 20 in control
   * - coverage
     - pass
   * - scan
     - chains unchanged (floorplan check)

Release 1.2, in preparation
---------------------------

Release 1.2 changes the RTL once: the hit record's end-marker queue holds two markers for every
test issued while a marker waits (10 entries at two lanes, 4 before), so that two end markers after
every test keep one test per interval (:doc:`../runs/r25_end_marker_queue`). Its frozen design is
laid out again on the stock kit in release 1.1's outline, and the kit-update ECO and the power ECO
(:doc:`spec`, macro clock gates) follow on it.

Run r26 built the frozen design from one clean checkout and signed it off (``SIGNOFF PASS``, 29
checks), with the starting utilisation at 55.51% against 54% +-1 as its one listed miss. Its
kit-update ECO stopped in the global route after the swaps, and ``flow/route_repair.tcl`` was
changed for it (:doc:`../runs/r26_release_1_2`), so the release run is to be made again.

Run r27 made it from one clean checkout of commit ad6b9e2 (:doc:`../runs/r27_release_1_2`). The
frozen design repeated run r26's figures, and the kit-update ECO signed off on the updated kit
(``SIGNOFF PASS``, 30 checks, setup +4.8 ps and hold +4.2 ps at their worst corners, 55.3 mW, IR
drop 1.776% and 1.535%). Its project checks miss two targets, both listed in ``signoff/pending``:
the starting utilisation of 55.51%, and 85,118 routed standard cells against the project's 83,600,
since the ECO adds 2,526 cells to a frozen design of 82,592. The power ECO routed clean, but its
ray gates put the ray macros' clock pins at 353.9 and 350.5 ps against 350 ps, so commit c320e9d
took them out of its patch.

Run r28 built the power ECO without the ray gates on run r27's kit-update ECO
(:doc:`../runs/r28_power_eco_release_1_2`): 6 gates for 8 macro clock pins, 4 buffers removed, 0
DRC markers. It signed off on the updated kit (``SIGNOFF PASS``, 31 checks, setup +4.8 ps and hold
+4.1 ps at their worst corners, 45.24 mW against 46, IR drop 0.741% and 0.634%) and carries the
cell count over the project's check by 2 (85,120). The ``--release`` runs of the frozen design, the
kit-update ECO and the power ECO then passed (``SIGNOFF PASS``, 30, 31 and 32 checks). Release 1.2
stays unsigned while the project's checks miss the starting utilisation and the cell count.

Time of the whole sign-off
--------------------------

``make -j3 -k signoff`` builds every database to GDS and signs each off, so its time depends on the
machine:

.. list-table::
   :header-rows: 1

   * - run
     - machine
     - time
   * - :doc:`../runs/r15_clean_checkout_signoff` (release 1.0)
     - 8 threads
     - 5 hours 37 minutes
   * - :doc:`../runs/r19_clean_rebuild` and :doc:`../runs/r21_eco_current_rtl`
     - 2.0 GHz processors
     - about 11 hours, of which about 6 for the frozen design and about 5 for the ECO (route
       repair and route fix about 4, sign-off about 1)
   * - :doc:`../runs/r23_release_1_1` (release 1.1)
     - 15 cores, 47 GB
     - 4 hours 39 minutes
