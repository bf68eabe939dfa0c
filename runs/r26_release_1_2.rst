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
