r24: macro clock gates by functional ECO on release 1.1 (power ECO trial)
=========================================================================

Run r24 is the first power ECO. It starts from the kit-update ECO database of release 1.1 (run
r23, in a copy of that build folder) on the updated kit, with the patch of commit 2d23c55 and the stage as
committed in b56cc2e. The patched RTL (``eco/power/macro_clock_gates.patch``) was synthesised by ``make
power-synth``, ``flow/power_eco.tcl`` ran with 8 threads, then ``make power-eco`` (finish and GDS)
and ``make -k signoff-power THREADS=8 "SIGNOFF_ARGS=-j 4"`` without ``--record``.

Why
---

In release 1.1 every macro clock pin sits on its unit's gated clock, and the macros' typical views
charge every edge. The sign-off's power report of run r23 gives the macros' views 12.14 mW of the
54.85 mW on the workload, 4.43 mW of it in the tag register file, which is clocked in every cycle.
The plan puts a gate in front of every macro clock pin, enabled by that port's own enable.

Feeds
-----

A gate fed from the net of the macro's clock buffer adds its delay to the pin. On placement
estimates that is +21 to +34 ps at SS, against 10 to 18 ps of hold slack at the macros' inputs at
FF in run r23. The stage tried each gate higher up its unit's tree and kept the feed that moved the
pins least:

::

    Power ECO: u_hit_record.u_hit_ram.u_gate fed from clknet_3_3__leaf_hit_clk, in front of the buffer, moves its macro pins by +27.4 ps and the registers by up to 0.7 ps (72 s)
    Power ECO: u_hit_record.u_hit_ram.u_gate fed from clknet_2_1_0_hit_clk, in front of the buffer, moves its macro pins by -1.8 ps and the registers by up to 3.2 ps (99 s)
    Power ECO: u_prim_stage.u_tag_rf.u_read_gate fed from clknet_3_2_0_prim_clk, in front of the buffer, moves its macro pins by +25.0 ps and the registers by up to 1.1 ps (200 s)
    Power ECO: u_prim_stage.u_tag_rf.u_read_gate fed from clknet_1_0_0_prim_clk, in front of the buffer, moves its macro pins by -7.1 ps and the registers by up to 10.2 ps (228 s)
    Power ECO: u_ray_stage.u_ray_ram0.u_gate fed from ray_clk, in front of the buffer, moves its macro pins by +22.6 ps and the registers by up to 0.8 ps (326 s)
    Power ECO: 8 cells added, 2 removed (macro_clock_buffer_5, macro_clock_buffer_7), 0 resized, 0 moved, 35 nets to route again

The any-hit pair's gates could feed only from the root of the hit record's tree, the first net
above both members' leaves, which brings their pins about 20 to 30 ps early. The operand RAM's gate
and the tag file's write gate took their buffer's place. The ray gates have no net above the ray
stage's own gate, so they add their delay. Detailed routing of the 35 nets went from 445 markers
to 0.

Results
-------

The sign-off on the updated kit passed every check but the record, which needs ``--record``:

::

    PASS  frozen       4 of 4 items passed, 209 s
    PASS  power        3 of 3 items passed, 542 s
    PASS  ir           2 of 2 items passed, 922 s
    PASS  faults       2 of 2 items passed, 148 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for whistler_lss_power_eco: run once with --record, and commit it
    pass drop/VDD 0.74014 % (at most 2), 5.18 mV at clkload82 (80.46, 48.33)
    pass drop/VSS 0.643 % (at most 2), 4.5 mV at delaybuf_16_core_clk (107.892, 86.4)
    pass gate_enable_tied the command exited with 2 and printed 'enable tied'
    pass gate_enable_high caught by bench:run/test=workload: %Error: lss_macro_clock_gate.sv:37: Assertion failed in whistler_lss_tb.dut.u_hit_record.u_hit_ram.u_gate ...

The own checks passed on the final database: ``check_macro_gates.tcl`` (10 macro clock pins
behind 8 gates), ``check_banned.tcl`` (0), ``check_floorplan.tcl``, ``check_targets.tcl``,
``scan_shift_sim.sh`` (16 of 16 chains), the four-state reset run on the patched RTL (540 cycles)
and the power map.

.. list-table::
   :header-rows: 1

   * - figure
     - run r23, kit-update ECO
     - run r24, power ECO
   * - power on the workload (TT)
     - 54.85 mW
     - 44.54 mW
   * - macros in the analysis (views and 2 mW each)
     - 26.14 mW
     - 15.89 mW
   * - setup, func, SS / TT / FF
     - +6.5 / +262.7 / +325.0 ps
     - +6.4 / +233.9 / +324.9 ps
   * - hold, func and shift, SS / TT / FF
     - +35.2 / +20.1 / +5.7 ps
     - +35.2 / +20.1 / +2.4 ps
   * - setup, shift, SS
     - +4.76 ns
     - +4.76 ns
   * - static IR drop, VDD and VSS
     - 1.770%, 1.531%
     - 0.740%, 0.643%
   * - busiest bump, VDD and VSS
     - 7.53 mW, 4.46 mW
     - 4.66 mW (same bump), 3.21 mW
   * - core_clk insertion and skew (SS)
     - 335.6 ps, 69.8 ps
     - 335.4 ps, 69.8 ps
   * - core_clk registers alone (SS)
     - latest 335.6 ps, skew 69.8 ps
     - latest 335.4 ps, skew 69.8 ps
   * - axi_clk insertion and skew (SS)
     - 292.8 ps, 9.7 ps
     - 292.4 ps, 9.7 ps
   * - clock-pin slew at TT, port skew core_clk at SS
     - 45.6 ps, 26.4 ps
     - 45.5 ps, 27.7 ps
   * - routed standard cells, SLVT share
     - 82,186, 14.85%
     - 82,192, 14.85%
   * - cells added, removed, resized, moved (frozen check)
     - against run r23's database
     - 8, 2, 0, 0 (134 nets routed again by the sign-off's count)
   * - DRC, LVS, routing
     - clean
     - clean (0 deck violations, LVS pass, 0 router violations)
   * - bench interval, worst-phase latency
     - 15, 64 cycles
     - 15, 64 cycles (patched RTL, locked bench)
   * - mutants, coverage
     - 28 of 30, 17 of 20; 99.84% and 99.66%
     - 28 of 30, 17 of 20; 99.84% and 99.66% (patched RTL)
   * - synthesis cells
     - 73,663 (release RTL)
     - 74,870 (patched RTL, used only for the netlist comparison)

Power and clock-pin arrival of each macro, from the sign-off's power report (``instances.tsv``,
views only, without the 2 mW each) and from ``check_targets.tcl`` (latency at SS):

.. list-table::
   :header-rows: 1

   * - macro
     - power, r23
     - power, r24
     - pin latency, r23
     - pin latency, r24
   * - tag register file (``rclk``, ``wclk``)
     - 4.427 mW
     - 0.436 mW
     - 299.2, 299.1 ps
     - 295.7, 298.4 ps
   * - operand RAM
     - 2.284 mW
     - 0.423 mW
     - 288.2 ps
     - 287.7 ps
   * - any-hit ``rf0`` (``rclk``, ``wclk``)
     - 1.799 mW
     - 0.137 mW
     - 307.0, 307.3 ps
     - 289.7, 291.4 ps
   * - any-hit ``rf1`` (``rclk``, ``wclk``)
     - 1.799 mW
     - 0.137 mW
     - 317.8, 317.8 ps
     - 290.1, 290.9 ps
   * - hit record
     - 0.965 mW
     - 0.198 mW
     - 309.8 ps
     - 304.0 ps
   * - ray macro 0
     - 0.435 mW
     - 0.283 mW
     - 295.2 ps
     - 319.3 ps
   * - ray macro 1
     - 0.435 mW
     - 0.283 mW
     - 291.9 ps
     - 316.4 ps
   * - total of the views
     - 12.144 mW
     - 1.897 mW
     -
     -

The eight gates draw 0.005 mW. The ray gates leave their pins at 319.3 and 316.4 ps, inside the
30 ps under 350 ps that the plan asks of a ray gate, and gain 0.15 mW each, about half the plan's
estimate. From the views' internal power (0.305 mW before and 0.154 mW after, against 2.15 mW for
a pin clocked in every cycle) the ray stage's clock ran in about 14% of cycles and the chip enable
is high in about 7%, while each macro's 0.129 mW of leakage stays. The synthesis of the
patched RTL has 1,207 more cells than the release RTL's although the gates add only eight and the
opening checks leave none (no ``open_toggle`` in the netlist). The mapping follows the changed
hierarchy, and that netlist serves only the netlist comparison, so the count is stated and not
pursued.

What is thin or unchecked
-------------------------

Hold at FF is +2.4 ps, from ``sm_ray_dir[18]`` to ray macro 0's ``wd_in[114]``, where run r23 had
+17.6 ps on that pin. The ray gate puts the pin 24 ps later at SS, and no net above the ray stage's
gate can feed it without leaving that gate. The figure is met and rests on the macros' typical
view, like every slack, power and IR figure here, which are estimates. The TT setup figure moved
from a ray macro data pin to the ray gate's enable (``sm_ray_valid`` to ``u_gate.u_icg/ENA``,
+233.9 ps), which the gate times against its own, earlier clock.

The run started from a copy of run r23's build folder, not from a clean checkout, so it is a trial
and not the release. A ``make -s check-targets-power`` without ``THREADS=8``, started beside the
sign-off, found the frozen stages' stamps changed, since the thread count is part of them, and began to place and route
the frozen design again. It was stopped in detailed routing and the frozen stages' files were put
back from run r23's folder. No input of the power ECO was changed by it, and the check was run
again with ``THREADS=8``. The record check is listed in ``signoff/pending`` until a run with
``--record``.
