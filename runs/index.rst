Runs
====

Every run that decided something has a record below. Figures are at the slow corner (SS, 0.63 V,
100 C) with the functional constraints, 38 ps of setup uncertainty and 5% OCV. Before the clock
tree is built, clocks are ideal, so hold is not judged yet. Slack figures that rest on the macros'
typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2, cells and macros)
   * - :doc:`r01_first_synthesis`, mapped by module
     - placement, not timing-driven
     - -162
     - -12,589
     - not judged
     - not routed
     - not routed
     - 16,125
   * - :doc:`r01_first_synthesis`, mapped flat
     - placement, not timing-driven (as in CI)
     - -218
     - -4,185
     - not judged
     - not routed
     - not routed
     - 16,290
   * - :doc:`r02_timing_driven_placement`
     - placement, timing-driven
     - 0
     - 0
     - not judged
     - not routed
     - not routed
     - 16,125
   * - :doc:`r03_frontend_boundary`
     - placement, not timing-driven (as in CI)
     - -68
     - -1,995
     - not judged
     - not routed
     - not routed
     - 16,323
   * - :doc:`r04_clock_tree`
     - clock tree and repair, placement estimates
     - 0
     - 0
     - +15 after 6,682 buffers (slow and fast)
     - not routed
     - not routed
     - not recorded
   * - :doc:`r05_macro_pin_access`
     - global route (no overflow); detailed route stopped (DRT-0255)
     - -36 (global route)
     - -67 (global route)
     - +12 (global route)
     - 0
     - not finished
     - 16,757
   * - :doc:`r06_first_full_pass`
     - GDS and the whole sign-off (SIGNOFF FAIL, 25 checks passed)
     - -43 (extracted, func, SS)
     - -105
     - -10 (``axi_clk_out``, shift); registers met
     - 0
     - 0 router markers; DRC clean beyond stock-block rules
     - 16,735

   * - :doc:`r07_two_lane_trial`
     - GDS; slack, clocks, electrical, power and IR drop only
     - +31 (extracted, func, SS)
     - 0
     - +7 (func, FF)
     - 0
     - 0 router markers; decks not run
     - 14,468 (cells at synthesis and macros)
   * - :doc:`r08_two_lane_signoff`
     - GDS and the whole sign-off (SIGNOFF FAIL, 27 checks passed; crossings mended since)
     - +14 (extracted, func, SS)
     - 0
     - +8 (func, FF)
     - 0
     - 0 router markers; DRC and LVS clean
     - 15,584 (cells 9,721 and macros 5,863)
   * - :doc:`r09_kit_update_eco`
     - swaps and repair; detailed routing stopped (DRT-1231), rerun with the fix
     - -11.4 before (frozen database, updated kit, func, SS)
     - -13.7 before
     - +9.8 before (func, FF)
     - 0
     - not finished
     - not recorded

   * - :doc:`r10_clock_trims`
     - route repair again, GDS and the whole sign-off (SIGNOFF PASS, 29 checks)
     - +14 (extracted, func, SS)
     - 0
     - +7 (func, FF)
     - 0
     - 0 router markers; DRC and LVS clean
     - 15,587 (cells 9,724 and macros 5,863)
   * - :doc:`r11_kit_update_eco`
     - swap run to GDS and its sign-off (SIGNOFF FAIL, 28 passed); repair run stopped with 162 markers
     - -31 (extracted, updated kit, func, SS)
     - -351
     - +1.8 (func, FF)
     - 0
     - 0 router markers in the swap run; DRC and LVS clean
     - not recorded
   * - :doc:`r12_kit_update_eco`
     - ECO route repair in one run, route fix by SLVT swaps, GDS, views and sign-off (SIGNOFF PASS, 30 checks; the own clock check fails)
     - +10.7 (extracted, updated kit, func, SS)
     - 0
     - +6.4 (func, FF)
     - 0 (no overflow at the new global route)
     - 0 router markers; DRC and LVS clean
     - 15,794 (cells 9,931 and macros 5,863)
   * - :doc:`r13_eco_clock_leaf_move`
     - ECO route repair with slow clock pins moved to a nearer leaf, route fix, GDS and sign-off (SIGNOFF PASS, 30 checks; the own clock check fails at 358.9 ps)
     - +17.4 (extracted, updated kit, func, SS)
     - 0
     - +2.7 (func, FF)
     - 0 (no overflow at the new global route)
     - 0 router markers; DRC and LVS clean
     - 15,796 (cells 9,933 and macros 5,863)
   * - :doc:`r14_eco_late_slew_buffers`
     - ECO route fix with the two late slew buffers made faster, GDS, views and sign-off (SIGNOFF PASS, 30 checks; the own clock check passes)
     - +17.5 (extracted, updated kit, func, SS)
     - 0
     - +2.7 (func, FF)
     - 0 (no overflow)
     - 0 router markers; DRC and LVS clean
     - 15,796 (cells 9,933 and macros 5,863)
   * - :doc:`r15_clean_checkout_signoff`
     - clean checkout to GDS for both databases, both sign-offs, views and the release runs (SIGNOFF PASS, 29 and 30 checks)
     - +14.3 frozen, +17.5 ECO (extracted, func, SS)
     - 0
     - +6.9 frozen, +2.7 ECO (func, FF)
     - 0 (no overflow)
     - 0 router markers; DRC and LVS clean
     - 15,587 frozen, 15,796 ECO (as in runs r10 and r14)
   * - :doc:`r16_cone_closest_point`
     - model only: the cone solved around the axis point nearest the ray, 0 wrong verdicts of 1,680 in the length sweep (28 built), 67 cycles at the worst phase by the schedule
     - not built
     - not built
     - not built
     - not built
     - not built
     - not built
   * - :doc:`r17_bump_aligned_mesh`
     - IR trial on a copy of run r15's frozen database with M9 on the bump lattice: IR 1.616% and 1.606%, busiest bump 6.98 mW (7.35 before)
     - as run r15 (not timed again)
     - as run r15
     - as run r15
     - as run r15
     - not checked
     - 15,587 (as run r15)
   * - :doc:`r18_frozen_cone_frame`
     - frozen design with the two-lane cone frame (commit 441416c), clean checkout to GDS and sign-off (SIGNOFF PASS, 29 checks); power map 7.51 mW
     - +12.1 (extracted, func, SS)
     - 0
     - +9.8 (func, FF)
     - 0 (no overflow)
     - 0 router markers; DRC and LVS clean
     - 16,012 (10,149 cells and 5,863 macros)
   * - :doc:`r19_clean_rebuild`
     - ECO on the database of run r18, lost with its machine after the route repair; then the frozen design again from a clean checkout on a new machine, to GDS and the frozen sign-off (SIGNOFF PASS, 29 checks, figures as run r18); power map 7.51 mW
     - +12.1 (extracted, func, SS, frozen); -5.0 after the ECO's route repair on the updated kit
     - 0
     - +9.8 (func, FF, frozen)
     - 0 (no overflow)
     - 0 router markers
     - 16,012 (as run r18)
   * - :doc:`r20_macro_clock_gates`
     - power trial with clock gates in front of the FIFO and any-hit macros, to detailed routing and ``--only power,ir``: 44.8 mW, IR 0.731% and 0.714%, busiest bump 4.90 mW
     - 0 at global route (not signed off)
     - 0 at global route
     - not judged
     - 0 (no overflow)
     - 0 router violations; DRC and LVS not run
     - not recorded
   * - :doc:`r21_eco_current_rtl`
     - kit-update ECO of the run r19 database to GDS, views and sign-off on the updated kit (SIGNOFF FAIL: clock-pin slew 66.9 ps at TT on 2 of 6,378 pins, against 60); power map 7.53 mW
     - +6.4 (extracted, func, SS, updated kit)
     - 0
     - +5.8 (func, FF)
     - 0 (no overflow)
     - 0 router markers; DRC and LVS clean
     - 16,222 (10,359 cells and 5,863 macros)
   * - :doc:`r22_eco_clock_pin_move`
     - run r21's ECO from the route fix on, with far registers moved beside their clock driver, to GDS, views and sign-off on the updated kit (SIGNOFF PASS, 30 checks); power map 7.53 mW
     - +6.5 (extracted, func, SS, updated kit)
     - 0
     - +5.7 (func, FF)
     - 0 (no overflow)
     - 0 router markers; DRC and LVS clean
     - 16,222 (10,359 cells and 5,863 macros)
   * - :doc:`r23_release_1_1`, frozen design
     - release 1.1 (commit cf89385), one clean checkout to GDS and the frozen sign-off on the stock kit (SIGNOFF PASS, 29 checks; 30 with the release bars), figures as run r18
     - +12.1 (extracted, func, SS)
     - 0
     - +9.8 (func, FF)
     - 0 (no overflow)
     - 0 router markers; DRC and LVS clean
     - 16,012 (10,149 cells and 5,863 macros)
   * - :doc:`r23_release_1_1`, ECO
     - release 1.1, the kit-update ECO in the same checkout and build folder, to GDS, views and the sign-off on the updated kit (SIGNOFF PASS, 30 checks; 31 with the release bars), figures as run r22
     - +6.5 (extracted, func, SS, updated kit)
     - 0
     - +5.7 (func, FF)
     - 0 (no overflow)
     - 0 router markers; DRC and LVS clean
     - 16,222 (10,359 cells and 5,863 macros)

   * - :doc:`r24_power_eco_trial`
     - power ECO on a copy of run r23's kit-update ECO database: 8 macro clock gates, 2 buffers removed, 0 cells moved, to GDS, views and the sign-off on the updated kit (every check passed but the record, run without ``--record``), 44.54 mW on the workload
     - +6.4 (extracted, func, SS, updated kit)
     - 0
     - +2.4 (func, FF)
     - 0 (no overflow)
     - 0 router markers; DRC and LVS clean
     - 16,224 (10,361 cells and 5,863 macros)
   * - :doc:`r25_end_marker_queue`
     - bench only: the end-marker queue resized from 4 to 10 entries, new run ``test=end_markers`` at 15.000 cycles per test (20.000 before), rate by lane count and marker count
     - not run
     - not run
     - not run
     - not routed
     - not routed
     - not run
   * - :doc:`r26_release_1_2`, frozen design
     - release 1.2 RTL from one clean checkout, to GDS and the frozen sign-off on the stock kit (SIGNOFF PASS, 29 checks), starting utilisation 55.51% in the released outline (listed)
     - +15.2 (extracted, func, SS)
     - 0
     - +11.0 (func, FF)
     - 0 (no overflow)
     - 0 router markers; DRC and LVS clean
     - 16,309 (10,446 cells and 5,863 macros)
   * - :doc:`r26_release_1_2`, ECO
     - kit-update ECO route repair stopped on GRT-0232 in the global route after 5,362 swaps; a scratch trial with the fix routed it and stopped in the route fix on FLW-0077, fixed in turn
     - -8.0 (scratch trial, extracted after the route repair, SS, updated kit)
     - -26.2
     - +4.1 (scratch trial, flow corners)
     - 0 (no overflow, scratch trial)
     - 0 router markers after the route repair (scratch trial)
     - not measured
   * - :doc:`r27_release_1_2`, frozen design
     - release 1.2 (commit ad6b9e2) from one clean checkout, to GDS and the frozen sign-off on the stock kit (SIGNOFF PASS, 29 checks), every figure as in run r26
     - +15.2 (extracted, func, SS)
     - 0
     - +11.0 (func, FF)
     - 0 (no overflow)
     - 0 router markers; DRC and LVS clean
     - 16,309 (10,446 cells and 5,863 macros)
   * - :doc:`r27_release_1_2`, ECO
     - kit-update ECO on the updated kit (SIGNOFF PASS, 30 checks), 0 banned cells, 85,118 routed cells against the project's 83,600 (listed); the power ECO's detailed route ran out of memory beside the ECO sign-off
     - +4.8 (extracted, func, SS, updated kit)
     - 0
     - +4.2 (func, FF)
     - 0 (no overflow)
     - 0 router markers; DRC and LVS clean
     - 16,554 (10,691 cells and 5,863 macros)
   * - :doc:`r28_power_eco_release_1_2`
     - power ECO of release 1.2 without the ray gates, on run r27's kit-update ECO (SIGNOFF PASS, 31 checks), 6 gates for 8 macro clock pins, 45.24 mW against 46; ``--release`` runs of all three configurations passed; the own checks still miss the starting utilisation and the cell count (listed)
     - +4.8 (extracted, func, SS, updated kit)
     - 0
     - +4.1 (func, FF)
     - 0 (no overflow)
     - 0 router markers; DRC and LVS clean
     - 16,555 (10,692 cells and 5,863 macros)
   * - :doc:`r29_synthesis_without_buffers`, frozen design
     - synthesis without ABC's buffers (commit eb50bfb), starting utilisation 53.82%; detailed route, then stopped in the route repair (767 hold buffers on the extraction) to build the tree repair again
     - +0.4 (extracted before the route repair, SS, flow corners)
     - 0
     - -41.6 before the route repair (flow corners)
     - 0 (no overflow)
     - 0 router markers after the detailed route
     - not measured
   * - :doc:`r29_synthesis_without_buffers`, ECO trial
     - kit-update ECO route repair with setup repaired in place first (commit 651a1af), on run r27's frozen database in a scratch folder, stopped after the repair: 1,690 cells added against 2,526
     - +40.0 (global route, updated kit, after both passes)
     - 0
     - +15.0 (global route, after the repair)
     - not measured
     - not routed
     - not measured
   * - :doc:`r31_hold_margin`, frozen design
     - hold repaired to 5 ps before routing (commit 2228cde); route repair with 1,494 hold buffers (81,311 cells), stopped in its third detailed routing after two pins without access point
     - -7.0 (extracted before the route repair, SS, flow corners)
     - -11.9
     - -51.0 before the route repair (flow corners)
     - 0 (no overflow)
     - 0 router markers after the detailed route
     - not measured
.. toctree::
   :maxdepth: 1

   r01_first_synthesis
   r02_timing_driven_placement
   r03_frontend_boundary
   r04_clock_tree
   r05_macro_pin_access
   r06_first_full_pass
   r07_two_lane_trial
   r08_two_lane_signoff
   r09_kit_update_eco
   r10_clock_trims
   r11_kit_update_eco
   r12_kit_update_eco
   r13_eco_clock_leaf_move
   r14_eco_late_slew_buffers
   r15_clean_checkout_signoff
   r16_cone_closest_point
   r17_bump_aligned_mesh
   r18_frozen_cone_frame
   r19_clean_rebuild
   r20_macro_clock_gates
   r21_eco_current_rtl
   r22_eco_clock_pin_move
   r23_release_1_1
   r24_power_eco_trial
   r25_end_marker_queue
   r26_release_1_2
   r27_release_1_2
   r28_power_eco_release_1_2
   r29_synthesis_without_buffers
   r31_hold_margin
