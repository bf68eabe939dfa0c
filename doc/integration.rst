Integration notes
=================

Whistler-LSS is placed once in each ray-tracing core, 96 times in the GPU. It abuts the traversal
unit on its west edge and the SM on its east edge, and takes its clock, resets, AXI4-Lite and scan
on its north edge. This page lists what the surrounding design must provide and what it gets. The
ports and their rules are in :doc:`interface`.

Clocks and resets
-----------------

``clk`` is the only clock input: 800 MHz in function mode and the 100 MHz scan clock in shift
mode. It enters at the middle of the north edge, and the tree inside brings it to every register
and memory. The AXI4-Lite master must run on ``axi_clk_out``, which the block forwards from its own
divide-by-two clock, and must time its side of the bus against that pin. In shift mode the same
port forwards the scan clock, since the divider's gate then passes every pulse. The traversal unit
and the SM are balanced to the mean clock arrival at the block's port registers. On the frozen
design of run r10 that mean is 286.0 ps at SS, 215.2 ps at TT and 176.7 ps at FF after the edge at
``clk``, and the AXI registers' mean is 299.9 ps at SS. On the ECO database of run r14 the
core mean is 299.6 ps at SS, 225.6 ps at TT and 185.2 ps at FF, and the AXI mean 313.4 ps at SS.
Those two databases are release 1.0's. On the ECO database of release 1.1 (run r23, the same as
run r22's) the sign-off's port-skew check gives a core mean of 304.8 ps at SS, 228.5 ps at TT and 186.8 ps at FF,
and an AXI mean of 291.9 ps at SS.
On the power ECO database of release 1.2 (run r28) the core mean is 289.9 ps at SS, 217.6 ps at TT
and 178.2 ps at FF, and the AXI mean 295.2 ps at SS. These rest on the memories' typical views and
are estimates.

``core_rst_n`` and ``axi_rst_n`` are asynchronous and may be asserted and released in any order.
Each is synchronised inside, so release takes effect two clock edges of its domain later. A core
reset alone empties the primitive FIFO, the pipeline, the any-hit queue and the held outputs, holds
``trv_prim_ready``, ``sm_ray_ready`` and ``sm_verdict_ready`` at 0, and leaves the AXI slave
answering. An AXI reset alone holds the AXI handshakes at 0 and returns ``CONTROL`` to its reset
value, and the core keeps testing. While both are asserted ``axi_clk_out`` is stopped, and it runs
whenever either is released.

After a core reset the SM must load every slot again before the traversal unit sends any request for
it, ``last`` included, and it must drop the candidates that it still holds, because their verdicts
would reach a reinitialised slot.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - input and output delay (ps)
     - driver
     - load (fF)
   * - ``trv_*``
     - west
     - 450
     - ``BUFx2_ASAP7_75t_R``
     - 5
   * - ``sm_*``
     - east
     - 600
     - ``BUFx2_ASAP7_75t_R``
     - 5
   * - ``s_axi_*``, against ``axi_clk_out``
     - north
     - 1,100
     - ``BUFx2_ASAP7_75t_R``
     - 10
   * - clock, resets, ``scan_*``, ``test_mode``
     - north
     - 1,100
     - ``BUFx2_ASAP7_75t_R``
     - 10

The delays count from the mean clock arrival at the port registers. ``trv_upd_ready``,
``sm_hit_ready`` and ``sm_cand_ready`` must never wait on a ready output of the block.

Test
----

``test_mode`` and ``scan_en`` are both 1 in scan shift. Scan is full, in 16 chains of 397 or 398
flops from ``scan_in`` to ``scan_out``, and each ``scan_out`` is held at 0 while ``scan_en`` is 0.
The five registers with an asynchronous clear (the two reset synchronisers and the clock
divider's toggle) are not on a chain. Every scan flop is an ``SDFH``, whose only output is
inverted, so a chain with an odd number of flops returns its pattern inverted. The flow writes
each chain's length, its order and its polarity to ``scan_chains.txt`` beside the netlist, and the
tester must take the chains from that file, since they are rebuilt by placement in every run.

Power
-----

The block draws its supply from the chip's bumps through the M9 straps of its own grid. The IR-drop
figures of the specification assume the bump lattice centred on the block: VDD bumps on a 40 um
pitch with one at the die centre, and VSS bumps on the same pitch offset by half a pitch in x and
y, each with a 16 um pad. Every copy of the block must be placed so that it sees this lattice, that
is with its centre on a VDD bump. At another offset the drop near the west-edge memories can exceed
the block's share of the limit. A bump whose pad crosses the die edge feeds the straps under its
inside part. The bump count by rail is in :doc:`spec`.

The power map gives the current and power of every bump of each rail, from the sign-off's
IR-drop currents with the sign-off workload. It is data for the chip's bump and package checks.
The block judges only the static IR drop per rail. The kit states no current-density rule, so
electromigration of the block's grid and of its bumps is not judged in the block, and the chip must
judge it from this map. ``make power-map``, ``make power-map-eco`` and ``make power-map-power`` write it to
``power_map.csv`` in each build folder. The maps of release 1.2's frozen design (run r26, which
run r27 repeated to the bump) and kit-update ECO (run r27) are committed beside this document as
``power_map_frozen.csv`` and ``power_map_eco.csv``, each with a header line that names its run and
generator. On the kit-update ECO of release 1.2 the busiest VDD bump is the same one, with 10.83 mA
(7.58 mW), and the busiest VSS bump is at 4.6, 48.9 um with 6.42 mA (4.50 mW). The map of release
1.2's power ECO (run r28) is ``power_map_power_eco.csv``. Its busiest VDD bump is the same one, at
185.2, 28.9 um, with 6.74 mA (4.71 mW), and its busiest VSS bump is at 42.4, 48.9 um with 4.76 mA
(3.33 mW), out of 64.63 mA on each rail. The map of the released database (release 1.1, run r23) goes
with the views handed off. Its busiest VDD bump is at 185.2, 28.9 um (over
the any-hit pair) with 10.75 mA, or 7.53 mW, and its busiest VSS bump at 4.6, 48.9 um with
6.38 mA, or 4.46 mW, out of 78.36 mA on each rail with the sign-off workload.

Release 1.2
-----------

Release 1.2 changes nothing that the chip connects to. Its frozen design is laid out again in
release 1.1's outline, and its floorplan puts every pin and macro where release 1.1's does (run
r26, against release 1.1's floorplan rebuilt from commit 4b340ed). Run r27 built it again, with
its kit-update ECO, and signed both off, and run r28 signed off its power ECO. The kit-update ECO
and the power
ECO keep the outline, every pin and the pin order of the database they start from, which the
sign-off's frozen check compares.

Two things change inside. The end-marker queue now keeps the full test rate while at most three end
markers follow each test (two at three and four lanes). Longer runs of markers cost issue intervals
(:doc:`frontend`, end-marker path). The results are those of
release 1.1, and only the rate at which such requests are taken rises. The power ECO puts the
clock pins of the tag register file, the operand RAM, the any-hit pair and the hit record behind
clock gates of their own that open only in cycles where that macro port is enabled, with their test
enable on ``scan_en``, so in shift mode every macro clock runs as before and the function at the
ports is unchanged. The ray pair stays on the ray stage's clock. On release 1.2's kit-update ECO the
gates took the power on the workload from 55.27 mW to 45.24 mW (run r28), and the busiest VDD bump
from 7.58 mW to 4.71 mW. The power ECO adds no scan flop, so its chains are those of the frozen design it starts
from.

Hand-off views
--------------

From release 1.2 the views handed off are those of the power ECO, on the updated kit. ``make views``
builds the power ECO from the kit-update ECO's database and writes them into
``build/whistler_lss_power/views/``. Release 1.2's views are those of run r28. Release 1.2 passes
the sign-off at every level but misses two of the project's own targets (README, status), so the
signed-off views remain release 1.1's, those of its kit-update ECO (run r23). The files are:

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``whistler_lss.gds``
     - layout, with the kit's memories as empty cells to be merged from the memory compiler's GDS
   * - ``whistler_lss.lef``
     - abstract for placement and routing at the next level
   * - ``whistler_lss_slow.lib``, ``whistler_lss_fast.lib``
     - timing models at SS and FF on the updated kit, each written in a session of its own
   * - ``whistler_lss.v``
     - the final netlist, without taps and fillers
   * - ``whistler_lss.spef``
     - parasitics extracted with the updated kit's rules
   * - ``whistler_lss_func.sdc``, ``whistler_lss_shift.sdc``
     - the constraints of each mode as the timer read them on the final database
   * - ``scan_chains.txt``
     - the scan chains: length, order of flops and lockup latches, and polarity

Every view is rebuilt by make from the committed files: ``make views`` reruns the flow where its
inputs changed, then the kit-update ECO and the power ECO, and writes the files above. Run r28
wrote release 1.2's from its power ECO database. Release 1.1's views were written this way by
``make signoff`` in a clean checkout of commit cf89385 (run r23), and those are the signed-off
views. Release 1.0's views (run r15) predate the two-lane
cone frame of commit 441416c, whose frozen design has a larger outline (206.55 by 137.70 um). The memories have a
typical timing view only, which stands in at every corner, so the timing models and every slack
figure that rests on them are estimates until the memories have slow and fast views.
