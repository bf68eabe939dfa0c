Integration notes
=================

Whistler-LSS is placed once in each ray-tracing core, 96 times in the GPU. It abuts the traversal
unit on its west edge and the SM on its east edge, and takes its clock, resets, AXI4-Lite and scan
on its north edge. This page lists what the surrounding design must provide and what it gets. The
ports and their rules are in :doc:`interface`.

Clocks and resets
-----------------

``clk`` is the only clock input: 800 MHz in function mode and the 100 MHz scan clock in shift
mode. The AXI4-Lite master must run on ``axi_clk_out``, which the block forwards from its own
divide-by-two clock, and must time its side of the bus against that pin. The traversal unit and
the SM are balanced to the mean clock arrival at the block's port registers.

``core_rst_n`` and ``axi_rst_n`` are asynchronous and may be asserted and released in any order.
Each is synchronised inside, so release takes effect two clock edges of its domain later. While
both are asserted ``axi_clk_out`` is stopped, and it runs whenever either is released.

After a core reset the SM must load every slot again before the traversal unit sends primitives
for it, and it must drop the candidates that it still holds, because their verdicts would reach a
reinitialised slot.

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

``test_mode`` and ``scan_en`` are both 1 in scan shift. Scan is full, in 16 chains from
``scan_in`` to ``scan_out``, and each ``scan_out`` is held at 0 while ``scan_en`` is 0. The five
registers with an asynchronous clear (the two reset synchronisers and the clock divider's toggle)
are not on a chain. Today every other flop is already a scan flop, but the chains are not
stitched yet, so ``scan_out`` still reads 0.

Hand-off views
--------------

The make flow will write the GDS, LEF, Liberty, netlist, SPEF and SDC of the block after routing.
Routing is not done yet, so no view is delivered from this state of the design.
