r28: power ECO of release 1.2 without the ray gates
===================================================

Run r27 left the power ECO of release 1.2 routed but not signed off, with its ray gates putting the
ray macros' clock pins at 353.9 and 350.5 ps against the insertion limit of 350 ps. Commit c320e9d
takes the ray gates out of ``eco/power/macro_clock_gates.patch``, so the patch gates the tag
register file, the operand RAM, the any-hit pair and the hit record (6 gates for 8 of the 10 macro
clock pins). ``flow/power_eco.tcl`` now adds only the gates that the patched synthesis has, and
``scripts/check_macro_gates.tcl`` expects a gate exactly where the patched design has one. Before
the run, the check was run on run r27's 8-gate database against a copy of that run's netlist with
the ray gates renamed, and it failed on both ray pins as it should:

::

    check_macro_gates: FAIL, 2 of 10 macro clock pins failed in .../whistler_lss_power/final.odb

The run was a fresh clone of commit c320e9d with ``build`` linked to run r27's build folder, so
that make took run r27's frozen design and kit-update ECO as they were. Their stamps matched, and
make printed ``inputs of ... changed`` only for the power level (``rtl``, ``synth``,
``power_eco``, ``finish``, ``gds``). It ran alone on the machine, with an empty home:

::

    env -i PATH=... HOME=(empty) FLOW_HOME=... PYTHON_EXE=... \
        make -k signoff-power THREADS=8 "SIGNOFF_ARGS=-j 4 --record"

Power ECO
---------

The patched copy synthesised to 75,385 cells (9,259.1 um2). The stage found the two ray gates
missing from it and left those pins on the ray stage's clock:

::

    Power ECO: u_ray_stage.u_ray_ram0.u_gate is not in the patched design, 1 macro clock pins stay ungated
    Power ECO: u_ray_stage.u_ray_ram1.u_gate is not in the patched design, 1 macro clock pins stay ungated
    Power ECO: 6 gates for 8 macro clock pins
    Power ECO: 6 cells added, 4 removed, 0 resized, 0 moved, 24 nets routed again, 0 DRC markers
    worst slack max 4.83
    worst slack min 4.12

Each gate took the feed of run r27: the any-hit pair's two gates in front of their buffers on the
root of ``hit_clk``, and the hit record, operand RAM and tag gates in the place of their macro
clock buffers, one level up their unit's tree. The detailed route peaked at 29.7 GB. After
extraction, ``scripts/check_targets.tcl`` read the macro pins at SS between 269.6 ps (any-hit
``wclk``) and 301.7 ps (the ungated first ray macro):

::

    core_clk at slow: macro clock pin u_hit_record.u_hit_ram.u_macro/clk at 283.5 ps
    core_clk at slow: macro clock pin u_prim_stage.u_tag_rf.u_macro/rclk at 287.2 ps
    core_clk at slow: macro clock pin u_ray_stage.u_ray_ram0.u_macro/clk at 301.7 ps
    core_clk at slow: macro clock pin u_ray_stage.u_ray_ram1.u_macro/clk at 300.1 ps
    PASS core_clk insertion delay: 325.9 ps at slow over 6424 sinks, 213.3 ps at fast (at most 350 ps at slow)
    PASS core_clk skew: 70.0 ps at slow, 57.3 ps at fast (within 80 ps at slow)

Sign-off
--------

The power sign-off ran from 16:15 to 16:55, from 16:30 beside the frozen design's ``--release``
run. It passed, and its record wrote the power ECO's rows of ``runs/signoff.csv`` for the first
time:

::

    PASS  equiv        6 of 6 items passed, 330 s
    PASS  bench        15 of 15 items passed, 449 s
    PASS  ir           2 of 2 items passed, 1052 s
    PASS  drc          3 of 3 items passed, 1977 s
    PASS  mutants      2 of 2 items passed, 2219 s
    PASS  faults       2 of 2 items passed, 207 s
    figures: ... synth_cells=75385 ... cell_area_um2=10692 ... power_mw=45.243 period_ns=1.25
             setup_slack_ns=0.00483 hold_slack_ns=0.004119 ...
    SIGNOFF PASS whistler_lss_power_eco: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - kit-update ECO (run r27)
     - power ECO, this run
   * - setup, ``func``, SS / TT / FF
     - +4.8 / +231.9 / +322.1 ps
     - +4.8 / +232.1 / +321.9 ps
   * - hold, ``func`` and ``shift``, SS / TT / FF
     - +32.8 / +19.4 / +4.2 ps
     - +32.8 / +19.4 / +4.1 ps
   * - setup, ``shift``, SS
     - +4.70 ns
     - +4.70 ns
   * - power on the workload, TT
     - 55.27 mW
     - 45.24 mW
   * - macros' views (tag, operand RAM, any-hit pair, hit record, ray pair)
     - 12.15 mW (4.427, 2.287, 1.799 + 1.799, 0.965, 0.435 + 0.435)
     - 2.20 mW (0.435, 0.425, 0.137 + 0.137, 0.198, 0.435 + 0.435)
   * - static IR drop, VDD / VSS
     - 1.776% / 1.535%
     - 0.741% / 0.634%, at the tag macro
   * - busiest bumps, VDD / VSS
     - 7.58 mW (10.83 mA) / 4.50 mW (6.42 mA)
     - 4.71 mW (6.74 mA) at 185.2, 28.9 um / 3.33 mW (4.76 mA) at 42.4, 48.9 um
   * - worst data slew, clock-pin slew at TT
     - 316.6 ps, 45.1 ps
     - 316.6 ps at SS (0 pins over 320 ps), 45.1 ps
   * - port skew, core_clk at SS
     - 13.7 ps
     - 9.6 ps (mean 289.9 ps)
   * - core_clk insertion and skew at SS
     - 325.9 ps, 70.0 ps
     - 325.9 ps, 70.0 ps
   * - axi_clk insertion and skew at SS
     - 296.8 ps, 11.3 ps
     - 297.1 ps, 11.7 ps
   * - routed standard cells, SLVT share
     - 85,118, 15.36%
     - **85,120**, 15.36%
   * - mutants, coverage
     - 28 of 30, 18 of 20; 99.84% of lines, 99.66% of branches
     - 28 of 30, 18 of 20; 99.84% of lines, 99.66% of branches

The power is 0.70 mW above trial run r24's 44.54 mW. About 0.42 mW of that is the larger
kit-update ECO that this run starts from (55.27 mW against 54.85), and about 0.30 mW is the ray
pair, whose macros keep 0.435 mW each against 0.28 mW with their gates in run r24. The views' share
and the power by bump come from the macros' typical views and are estimates.

The own checks gave ``check_banned: PASS, no banned cell``, ``check_macro_gates: PASS, 8 of 10
macro clock pins behind 6 gates``, ``XPROP PASS: 540 cycles checked``, ``scan_shift: 16 passed, 0
failed`` and the power map of 39 bumps (``doc/power_map_power_eco.csv``). ``check_floorplan.tcl``
passed every item but the listed starting utilisation, and ``check_targets.tcl`` failed on the two
items that run r27's kit-update ECO failed, both listed in ``signoff/pending``:

::

    FAIL starting utilisation: 55.51% (54% within 1 point)
    FAIL cell count: 85120 standard cells (at most 83600, planned about 76000)

The power ECO adds 6 gates and removes 4 buffers, so it carries the kit-update ECO's cell count
over by 2.

Synthesis trial
---------------

Both misses come from the size of the mended RTL's synthesis. Its generic logic is 196,059 cells
against release 1.1's 195,669 (0.2% more, nearly all in the hit record's end-marker queue), while
the mapped area grew from 9,041.5 um2 to 9,312.6 um2 (3%). The mapping spreads that much between
near-equal netlists: the power ECO's patched copy, with six gate wrappers more, mapped to 9,259.1
um2 in this run. A synthesis of this commit with the ABC script's ``upsize -c`` step left out, in a
scratch folder, gave 9,297.6 um2, so the upsizing is not what grew the area. The starting
utilisation can only come back within 1 point of 54% with about 140 um2 less cell area in the same
core, which needs a new frozen design and a full release run.

Release runs
------------

The ``--release`` runs of the three configurations were made in the same checkout, each with its
own ``--out`` folder under ``build/signoff_release/`` and at most two at a time, with no detailed
route beside them:

::

    signoff run signoff/whistler_lss.toml --release -j 4 --out build/signoff_release/whistler_lss

The frozen design's ran from 16:30 to 17:04, the kit-update ECO's from 17:04 to 17:39 and the power
ECO's from 17:07 to 17:47. All three passed, and their record checks found the figures of
``runs/signoff.csv``:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS whistler_lss: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS whistler_lss_eco: 31 passed; not applicable: antenna, levels, faults
    PASS  faults       2 of 2 items passed, 207 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS whistler_lss_power_eco: 32 passed; not applicable: antenna, levels

The ``--release`` runs judge the sign-off's checks only. The project's own checks of run r27 and
this run still fail on the starting utilisation and the cell count, so release 1.2 is not signed
off.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - time
   * - patched copy and its synthesis, from 15:27
     - 15:31
     - 4 minutes
   * - power ECO, with its detailed route
     - 16:08
     - 37 minutes
   * - finish, GDS, views
     - 16:14
     - 6 minutes
   * - power sign-off
     - 16:55
     - 40 minutes
   * - own checks
     - 17:01
     - 6 minutes
   * - ``--release`` runs of the three configurations, from 16:30
     - 17:47
     - 77 minutes

What was not run
----------------

The frozen design and the kit-update ECO were not built again, since no input of theirs changed
since run r27, and their sign-offs stand from run r27. The four surviving mutants were not run in
lockstep again, because the RTL outside the patch has not changed since commit 463df83. Slack,
power and IR-drop figures rest on the macros' typical-only views and are estimates.
