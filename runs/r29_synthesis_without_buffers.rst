r29: synthesis without ABC's buffers, and the ECO's setup repair in place
=========================================================================

Release 1.2's layout misses two of the project's own targets (run r27). Its RTL synthesises to
9,312.6 um2 of cells, which fills release 1.1's core to 55.51% against 54% +-1, and its kit-update
ECO ends at 85,118 routed standard cells against 83,600. With the two rows taken out of a copy of
``signoff/pending`` (``PENDING_FILE``), the project's checks fail on run r27's and run r28's
databases as they should:

::

    frozen design    FAIL starting utilisation: 55.51% (54% within 1 point)
    kit-update ECO   FAIL cell count: 85118 standard cells (at most 83600, planned about 76000)
    power ECO        FAIL cell count: 85120 standard cells (at most 83600, planned about 76000)
    check_floorplan  FAIL starting utilisation 55.51% (target 54% +-1)

ABC's buffers
-------------

The flow's ABC script ended with ``buffer -c``, and 6,164 of run r27's 75,877 synthesised cells
(461 um2) were ABC's buffers. The timing-driven placement takes them out again: in run r27 the
first of its electrical repairs removed 6,438 buffers, all of ABC's and the 276 that the repair
before it had added, and inserted 2,827 in their place. ABC buffers
without any wire, so commit eb50bfb leaves buffering to the placement. On the same RTL the
netlist then has 69,723 cells and 8,848.8 um2, and the logic cells are the same by function and
count. ABC's sizing steps change nothing without the buffering step, so the netlist is LVT apart
from 12 SLVT cells, where run r27's had 65% RVT and 22% SLVT.

The run was a clone of commit eb50bfb with ``build`` linked to an empty folder, started with
``make -j3 -k signoff THREADS=8 "SIGNOFF_ARGS=-j 4 --record"`` and an empty home.

.. list-table::
   :header-rows: 1

   * - stage
     - run r27
     - run r29
   * - synthesis
     - 75,877 cells, 9,312.6 um2
     - 69,723 cells, 8,848.8 um2
   * - floorplan, with the taps
     - 55.51%
     - 53.82% (``PASS starting utilisation 53.82% (target 54% +-1)`` in CI)
   * - placement: cells, area, worst slack
     - 75,340, 15,791 um2, +42.2 ps
     - 76,118, 15,845 um2, +1.8 ps (6,088 repair buffers, SLVT 0.0%)
   * - tree repair: WNS before, hold buffers, cells after
     - 0 ps, 5,674, 81,880
     - -108.7 ps, 3,698, 80,738
   * - global route: WNS before repair, buffers, hold buffers, cells after
     - -52.3 ps, 490, 109, 82,549
     - -153.7 ps, 613 (1,582 cells swapped in threshold voltage), 400, 81,796
   * - detailed route
     - 0 violations, 596,834 um
     - 0 violations, 588,665 um

So the synthesis without buffers starts 1.69 points lower, but the placed design is as large as
before (15,845 um2 against 15,791), since the placement buffers the same nets. The cell count
gains 753 at global route, all of it in the tree's hold repair.

The run was stopped at the start of its route repair, and continued at commit 651a1af (below) in
the same build folder. That commit changes ``flow/route_repair.tcl`` only, so make rebuilt nothing
before the route repair. On the extraction the route repair found far more hold misses than in run
r27:

::

    [INFO RSZ-0046] Found 453 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 767 hold buffers.
    Route repair: 801 cells added, 0 removed, 1 resized, 0 moved, 1553 nets to route again

Run r27's route repair found 7 and added 43 cells. The frozen design would so end near 82,600
routed cells, about as many as run r27's 82,592, and the kit-update ECO near 84,300 even with the
repair below. The run was stopped in the route repair's detailed routing, to build the tree repair
again with the hold margin of run r31.

The ECO's setup repair
----------------------

Run r27's kit-update ECO added 2,526 cells: 1,559 inverters behind the four-input AOI and OAI
gates, 830 setup buffers, 103 hold buffers, 30 slew buffers and 4 clones. Its setup repair read
-36.7 ps on the new global route, against a margin of 40 ps, and buffered first. Commit 651a1af
repairs setup first in place (``repair_timing -skip_buffering -skip_gate_cloning``), and only then
with buffers. The ECO's route repair was run with it on run r27's frozen database in a scratch
folder, up to the report of its cell changes:

::

    [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove
    [INFO RSZ-0051] Resized 670 instances: 194 up, 0 up match, 0 down, 476 VT
    [INFO RSZ-0043] Swapped pins on 91 instances.
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 101 hold buffers.
    Route repair: 1690 cells added, 0 removed, 5932 resized, 3179 moved, 85510 nets to route again

The pass in place took setup from -36.7 to +36.7 ps, and the pass with buffers then needed one
threshold-voltage swap and no buffer. The ECO adds 1,690 cells in place of 2,526. The first pass
took about 25 minutes, against a few for the buffering repair. The trial was not routed in
detail, so its timing after routing was not measured.

What was not run
----------------

The frozen design of this synthesis was not finished or signed off, and neither was any ECO of it.
