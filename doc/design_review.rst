Design review
=============

The plan was reviewed before design work started, against the requirements alone. The reviewers
worked concrete cases through it and reported only faults that they could show. Every fault below
was fixed in the plan before the RTL was written, and each row names the test or run that covers
the fix. Runs of the testbench are named by their plusargs (``test=pending``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A ray crosses 40 non-opaque segments ahead of its opaque hit while ``sm_cand_ready`` is low. Every candidate wins, and a 5-bit pending count wraps at the 32nd, so the hit is returned with candidates outstanding and their verdicts land on the next ray in the slot.
     - high
     - A winner whose slot already has 31 candidates out waits at the hit-record port, and issue stops behind it through the result-queue credits. Verdicts keep flowing. A verdict for a slot with no pending candidate is dropped and counted. On a core reset the SM discards its candidates.
     - testbench run ``test=pending`` (40 non-opaque hits on one ray with ``sm_cand_ready`` held low, then the slot reloaded)
   * - 2
     - A strand of radius 50 um and length 2 mm seen from 1.5 m. The discriminants subtract terms of the squared distance and leave a remainder of the squared radius, below FP32 resolution, so most rays miss or land several radii off.
     - high
     - The engine moves the ray origin to the point of the ray nearest ``a`` (``m3 = d.oa``, ``oa = oa - m3*d``) and returns the root to the ray origin at the end. The shifted origin lies at ray parameter ``-m3``, so R6 subtracts ``m3`` (the plan's wording, to add it, was found wrong in the model). The operation counts stay at 30, 12 and 6.
     - ``model/check_precision.py`` (hair, fur and cable against the double-precision reference, with the bound in :doc:`spec`) and testbench run ``test=corners`` on the same cases
   * - 3
     - The divider's toggle register owned by the core reset stops ``axi_clk`` during a core reset. Owned by the AXI reset, ``axi_clk`` stops and the AXI synchroniser never sees the release. With no reset it stays unknown.
     - high
     - The toggle register is cleared only while both reset inputs are asserted, and every unit's clock gate is enabled while its domain is in reset.
     - testbench runs ``test=core_reset`` and ``test=axi_reset`` (``axi_clk_out`` checked running), and the four-state reset simulation ``scripts/xprop_reset.sh``
   * - 4
     - An opaque win for slot 7 waits on ``trv_upd`` while ``trv_upd_ready`` is low. The end of slot 7 returns the hit, the SM reloads slot 7, and the stale update culls the new ray.
     - medium
     - The hit waits while an update for that slot is held, and no update is sent once the end of the ray has been seen.
     - testbench run ``test=overtake``
   * - 5
     - With ``trv_upd_ready`` low, verdicts stop, the SM stops taking candidates, the queues fill and ``trv_prim_ready`` drops for good.
     - medium
     - A verdict is taken only with space reserved in ``trv_upd`` and ``sm_hit``. ``trv_upd_ready``, ``sm_hit_ready`` and ``sm_cand_ready`` never wait on the block's ready outputs (:doc:`interface`).
     - testbench run ``test=backpressure``
   * - 6
     - Three lanes, a request one cycle after slot 0 with the pipeline empty. The wait of 9 cycles was left out of the budget, and a three-stage multiply-add gives about 80 cycles.
     - medium
     - Two-stage multiply-add, four-stage interpolator, FIFO bypass when empty, discriminant operations started on their inputs, and the wait counted in the budget (:doc:`schedule`).
     - testbench run ``test=latency`` (every arrival phase, figure ``update_latency_cycles``)
   * - 7
     - ``a = (0,0,0)``, ``ra = 4``, ``b = (5,0,0)``, ``rb = 1``, ``o = (8,-5,0)``, ``d = (-0.8,0.6,0)`` gives ``k2 = 0``, and ``(-s - k1) * rcp(0)`` rejects the cone root (5.0) for a cap root of 5.48. With ``a = b``, ``h*rsqrt(h)`` is NaN.
     - medium
     - A square root of 0 is forced to 0, and the cone root uses ``k0 * rcp(s - k1)`` when ``k1 < 0``. The NaN rule applies to inputs only.
     - ``model/test_model.py`` and testbench run ``test=corners`` (this case, ``a = b``, tangent rays)
   * - 8
     - An ``ICGx1`` driving a unit's subtree adds 86 ps in RVT, about 333 ps of insertion in LVT and 425 ps in RVT against 350 ps.
     - medium
     - ``ICGx4`` gates in LVT, LVT clock cells, clock wires estimated on M5, and an insertion budget by stage in :doc:`spec`.
     - the insertion and skew script on every built tree (first full pass through clock tree synthesis)
   * - 9
     - The any-hit pair (4 mW) stands in one corner beside the hit record (2 mW), which reads about 4.3% of drop against 2% with one feed point.
     - medium
     - Bumps on a 40 um pitch for each rail, each modelled as the M9 points under a 16 um pad, the 2 mW macros spread apart, and a power map in :doc:`spec`.
     - the sign-off ``ir`` check with those sources (first full pass)
   * - 10
     - ``scan_out`` on ``core_clk`` in function mode has 1,250 - 1,100 - 38 = 112 ps, and an SDFH clock-to-output with a port buffer takes 153 ps.
     - low
     - Each ``scan_out`` is gated by ``scan_en``, so it is constant in function mode.
     - the sign-off ``sdc`` and ``slack`` checks in function mode
   * - 11
     - The ray pair and the any-hit pair stand side by side facing west, so the second macro's pins face the first one's back, and about 125 SM pins fell in front of a macro flush with the east edge.
     - low
     - A channel at least the tap-row width between the members of a pair, and SM pins clear of any flush macro.
     - ``scripts/check_floorplan.tcl`` in CI (pin sides, macro orientation, channels)

Second review
-------------

A second reading of the plan, again against the requirements alone, gave five more cases. Each was
run as a directed test on the design as built. Four held only for the plan's text and were already
handled in the design. One is still open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - outcome
     - covered by
   * - 12
     - ``o = (0,0,0)``, ``d = (0,0,1)``, a sphere cap at ``a = (0,0,10)`` with ``ra = 1``. The shift gives ``m3 = -10`` and a local root of -1, and adding ``m3`` back gives -11, so a primitive in front of the ray is missed.
     - high
     - Already handled: R6 subtracts ``m3`` (fault 2 above), and the design returns t = 9.
     - ``model/test_review_cases.py`` (eleven rays with ``t`` worked from the geometry) and testbench run ``test=corners`` (category ``origin_shift``)
   * - 13
     - Slot 7 has two candidates out when ``core_rst_n`` is asserted alone. The hit record is not cleared, so a ``last`` for slot 7 after the reset would wait for verdicts that never come.
     - high
     - Already handled by the interface: after a core reset every slot must be loaded again before any request for it, and a load starts the entry with no pending candidates. The rule now names ``last`` requests too.
     - testbench run ``test=core_reset`` (two candidates of slot 7 out or held, reset in mid-traffic, every input offered during the reset, slot 7 reloaded and its hit returned with no verdict error)
   * - 14
     - A 1 m string of radius 2^-13 and a ray 1.75 radii beyond ``b``. ``m5`` rounds to ``1 + 2D``, so ``c7`` and ``h2`` come out 0 and the ray is reported as a hit. The cone's ``k0`` and ``h`` cancel alike.
     - high
     - Fixed at two lanes, which solve cap ``b`` around ``b`` and the cone around the axis point nearest the ray (:doc:`spec`). The thin case is a miss, and no verdict is wrong up to 8192 radii. Three and four lanes keep the old form, which holds within 0.27 radii up to 512 radii of length.
     - ``model/check_precision.py --aspect`` (1 to 8192 radii, 0 wrong verdicts of 1,680 at two lanes, 61 at three), ``model/test_review_cases.py`` and testbench run ``test=corners`` (category ``long_cap_b``)
   * - 15
     - An unbounded ray (``tmin = 0``, ``tmax = +inf``) is rejected by the rule that an infinite input gives no hit.
     - medium
     - Already handled: the rule covers the geometry and NaN bounds only, and an infinite ``tmax`` is an ordinary ray.
     - testbench run ``test=corners`` (four rays with ``tmax = +inf``, one with ``tmin = -inf``)
   * - 16
     - The range test ``t < nearest`` and the tie rule disagree on equal ``t``, so equal hits would depend on their order.
     - medium
     - Already handled: a hit wins when ``t`` is below the entry's, or equal to it with a smaller ID while the entry holds a hit. A first hit at ``t = tmax`` is rejected and one at ``t = tmin`` is taken.
     - testbench run ``test=corners`` (category ``exact_tie``, both orders of IDs 9 and 4 at ``t = 5``, opaque and as accepted candidates)

Review of the changes after the first full pass
-----------------------------------------------

The changes that the first full pass called for (two lanes, long primitives, the outline, scan
enable timing, the clock tree and the grid) were reviewed against the requirements, the plan and
the measured figures of that pass. Throughput and latency at two lanes, ``scan_en`` free in shift,
``axi_clk_out`` as a clock in shift, the pin counts and the die ceiling held. Five faults were
found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - outcome
     - covered by
   * - 17
     - At 8,600 um2 of cells the core is 494 rows, and the VSS bumps of the outer rows have pads that cross the die edge. The bump model of the first pass dropped them, which left 8 of 16 VSS bumps, none within 39 um of the south macros.
     - high
     - Fixed: a bump whose pad crosses the die edge feeds the strap points under its inside part, the analysed lattice is the one centred on the block, and the integration notes make that a placement rule for every copy.
     - the sign-off ``ir`` check with 15 VDD and 24 VSS bumps (run r07 and the sign-off run), the bump count in :doc:`spec`
   * - 18
     - The cone's far end worked around ``b`` as well as cap ``b`` needs about 32 of the discriminant unit's 30 slots, and moves ``h`` from cycle 26 to about 33 and the worst latency to 71 to 73 cycles.
     - medium
     - Cap ``b`` was first worked around ``b`` alone (18 of 30 slots, latency unchanged at 61), which left 28 wrong verdicts in the cone. The cone is now solved around the axis point nearest the ray rather than around ``b``, which removes the squared length from every term. It takes 29 discriminant slots and 11 of root selection's, and moves ``h`` to cycle 29 and the worst latency to 64 cycles, in the bench and by the schedule.
     - ``model/check_precision.py --aspect`` (61 wrong verdicts around ``a``, 28 with cap ``b`` around ``b``, 0 with the cone around the nearest axis point), ``model/schedule.py --check``, the bench's latency run
   * - 19
     - The registers alone arrived from 259.9 to about 349 ps in the first pass, so no placement of the macros brings the skew within 80 ps.
     - medium
     - Fixed: unit gates in the middle of their registers, an SLVT buffer tree, a gate behind the builder's delay chain moved up it when its unit arrives late, and register-only arrivals reported before the macros join.
     - ``build/whistler_lss/reports/cts_registers.txt`` of every build, ``scripts/check_targets.tcl`` on the routed design (runs r07 and the sign-off run)
   * - 20
     - The planned size of 65,000 counted synthesis cells, and the routed count runs about 7% above synthesis, so the cell-count target fails by about 4,900.
     - medium
     - Fixed: the planned size is the two-lane build's placed count, about 76,000, in the specification and the target script.
     - ``scripts/check_targets.tcl`` on the routed design
   * - 21
     - At four lanes the discriminant unit has 16 slots, and the cap-``b`` form needs more.
     - low
     - Three and four lanes keep the old form, and the specification gives the precision of each build.
     - ``model/schedule.py --check`` for two, three and four lanes, ``model/check_precision.py --aspect --lanes``

Review of release 1.0
---------------------

The released design and the work since then were read against the requirements and the plan (run
records, constraints by mode, the floorplan script, the power analysis and the pending list). No
flow was run for this review. One fault was found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - outcome
     - covered by
   * - 22
     - The plan's "no bump above about 2.7 mW" came from finding 9's estimate at a single feed point. At 54.0 mW the 15 VDD bumps average 3.6 mW, so it fails on any grid, while the IR analysis with the same bumps reads 1.77% on VDD and 1.53% on VSS against 2%. Three attempts (runs r08, r17 and r20) brought the busiest bump from 7.51 mW to 4.90 mW at best.
     - medium
     - Fixed: the static IR drop per rail is the limit, and the current of every bump is handed to the chip as data. The kit has no current-density rule, so electromigration is stated as not judged in the block.
     - the sign-off ``ir`` check and the power map by bump from the same run, in :doc:`spec` and :doc:`integration` (run r23)

Review of the macro clock-gate ECO
----------------------------------

The plan for release 1.2, clock gates in front of the macro clock pins added by a functional ECO on
release 1.1's kit-update ECO database, was read against the requirements. The compare loop kept
off the hit record's gate, enable timing against the gate's clock, the opening and closing cycles,
resets, scan shift, banned cells, IR drop and rebuilding release 1.1 from committed files held.
Four faults were found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - outcome
     - covered by
   * - 23
     - As first written, the hit record gate's enable was a result token entering the compare stage or a read issue. A new ray is loaded into a slot, the initialising write of its ``tmax`` is not in that enable and is lost, and the slot's next candidate compares against the old ray's nearest ``t``.
     - medium
     - Fixed: the gate's enable is the macro's existing chip enable. Its compare term is already the compare stage's registered valid bit, and the initialising write, the verdicts and the end-of-ray reads keep their own terms (:doc:`spec`, macro clock gates).
     - the bench's ``core_reset``, ``overtake`` and ``workload`` runs on the patched RTL, and the opening check, which fails when a gate stays closed with its enable high (run r24, 14 of 14 runs)
   * - 24
     - A mutant that ties a gate's enable high changes no port, so the bench passes and the power stays where it was.
     - medium
     - Fixed: each wrapper's opening check fails when its gate opens with the macro's enable and ``scan_en`` low. The power is reported by macro, and ``scripts/check_macro_gates.tcl`` finds each gate's enable and test enable on the final database.
     - the sign-off's planted faults: ``tests/faults/gate_enable_high.patch`` fails the bench, and ``tests/faults/tie_gate_enable.tcl`` fails the structural check with "enable tied" (both caught in run r24), and the power by macro in :doc:`../runs/r24_power_eco_trial`
   * - 25
     - The views' share of the power was given as 12.3 mW and each ray macro's gain as 0.43 mW, but the views take 12.1 mW and the ray macros are clocked in about 20% of cycles, so a ray gate gains about 0.28 mW.
     - low
     - Fixed: figures corrected, and a ray gate stays only where its arrival leaves 30 ps under the insertion limit.
     - the power by macro before and after, and the macro pins' arrivals from ``scripts/check_targets.tcl``, in :doc:`../runs/r24_power_eco_trial` (each ray gate gains 0.15 mW, its pins at 319.3 and 316.4 ps). On release 1.2's kit-update ECO the gated ray pins reached 353.9 and 350.5 ps (:doc:`../runs/r27_release_1_2`), so the patch no longer gates the ray macros.
   * - 26
     - The rule to feed a gate from an earlier point of its unit's tree fired on setup and insertion but not on skew. A gate that adds 25 ps to a macro already late in a 69.8 ps skew passes 80 ps.
     - low
     - Fixed: the ECO stage tries each gate on every net of its unit's tree above the macro's buffer and takes the feed that moves the macro pins least, so that no gate adds its delay to a pin. Skew is measured with the macros and for the registers alone.
     - the stage's report of every feed it tried, and ``scripts/check_targets.tcl`` on the power ECO database, registers and macros by clock (run r24: 335.4 ps and 69.8 ps with the macros and for the registers alone)

Review of the end-marker queue
------------------------------

The resized end-marker queue of release 1.2, its documents, the bench's ``end_markers`` run and the
floorplan kept in release 1.1's outline were read against the requirements, with simulations of the
RTL at depths 4, 10 and 64. The tag width, the credit counters and the idle test at depths 10, 12
and 16, the ordering of a marker behind its ray's tests, the absence of a deadlock, the bench run's
failure on a 4-entry queue and the floorplan figures held. Three faults were found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - outcome
     - covered by
   * - 27
     - The front end gave ``floor(INTERVAL / 2) - 1`` markers per test (6, 4 and 3) as the most that
       any queue depth carries. A marker's access fills ``sm_hit``, a one-entry register, and the
       next marker starts only once that hit is taken, so grants come at least three cycles apart:
       with a 64-entry queue, six markers per test at two lanes filled the queue and fell to 18
       cycles per test, and three at four lanes kept the queue growing.
     - medium
     - The ceiling is ``floor(INTERVAL / 3)`` (5, 3 and 2) with that cause, and tests that hit,
       verdicts and ray loads come on top of it.
     - :doc:`frontend`, end-marker path, and :doc:`../runs/r25_end_marker_queue`
   * - 28
     - The wait was counted from the test's token. With the FIFO backed up the test issues one
       interval after its marker leaves the head, and the credit returns ``DATAPATH_LATENCY + 8``
       cycles after the issue for a hit (59 cycles from the marker's departure at three lanes) and
       2 sooner for a miss, so the formula holds only through its ``+ 1`` term.
     - low
     - The documents and the RTL comment count the wait from the issue and give the ``+ 1`` term
       its reason.
     - the bench's ``end_markers`` run at 15.000 cycles per test (run r26)
   * - 29
     - The back end still gave the end-marker path 66 flip-flops, the figure of the 4-entry queue;
       with 10 entries it has 156.
     - low
     - The back end gives the 10-entry path's 156 and names the synthesis of its other unit figures.
     - :doc:`backend`
