r19: the frozen design rebuilt from a clean checkout on a new machine
=====================================================================

Run r19 was meant to take the kit-update ECO through sign-off on the database of run r18, the
first ECO on the two-lane cone frame. It was made twice.

First attempt
-------------

The first attempt ran in the build folder of run r18. The route repair stage of the ECO replaced
every banned instance and routed every signal net again:

::

    Kit update: 5078 banned instances replaced
    Route repair: 2014 cells added, 0 removed, 5596 resized, 2816 moved, 83425 nets routed again, 0 DRC markers

On the extraction of that routing the worst setup path missed by 5.01 ps at SS (a carry of the
second discriminant multiply-add's first stage), with hold at +5.65 ps. The route fix stage of
that time swapped only drivers over the slew limit, so two steps were added (commit 77bb050). A
register over the slew limit now gets the next drive of its own threshold voltage, because its
SLVT twin is banned, and while the worst path is short of the flow's 5 ps margin its slowest stage
is swapped to its SLVT twin. Run by hand on the route repair database, the stage upsized 3
registers, swapped 2 drivers to SLVT for slew and made 2 setup swaps (``place6006``, a ``BUFx2``
from LVT to SLVT, and ``_115242_``, an ``XNOR2x2`` from RVT to SLVT), and made the clock trim
``clock_trim_015144`` a ``BUFx6f`` in SLVT. WNS at SS went from -5.01 to +5.55 ps, with hold at
+5.65 ps.

The make run of the route fix stage was in detailed routing (4,035 violations after 20 minutes)
when the machine was replaced, and its build folder and logs were lost. The figures above were
copied from the logs while the attempt ran. No later stage of the ECO ran.

Second attempt
--------------

The second attempt was ``make -k -j3 signoff THREADS=8 "SIGNOFF_ARGS=-j 4 --record"`` in a clean
checkout of commit c119b10, into an empty build folder and with an empty home, on the new machine.
It started at 00:03. Every stage of the frozen flow repeated run r18:

.. list-table::
   :header-rows: 1

   * - stage
     - run r18
     - this run
     - time here
   * - synthesis
     - 73,670 cells, 9,040 um2
     - 73,670 cells, 9,040 um2
     - 6 minutes
   * - placement
     - ``wns max -25.67``
     - ``wns max -25.67``
     - 19 minutes
   * - global route and repair
     - no overflow, -52.5 ps before repair, 0 after
     - no overflow, ``wns max -52.48`` before repair, ``wns max 0.00`` after
     - 35 minutes
   * - detailed route
     - 27,972 violations to 0 in eight iterations, 80 minutes
     - the same eight iterations (27,972, 4,685, 3,616, 81, 6, 5, 5, 0)
     - 129 minutes
   * - route repair
     - ``wns max -0.37``, 37 cells added, 71 nets routed again
     - ``wns max -0.37``, 37 cells added, 71 nets routed again
     - 58 minutes

The flow reached GDS at 04:37, in 4 hours 34 minutes. This machine's processors run at 2.0 GHz,
and detailed routing took 1.6 times as long as in run r18. At that rate the ECO needs about three
and a half hours more after the frozen flow, and its sign-off about one, so one ``make signoff``
from a clean checkout takes about nine hours here. That did not fit in the time left, so the
ECO's route repair was stopped when make started it at 04:37, to leave the machine to the frozen
sign-off, and the ECO was not built in this attempt.

``make eco-before`` timed the frozen database on the updated kit in six sessions beside the
sign-off. Setup at SS in ``func`` now misses by 10.4 ps on 13 endpoints (12.6 ps on 2 in run r10's
database), and hold is met everywhere:

::

    mode   corner  setup WNS    setup TNS violators   hold WNS     hold TNS violators
    func   SS          -10.4        -47.9       13       36.2          0.0        0
    func   TT          269.9          0.0        0       21.3          0.0        0
    func   FF          347.9          0.0        0       11.3          0.0        0
    shift  SS         4782.6          0.0        0       36.2          0.0        0
    shift  TT         4831.4          0.0        0       21.3          0.0        0
    shift  FF         4846.4          0.0        0       11.3          0.0        0

Frozen sign-off
---------------

The sign-off command started at 04:37 and ended at 05:36 with the figures of run r18, so its
record left ``runs/signoff.csv`` unchanged:

::

    PASS  slack        42 of 42 items passed, 1347 s
    PASS  ir           2 of 2 items passed, 1546 s
    PASS  drc          3 of 3 items passed, 3174 s
    PASS  mutants      2 of 2 items passed, 3549 s
    figures: ... synth_cells=73663 die_area_um2=28442 ... power_mw=53.979 period_ns=1.25
             setup_slack_ns=0.012057 hold_slack_ns=0.009836 ...
    SIGNOFF PASS whistler_lss: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks then gave run r18's figures again: ``XPROP PASS: 540 cycles checked``, the precision
check with 0 violations and 0 wrong verdicts in the length sweep (worst error 0.0011 radii), all
16 scan chains, ``check_targets.tcl`` (core_clk 319.4 ps and 62.6 ps, axi_clk 286.6 ps and 9.4 ps,
80,172 cells, 14.57% SLVT) and ``check_floorplan.tcl``. ``power_map.py`` failed at 7.51 mW, the
``power_map`` row of ``signoff/pending``, and make returned 2 at 05:43 for that check and for the
ECO targets, which were not built.

What was not done
-----------------

The ECO of the current RTL was not taken past its route repair in either attempt, so neither its
sign-off, nor ``scripts/check_banned.tcl``, the target check and the power map on it, nor its views
were run. The views handed off are still release 1.0's. The route fix stage of commit 77bb050 has
been run only by hand, on the first attempt's database. In a lockstep simulation of the design
against mutants, which is not committed, the unmutated design issued a test outside slot 0 after
a one-cycle core reset with ``test_mode`` high. The interface holds ``test_mode`` low in
functional mode, so this lies outside the specification, and the cause was not traced. Slack,
power and IR-drop figures rest on the macros' typical-only views and are estimates.

