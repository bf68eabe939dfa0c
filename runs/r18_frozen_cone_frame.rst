r18: frozen design with the two-lane cone frame, to GDS and sign-off
====================================================================

Commit 441416c solves the two-lane cone around the axis point nearest the ray, the form of run r16.
The datapath matched the model on 19,646 tokens at two lanes (``tests/unit/datapath/run.sh``, back
to back, with 30% idle intervals and in four-state Icarus) and on 31,142 at three and four lanes.
The top-level bench passed all eleven runs, and ``make ci`` passed in 1000 s. Synthesis grew from
71,464 to 73,670 cells and from 8,724 to 9,041 um2, so the outline at 54% became 206.55 by 137.70
um (28,442 um2, against 28,800).

The run was ``make -k signoff-frozen THREADS=8 "SIGNOFF_ARGS=-j 4 --record"`` in a clean checkout
of 441416c, into an empty build folder and with an empty home. It started at 16:07, and the
checkout moved to 2d39f23 during the clock tree stage. That commit adds rounding-tie cases and
documents, and changes no input of the flow, so the database is 441416c's and the sign-off's bench,
mutants and own checks ran on 2d39f23's case files. The run ended at 20:07 (4 hours), with make
returning 2 for the power map alone.

Flow
----

The placement stage read ``wns max -25.67`` on the hit record's compare loop (the macro read to
its own write data, ``wd_in[28]``), against -0.01 ps in run r15, since the larger outline moved the
loop's cells. Repair after the clock tree left 0 ps, and global routing had no overflow, with
-52.5 ps before its repair against -111.6 ps in run r15. Detailed routing took eight iterations
(27,972 violations down to 0) in 80 minutes. On the extraction, the route repair stage read:

::

    wns max -0.37
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0046] Found 11 endpoints with hold violations.
    Route repair: 37 cells added, 0 removed, 1 resized, 0 moved, 71 nets routed again, 0 DRC markers

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 1350 s
    PASS  ir           2 of 2 items passed, 1954 s
    SIGNOFF PASS whistler_lss: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run r15 (commit 7e5c568)
     - this run
   * - setup, func, SS / TT / FF
     - +14.3 / +256.0 / +334.4 ps
     - +12.1 / +282.1 / +355.9 ps
   * - hold, SS / TT / FF
     - +36.4 / +22.6 / +6.9 ps
     - +36.1 / +21.2 / +9.8 ps
   * - worst setup path at SS
     - the hit record macro's read to ``sm_hit_t[21]``
     - a discriminant operand select into ``g_fma[1]``'s first stage
   * - core_clk insertion, skew (SS)
     - 327.9 ps, 66.7 ps
     - 319.4 ps, 62.6 ps
   * - axi_clk insertion, skew (SS)
     - 301.3 ps, 10.1 ps
     - 286.6 ps, 9.4 ps
   * - clock-pin slew at TT
     - 48.2 ps
     - 46.4 ps
   * - static IR drop, VDD and VSS
     - 1.648%, 1.524%
     - 1.767%, 1.528%
   * - power on the workload
     - 49.3 mW
     - 54.0 mW
   * - busiest bump (``scripts/power_map.py``)
     - 7.35 mW
     - 7.51 mW at 185.2, 28.9 um
   * - routed standard cells, SLVT share
     - 77,477, 15.03%
     - 80,172, 14.57%
   * - bench interval, worst latency
     - 15.00, 61 cycles
     - 15.00, 64 cycles
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 17 of 20

The own checks passed but one: ``XPROP PASS: 540 cycles checked``, the precision check with 0
violations and 0 wrong verdicts of 1,680 in the length sweep, all 16 scan chains (397 or 398
flops), ``check_targets.tcl`` (core and AXI clocks, cell count within 83,600, SLVT) and
``check_floorplan.tcl``. ``power_map.py`` failed at 7.51 mW, the ``power_map`` row of
``signoff/pending``. The power rose by 4.7 mW with the added datapath, and the busiest bump is now
the one beside the any-hit pair in the south-east. The record wrote the new figures into
``runs/signoff.csv``.

Before the check of the floorplan, make printed ``inputs of floorplan changed`` and ran
``flow/floorplan.tcl`` again, which wrote the same outline. The likely cause is the checkout that
moved during the run. The own checks run as sub-makes, and each one computes the floorplan's
content stamp again from the files in the checkout at that moment (``flow/floorplan.tcl``,
``flow/common.tcl``, the two flow SDC files and the settings above the power grid section). The
stamp changes when any of them differs from the content that the stage was built from, even for
the moment while the checkout is being moved. None of them differs between 441416c and 2d39f23,
so the checkout must have held another version of one of them while the sub-make ran. The stamp
was not kept, so which file it was is not known. The rewritten ``floorplan.odb`` had the same
content, so no later stage ran again. The release run (:doc:`r23_release_1_1`) runs in a clone
that nothing else uses.

The mutants' control draw left 3 survivors: the two it left before (the constant of
``interval_next_slot`` and the result token's select of ``res_opaque``) and the hit record's
``op_t_nan`` detection, which the release's run had proved equivalent and this run left undecided.

What was not done
-----------------

The kit-update ECO was not rebuilt on this database, and neither were the views, so the ECO of
release 1.0 (runs r14 and r15) is the one handed off. This database holds 5,078 banned instances
(4,003 weak inverters and buffers, 1,075 four-input AOI and OAI), and 80,172 routed cells leave
about 3,400 for the ECO's additions under the 83,600 ceiling, where the last ECO added 1,956. The
figures rest on the macros' typical-only views and are estimates.
