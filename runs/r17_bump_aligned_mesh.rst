r17: M9 straps aligned with the bump lattice (IR trial)
=======================================================

``scripts/power_map.py`` on run r15 gives the busiest VDD bump 7.35 mW against the plan's 2.7 mW.
Its table shows a pattern beside the load: a bump whose 16 um pad covers two M9 straps of its rail
(10 feed points) carries about twice the current of a neighbour that covers one (5 points). The
M9 straps are on a 10.8 um pitch for each rail, which does not divide the 40 um bump pitch, so
the pads land on one or two straps depending on their place:

::

    VDD: 15 bumps, 70.37 mA in all
        x (um)   y (um) points      mA     mW
          23.2     68.3     10  10.500   7.35
          61.0     68.3      5   4.281   3.00
         142.0     28.3     10   6.168   4.32
         179.8     28.3      5   8.417   5.89

This trial moves the M9 straps of both rails to an 8 um pitch, offset so that every pad sits on
exactly two straps of its own rail (VDD straps at the lattice column +-4 um, VSS likewise, 4 um
apart). Widths stay 1.6 um. A script on a copy of the frozen database of run r15 removed the M9
straps, pins and M8 to M9 vias of both nets, drew the new straps and pins, and placed the same
via at each crossing with an M8 strap of the same net. M8 and M9 carry no signal, so the routing
is untouched. ``scripts/power_sources.tcl`` then wrote the feed points from the new straps (VDD 15
bumps and 150 points, VSS 24 bumps and 200 points, against 105 and 160), and ``signoff run
--only ir`` ran with them.

The first attempt also cut each M8 strap back to the new M9 span, which left the westmost M7 to M8
vias of VSS without M8 above them. ``signoff`` read ``fail drop/VSS: 2.8956 %`` at the tag macro.
The second kept each M8 strap's own span:

::

    PASS  ir           2 of 2 items passed, 539 s
    drop/VDD  1.6157 % (at most 2), 11.3 mV at u_prim_stage.u_tag_rf.u_macro (5.8, 65.808)
    drop/VSS  1.6057 % (at most 2), 11.2 mV at u_prim_stage.u_tag_rf.u_macro (5.8, 65.808)
    power_map: FAIL, the busiest bump carries 6.98 mW (at most 2.7 mW)

.. list-table::
   :header-rows: 1

   * - figure
     - run r15 (10.8 um M9 pitch)
     - aligned, 8 um M9 pitch
   * - busiest VDD bump
     - 7.35 mW at 23.2, 68.3 um
     - 6.98 mW at 182.5, 28.3 um
   * - second VDD bump
     - 5.89 mW at 179.8, 28.3 um
     - 6.67 mW at 22.5, 68.3 um
   * - static IR drop, VDD and VSS
     - 1.648%, 1.524%
     - 1.616%, 1.606%

Every bump now has the same feed, and the spread between neighbours shrinks, but the busiest
bump moves by 5% only. The two busiest bumps sit beside the macro groups: the FIFO data and tag
macros in the south-west (10.7 mW in the analysis) and the any-hit pair with the hit record in the
south-east (10.6 mW). The load itself is too large for the bump count. The 15 VDD bumps carry
3.28 mW each on average, so no grid can meet 2.7 mW at this power.

Where the power is
------------------

Of the 49.3 mW in the analysis, the seven macros take 26.2 mW. Each carries its typical view's own
power plus the 2 mW that the specification assigns to an active macro, since ``signoff`` adds
``macro_mw`` to a macro's own power. The typical views charge 1.345 pJ on every edge of each macro
clock pin, whatever the enables, so the tag register file alone draws 4.3 mW because its two clocks
run every cycle. The cells take 23.1 mW (4.7 mW of it in the clock network). Clocking each macro
only in the cycles that access it would remove most of the views' 12.2 mW. That needs a clock gate
in each memory wrapper, an RTL change, and is the next attempt on this item.

What was not done
-----------------

The frozen flow is unchanged: ``flow/pdn.tcl`` still draws the 10.8 um M9 pitch, and the trial
database was neither routed again nor checked for DRC. The power figure is the frozen design's
(sign-off's workload on the routed netlist of run r15). The figures rest on the macros'
typical-only views and are estimates.
