# Whistler-LSS

Whistler-LSS is the linear swept-sphere intersector of one GPU ray-tracing core. It tests rays
against the convex hull of two spheres (the cone tangent to both, cut at the tangency circles,
plus the two caps), keeps the nearest valid hit of each ray, and sends hits on non-opaque
primitives to the SM as candidates. It is one flat block, `whistler_lss`, in ASAP7 at 800 MHz
(SS, 0.63 V, 100 C), with seven SRAM macros, two multiply-add lanes (one test every 15 cycles)
and AXI4-Lite registers.

![Routed block](doc/images/routed.png)

The picture is the routed power ECO database of release 1.2 (run r28): the primitive FIFO macros in the
south-west corner, the ray pair, the hit record and the any-hit pair along the south edge,
traversal pins on the west edge, SM pins on the east edge and AXI, clock, resets and scan at the
north centre. It is written by `flow/finish.tcl` and reduced to 800 pixels
(`convert final.png -resize 800x -colors 64`).

## Targets

Release 1.1 (commit cf89385, run r23) is the signed-off block. Release 1.2 mends the end-marker
queue in the RTL and adds the power ECO. Its frozen design and its kit-update ECO were built and
signed off from one clean checkout of commit ad6b9e2 in run r27, and its power ECO, without the ray
gates, was built on that kit-update ECO and signed off from commit c320e9d in run r28. The table
gives those runs. The flow has changed since (commits eb50bfb to 2228cde), and its new frozen
design (run r31) is described under Status.

| target | specification | frozen design, release 1.2, stock kit (run r27) | kit-update ECO, release 1.2, updated kit (run r27) | power ECO, release 1.2, updated kit (run r28) |
|---|---|---|---|---|
| test interval, two lanes | at most 15 cycles | 15.00 (window cycles over TESTS, bench `test=workload`), 15.000 with two end markers after every test (`test=end_markers`) | 15.00 (same RTL) | 15.00 (patched RTL) |
| acceptance to update, uncontended | at most 72 cycles | 64 at the worst of 45 arrival phases (50 to 64, bench `test=latency`, edges from acceptance to `trv_upd_valid` as doc/schedule.rst counts them) | 64 | 64 |
| setup, func, SS / TT / FF | 0 ps or better | +15.2 / +233.2 / +318.8 ps | +4.8 / +231.9 / +322.1 ps | +4.8 / +232.1 / +321.9 ps |
| hold, func and shift, SS / TT / FF | 0 ps or better | +36.3 / +22.6 / +11.0 ps | +32.8 / +19.4 / +4.2 ps | +32.8 / +19.4 / +4.1 ps |
| setup, shift, SS | 0 ps or better | +4.70 ns (`scan_en` timed as an input) | +4.70 ns | +4.70 ns |
| power on the workload | at most 46 mW after the power ECO | 54.4 mW | 55.3 mW | 45.2 mW (macros' views 2.20 mW, 12.15 before) |
| static IR drop | at most 2% per rail | VDD 1.773%, VSS 1.532% (at the tag macro) | VDD 1.776%, VSS 1.535% | VDD 0.741%, VSS 0.634% |
| power map by bump | data for the chip (the limit is the IR drop) | 39 bumps, busiest VDD 7.57 mW (10.81 mA) at 185.2, 28.9 um, busiest VSS 4.48 mW (6.40 mA) | busiest VDD 7.58 mW (10.83 mA) at the same bump, busiest VSS 4.50 mW (6.42 mA) | busiest VDD 4.71 mW (6.74 mA) at the same bump, busiest VSS 3.33 mW (4.76 mA) |
| clock-pin slew at typical | at most 60 ps | 37.1 ps | 45.1 ps | 45.1 ps |
| core_clk insertion, skew (SS) | 350 ps, 80 ps | 312.1 ps, 57.5 ps | 325.9 ps, 70.0 ps | 325.9 ps, 70.0 ps (macro pins 269.6 to 301.7 ps) |
| axi_clk insertion, skew (SS) | 420 ps, 80 ps | 293.1 ps, 10.4 ps | 296.8 ps, 11.3 ps | 297.1 ps, 11.7 ps |
| port skew, core_clk | 5% of the period | 13.5 ps against 62.5 at SS | 13.7 ps against 62.5 at SS | 9.6 ps against 62.5 at SS |
| data slew and capacitance | Liberty's 320 ps | 296.1 ps worst, 0 pins over | 316.6 ps worst at SS, 0 pins over | 316.6 ps worst at SS, 0 pins over |
| DRC, LVS, routing | clean | clean (258 deck rules, LVS 7 of 7, 0 router violations) | clean (258 deck rules, LVS 7 of 7, 0 router violations) | clean (258 deck rules, LVS 7 of 7, 0 router violations) |
| cells | about 76,000 placed (two lanes), ceiling 100,000 | 75,877 synthesised, 82,592 routed standard cells | **85,118** routed standard cells (2,526 added), over the project check's 83,600 and listed in `signoff/pending` | **85,120** routed standard cells (6 gates added, 4 buffers removed, 0 moved or resized), listed with the kit-update ECO's |
| outline | 3:2, die at most 28,800 um2 | core 203.31 x 135.54 um, die 206.55 x 137.70 um (28,442 um2), pins and macros as release 1.1 | as the frozen design (0 changes of ports, pins, pin order or outline) | as the frozen design (0 changes) |
| starting utilisation | 54% | **55.51%** (taps included, listed in `signoff/pending`), 59.62% routed | as the frozen design, 60.51% routed | as the frozen design, 60.51% routed |
| SLVT share | at most 35% of cells | 15.22% | 15.36% | 15.36% |
| banned by the kit update | 0 after the ECO | 5,362 in the frozen design (3,803 inverters below drive 2, 1,559 four-input AOI and OAI) | 0 | 0 |
| reciprocal and square root | faithful over every mantissa | max 0.88 ulp (rcp), 0.75 ulp (rsqrt), 0 failures (`model/recip_prove.sh`, commit 3338709) | same unit | same unit |
| precision, segments 1 to 8192 radii long | hit or miss as in the exact geometry | 0 wrong of 1,680, worst error 0.0011 radii | same arithmetic | same arithmetic |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (the 4 survivors are equal to the RTL in lockstep runs of 1,000,000 cycles on commit 463df83, `tests/lockstep`) | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| coverage | 90% of lines and branches | 99.84% of lines, 99.66% of branches | 99.84%, 99.66% | 99.84%, 99.66% |
| scan | 16 chains, shift through every chain | 16 chains of 403 or 404 flops, 9 lockup latches, all 16 shift (`scripts/scan_shift_sim.sh`) | 16 chains | 16 chains, all 16 shift |

Slack, power and IR-drop figures rest on the macros' typical-only views and are estimates. The
limit on power delivery is the static IR drop of each rail. The power of each bump is data for the
chip ([doc/power_map_frozen.csv](doc/power_map_frozen.csv) from run r26,
[doc/power_map_eco.csv](doc/power_map_eco.csv) from run r27, and
[doc/power_map_power_eco.csv](doc/power_map_power_eco.csv) from run r28) and is not judged in the
block, because the plan's earlier figure of about 2.7 mW a bump cannot be met at 54 mW over 15 VDD
bumps (finding 22 of the [design review](doc/design_review.rst)). The kit states no current-density
rule, so electromigration of the grid and the bumps is not judged.

## Status

Release 1.1 is **signed off**. It is commit cf89385 and holds its frozen design on the stock kit
and its kit-update ECO on the updated kit, both built and signed off from one clean checkout in
run r23. Its views are the signed-off ones.

Release 1.2 is **not signed off**, because two targets of the project's own checks are missed.
Its RTL gives the end-marker queue 10 entries (4 before), so two end markers after every test no
longer cost issue intervals (run r25), and its power ECO gates the tag register file, the operand
RAM, the any-hit pair and the hit record (`eco/power/macro_clock_gates.patch`).

- The frozen design gave `SIGNOFF PASS` (29 checks) on the stock kit and the kit-update ECO
  `SIGNOFF PASS` (30 checks) on the updated kit in run r27, from one clean checkout of commit
  ad6b9e2. The power ECO gave `SIGNOFF PASS` (31 checks) on the updated kit in run r28, from commit
  c320e9d on run r27's kit-update ECO, whose inputs that commit did not change. The `--release`
  runs of all three configurations passed in run r28 (30, 31 and 32 checks). Release 1.2's views
  are those of run r28's power ECO.
- The ray gates are left out. On this kit-update ECO they put the ray macros' clock pins at 353.9
  and 350.5 ps against the insertion limit of 350 ps (run r27), and the design review keeps a ray
  gate only with 30 ps to spare. They would have saved about 0.3 mW.
- Two targets of the project's own checks are missed on those databases. The mended RTL
  synthesised to 9,312.6 um2 of cells there, which fills release 1.1's core to 55.51% against
  54% +-1, and the kit-update ECO ends at 85,118 routed standard cells and the power ECO at 85,120,
  against the project's 83,600 (about 76,000 planned).
- The flow now synthesises without ABC's buffers, which the placement replaced anyway, so the same
  RTL starts at 53.82% in release 1.1's core (runs r29 and r31). It repairs hold to 5 ps before
  routing, as the route repair does on the extraction, in place of 15 ps, and the kit-update ECO
  repairs setup in place before it adds buffers (830 fewer cells on run r27's frozen design). The
  new frozen design, run r31, counted 81,311 standard cells in its route repair (82,592 in run
  r27), but its route repair had not finished its detailed routing when the run was stopped, and
  it has not been signed off. Its kit-update ECO and power ECO have not been built yet, so the cell count of the ECOs stands in `signoff/pending` with run r27's
  and run r28's figures, and release 1.2's views are still run r28's.

The history of releases 1.0 and 1.1 and of the kit update is in
[doc/releases.rst](doc/releases.rst), and every run that decided something has a record in
[runs/](runs/index.rst).

## Build and test

The test command is

    make ci

It runs the power map's own test on small tables, then the flow through placement (without
timing-driven mode) and scan stitching, `signoff run --early` and `scripts/check_floorplan.tcl` on
the stitched database, and then `signoff run signoff/whistler_lss.toml --only
lock,design,bench,mutants,coverage,placement,goals -D layout=stitched`, whose placement check
measures the die area for its goal on the stitched database. `.ci/run` installs what is missing and
calls it.

| target | result |
|---|---|
| `make place`, `make cts`, `make route`, `make route_repair`, `make finish`, `make gds` | one stage of the frozen design, after the ones before it |
| `make redo-STAGE` | the stage again |
| `make kit-update` | the updated kit, derived into the build folder |
| `make eco` | the kit-update ECO, in `build/whistler_lss_eco/` |
| `make views` | the hand-off views of the power ECO, in `build/whistler_lss_power/views/` (see [doc/integration.rst](doc/integration.rst)) |
| `make power-rtl`, `make power-synth` | the patched copy of the RTL and its synthesis, in `build/whistler_lss_power/` |
| `make power-eco` | the power ECO, in `build/whistler_lss_power/` |
| `make check-macro-gates` | the gate, enable and test enable in front of every macro clock pin (`scripts/check_macro_gates.tcl`) |
| `make lockstep` | the surviving mutants against the RTL, about 20 minutes |
| `make -k signoff` | the frozen design, the kit-update ECO and the power ECO, each built and signed off with its project checks |

The unit benches are in `tests/unit/*/run.sh`. The whole sign-off of release 1.1 took 4 hours 39
minutes on a 15-core machine in run r23.

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog 13, Python
3 with NumPy, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from `signoff` counts as
signed off.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the macros' behavioural models in `rtl/memory_models/` |
| `eco/` | the power ECO's RTL patch (`eco/power/macro_clock_gates.patch`) |
| `tb/` | the self-checking top-level testbench and its open items |
| `model/` | the bit-exact reference model, the reciprocal table generator and its proof, the schedule generator |
| `tests/cases/` | test cases written by `model/make_cases.py` |
| `tests/cases/power_map/` | small current tables for the test of the power map (`tests/power_map_selftest.sh`) |
| `tests/unit/` | unit benches of the multiply-add, reciprocal, datapath, hit record and top |
| `tests/kit/` | fault tests of the kit-update derivation and the banned-cell check |
| `tests/faults/` | deliberate faults that the sign-off plants to show that the project checks fail on a bad input |
| `tests/lockstep/` | lockstep runs of the surviving mutants against the RTL, with the mutants as patches |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with the route repair and the kit-update swaps that the kit-update ECO uses and the power ECO stage (`flow/power_eco.tcl`) |
| `scripts/` | project checks (floorplan and scan, targets on the routed design, macro clock gates, scan shift simulation, four-state reset simulation, power by bump, banned cells), the bump feed points for IR drop, the derivation of the updated kit and the frozen database's timing on it |
| `signoff/` | the sign-off configurations of the frozen design, the kit-update ECO and the power ECO, and the specification's locked limits |
| `doc/` | the specification, interface, integration notes, design review, flow and release history (reStructuredText) |
| `runs/` | the table of runs and a record of each run that decided something |
