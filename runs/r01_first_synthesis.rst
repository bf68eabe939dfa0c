First synthesis and the choice of lanes
=======================================

The first synthesis of the whole block at full size mapped each module on its own and then
flattened the netlist. It gave 96,908 cells and 12,121 um2, with 58% of the cells in SLVT against
the specification's limit of 35%. ABC sees every path of a small module as critical, so it chose
the fastest cells everywhere. Placed without timing-driven mode, that netlist missed 1.25 ns by
162 ps, all in the first stage of a lane's multiply-add::

    u_datapath.u_coef_engine.g_lane[2].u_fma.s1_sum[19]$_DFF_P_/D  1182.74 1345.10 -162.36 (VIOLATED)
    tns max -12588.71

Synthesis was changed to keep the hierarchy only for the generic count of each unit and to map the
flattened design in one ABC run. That gave 79,907 cells, 9,722 um2 and 22% SLVT.

.. list-table:: Cells by unit at the first synthesis
   :header-rows: 1

   * - unit
     - generic gates (whole-design run)
     - mapped cells (unit synthesised alone)
   * - ``lss_coef_engine`` (3 lanes)
     - 49,441
     - 27,370
   * - ``lss_root_select``
     - 32,603
     - 16,684
   * - ``lss_discriminant``
     - 31,156
     - 15,293
   * - ``lss_recip_stage``
     - 8,230
     - 6,801
   * - ``lss_hit_record``
     - 3,006
     - 5,013
   * - ``lss_prim_stage``
     - 1,004
     - 2,920
   * - ``lss_axi_regs`` and counters
     - 1,314
     - 1,269
   * - ``lss_ray_stage``
     - 74
     - 191
   * - whole block, mapped flat
     - 179,519
     - 79,907

The generic counts come from ``reports/synth_units.txt`` of the flow's synthesis, and the mapped
counts from synthesis of each unit alone with the same libraries and ``abc -D 1250``, so the two
columns do not add up to the same total. Each of the seven multiply-adds is about 7,000 cells,
which is most of the datapath.

Lanes
-----

The planned size is about 50,000 cells at three lanes. No lane count reaches it: the whole block
is about 65,000, 74,000 and 82,000 cells at two, three and four lanes by the datapath's own
synthesis. Two lanes come nearest, but their 15-cycle interval breaks the specification's goal of
at most 10 cycles per test. The block therefore has three lanes, the smallest build that meets both
the throughput goal and the latency bound. The locked cell ceiling of 100,000 holds.
