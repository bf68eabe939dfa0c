r20: clock gates in front of the FIFO and any-hit macros (power trial)
=====================================================================

Run r18 left the busiest VDD bump at 7.51 mW against about 2.7 mW. Run r17 had shown that the
grid does not set that figure, since the 15 VDD bumps carry 3.6 mW each on average at 54.0 mW.
Of those 54.0 mW the seven macros take 26.1 mW: 14 mW are the 2 mW that the specification gives
each active macro, and 12.3 mW are the typical views' own power. The views charge 1.345 pJ on
every edge of a clock pin whatever the enables, and every macro clock ran on its unit's clock,
which is on in nearly every cycle of the workload:

::

    u_prim_stage.u_tag_rf.u_macro                        fakeregfile_64x64    4.43 mW
    u_prim_stage.u_prim_ram.u_macro                      fakeram7_64x256      2.28 mW
    u_hit_record.u_anyhit_queue.u_anyhit_rf.u_anyhit_rf0  fakeregfile_128x64   1.80 mW
    u_hit_record.u_anyhit_queue.u_anyhit_rf.u_anyhit_rf1  fakeregfile_128x64   1.80 mW
    u_hit_record.u_hit_ram.u_macro                       fakeram_256x64       0.97 mW

This trial lowers the load instead of the grid. Each FIFO macro and the any-hit pair get a clock
gate (``lss_clock_gate``, an LVT ``ICGx4``) in their wrapper, enabled by the macro's own enables:
a read gate and a write gate for the tag register file and for the any-hit pair, and one gate on
``ce_in`` for the operand RAM. That is 5 gates for 7 of the 10 macro clock pins. The models read
and write only in enabled cycles, so the function is the same. The hit record macro stays on its
unit clock, because its write enable comes from the compare loop, the slowest path at SS, and the
ray macros draw 0.43 mW each. ``flow/cts.tcl`` takes a gated macro off the tree at its gate's
clock pin and balances the macro's own pin, as for the other macros. The change is
``runs/r20_macro_clock_gates.patch`` (``git diff`` of the trial against commit 2a42428), and the
frozen design does not carry it.

The top-level bench passed on the trial RTL (``signoff run --only design,bench``: 14 of 14, interval
15, latency 64) and so did the four-state reset simulation (``XPROP PASS: 540 cycles checked``).
``make flow THREADS=8`` ran from an empty build folder through detailed routing: 73,752 cells in
synthesis (73,670 in run r18), the same outline of 206.55 by 137.70 um, no overflow and WNS 0 after
the global-route repair, and 56 minutes of detailed routing to 0 violations. To judge the power
without the route repair stage, ``flow/finish.tcl`` wrote the final database from the routed one,
and ``signoff run --only power,ir`` ran on it:

::

    PASS  power        3 of 3 items passed, 213 s
    PASS  ir           2 of 2 items passed, 344 s
    figures: power_mw=44.765
    pass drop/VDD | 0.73114 % (at most 2), 5.12 mV at u_prim_stage.u_tag_rf.u_macro (5.8, 65.808)
    pass drop/VSS | 0.71386 % (at most 2), 5 mV at clkbuf_1_0__f_clk (102.222, 70.2)
    power_map: FAIL, the busiest bump carries 4.90 mW (at most 2.7 mW)

.. list-table::
   :header-rows: 1

   * - figure
     - run r18 (frozen)
     - trial
   * - power on the workload
     - 54.0 mW
     - 44.8 mW
   * - macros in the analysis (views and 2 mW each)
     - 26.1 mW
     - 17.0 mW
   * - tag, operand and any-hit macros, views only
     - 4.43, 2.28, 1.80 and 1.80 mW
     - 0.44, 0.42, 0.14 and 0.14 mW
   * - busiest VDD bump
     - 7.51 mW at 185.2, 28.9 um
     - 4.90 mW at 185.2, 28.9 um
   * - south-west VDD bumps
     - 6.45 and 6.33 mW
     - 4.08 and 3.78 mW
   * - static IR drop, VDD and VSS
     - 1.767%, 1.528%
     - 0.731%, 0.714%

The cells draw what they drew before (clock network 5.10 against 5.09 mW), so the whole saving is
in the macros' clock pins. The busiest bump still carries 4.90 mW. It sits over the any-hit pair,
whose 2 mW each from the specification put 4 mW there before any cell is counted. Even spread evenly, 44.8 mW over the 15 VDD bumps is 2.98 mW a bump, so no
grid or placement in the block meets about 2.7 mW at this load. This is the third attempt on the
power map, after the grid over the macros (run r08) and M9 on the bump lattice (run r17).

The tree of the trial is not ready for sign-off. With the gates in front of them, the tag macro's
pins were fed from the primitive stage's gate output itself, which loaded that net, and the
primitive stage's sinks came out 33 ps after the core mean (344.1 against 310.7 ps). The register
spread after the tree step was 72.2 ps, where run r18 had 48.7 ps.

What was not done
-----------------

The trial was not taken through the route repair stage, timing and clock sign-off, DRC or LVS,
and the unit benches and mutants were not run on its RTL (the hit record's unit bench does not
connect the new ``scan_en`` port). The RTL stays frozen at commit 441416c, and the frozen and ECO
databases do not carry the gates. The figures rest on the macros' typical-only views and are
estimates.
