# Whistler-LSS

Whistler-LSS is the linear swept-sphere intersector of one GPU ray-tracing core. It tests rays
against the convex hull of two spheres (the cone tangent to both, cut at the tangency circles,
plus the two caps), keeps the nearest valid hit of each ray, and sends hits on non-opaque
primitives to the SM as candidates. It is one flat block, `whistler_lss`, in ASAP7 at 800 MHz
(SS, 0.63 V, 100 C), with seven SRAM macros, two multiply-add lanes (one test every 15 cycles)
and AXI4-Lite registers.

![Routed block](doc/images/routed.png)

The picture is the routed frozen design of release 1.1 (run r23): the primitive FIFO macros in the
south-west corner, the ray pair, the hit record and the any-hit pair along the south edge,
traversal pins on the west edge, SM pins on the east edge and AXI, clock, resets and scan at the
north centre. It is written by `flow/finish.tcl` and reduced to 800 pixels
(`convert final.png -resize 800x -colors 64`).

## Status

Release 1.1 is commit cf89385: the current RTL (frozen from commit 441416c, where two lanes solve
the cone around the axis point nearest the ray), its frozen design on the stock kit and its
kit-update ECO on the updated kit. Run r23 built both from one clean checkout of that commit, into
an empty build folder and with an empty home, and signed both off (see Release 1.1 below).
Both gave `SIGNOFF PASS` in `make signoff` and again with the release bars, and every own
check passed on both databases, so release 1.1 is **signed off**. `signoff/pending` is empty.

The specification's limit on power delivery is the static IR drop of each rail. The power of each
bump is handed to the chip as data (`doc/power_map_frozen.csv`, `doc/power_map_eco.csv`), since
the plan's figure of about 2.7 mW a bump came from an estimate at a single feed point and cannot be
met at 54 mW over 15 VDD bumps, while the IR analysis with the same bumps reads 1.77% and 1.53%
against 2% (review finding 22). The kit states no current-density rule, so electromigration of the
grid and the bumps is not judged in the block.

Slack, power and IR-drop figures rest on the macros' typical-only views and are estimates. The RTL
is frozen from commit 441416c, the last RTL change: an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

| target | specification | release 1.1 frozen design, stock kit (r23, commit cf89385; as r18 and r19) | release 1.1 ECO, updated kit (r23, commit cf89385; as r22) | ECO of release 1.0, updated kit (r14, rebuilt in r15) |
|---|---|---|---|---|
| test interval, two lanes | at most 15 cycles | 15.00 (window cycles over TESTS), bench `test=workload` | 15.00 | 15.00, release RTL |
| acceptance to update, uncontended | at most 72 cycles | 64 at the worst of 45 arrival phases (50 to 64), bench `test=latency` | 64 | 61, release RTL |
| setup, func, SS / TT / FF | 0 ps or better | +12.1 / +282.1 / +355.9 ps | +6.5 / +262.7 / +325.0 ps | +17.5 / +251.0 / +329.3 ps |
| hold, func and shift, SS / TT / FF | 0 ps or better | +36.1 / +21.2 / +9.8 ps | +35.2 / +20.1 / +5.7 ps | +26.2 / +11.1 / +2.7 ps |
| setup, shift, SS | 0 ps or better | +4.79 ns, with `scan_en` timed as an input | +4.76 ns | +4.68 ns |
| static IR drop | at most 2% per rail | VDD 1.767%, VSS 1.528% (at the tag macro) | VDD 1.770%, VSS 1.531% (at the tag macro) | VDD 1.649%, VSS 1.525% |
| power map by bump | data for the chip (the limit is the IR drop) | 39 bumps, busiest VDD 7.51 mW (10.74 mA) at 185.2, 28.9 um, busiest VSS 4.45 mW (6.35 mA) | 39 bumps, busiest VDD 7.53 mW (10.75 mA) at the same bump, busiest VSS 4.46 mW (6.38 mA) | 7.40 mW at the busiest VDD bump |
| clock-pin slew at typical | at most 60 ps | 46.4 ps | 45.6 ps (66.9 ps on 2 pins in run r21) | 53.0 ps |
| core_clk insertion, skew (SS) | 350 ps, 80 ps | 319.4 ps, 62.6 ps | 335.6 ps, 69.8 ps | 335.3 ps, 66.5 ps |
| axi_clk insertion, skew (SS) | 420 ps, 80 ps | 286.6 ps, 9.4 ps | 292.8 ps, 9.7 ps | 314.9 ps, 10.8 ps |
| port skew, core_clk | 5% of the period | 45.5 ps against 62.5 at SS | 26.4 ps against 62.5 at SS | 35.8 ps against 62.5 at SS |
| data slew and capacitance | Liberty's 320 ps | 286.8 ps worst, 0 pins over | 317.3 ps worst at SS, 0 pins over | 308.7 ps worst, 0 pins over |
| DRC, LVS, routing | clean | clean: 258 deck rules, LVS 7 of 7, 0 router violations | clean: 258 deck rules, LVS 7 of 7, 0 router violations | clean: 258 deck rules, LVS 7 of 7, 0 router violations |
| cells | about 76,000 placed (two lanes), ceiling 100,000 | 73,663 synthesised, 80,172 routed standard cells | 82,186 routed standard cells | 79,433 routed standard cells |
| outline | 3:2, die at most 28,800 um2 | core 203.31 x 135.54 um, die 206.55 x 137.70 um (28,442 um2) | as the frozen design | core 201.69 x 134.46 um, die 204.93 x 136.62 um (27,998 um2) |
| starting utilisation | 54% | 54.52% (taps included), 58.54% routed | 59.30% routed | 58.68% routed |
| SLVT share | at most 35% of cells | 14.57% | 14.85% | 15.38% |
| power | | 54.0 mW on the workload | 54.9 mW on the workload | 49.9 mW on the workload |
| banned by the kit update | 0 after the ECO | 5,078 (4,003 weak inverters and buffers, 1,075 four-input AOI and OAI) | 0 (`scripts/check_banned.tcl`) | 0 (`scripts/check_banned.tcl`) |
| reciprocal and square root | faithful over every mantissa | max 0.88 ulp (rcp), 0.75 ulp (rsqrt), 0 failures (`model/recip_prove.sh`, 3338709) | same unit | same unit |
| precision, segments 1 to 8192 radii long | hit or miss as in the exact geometry | 0 wrong of 1,680, worst error 0.0011 radii | same RTL as the frozen design | 28 wrong of 1,680 from 2,048 radii on, all in the cone (release RTL) |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20; the 5 survivors undecided by the proof and equal to the RTL in lockstep runs of 1,000,000 cycles (`tests/lockstep`) | 28 of 30, 17 of 20, the same survivors | 27 of 30, 18 of 20 (release RTL) |
| coverage | 90% of lines and branches | 99.84% of lines, 99.66% of branches | 99.84% of lines, 99.66% of branches | pass (release RTL) |
| scan | 16 chains, shift through every chain | 16 chains of 397 or 398 flops, 9 lockup latches, all 16 shift (`scripts/scan_shift_sim.sh`) | 16 chains (floorplan check) | chains unchanged (floorplan check) |

## Kit update

`scripts/kit_update.py` derives the updated kit into the build folder: 93 banned cells in each
corner (weak inverters and buffers and four-input AOI and OAI gates in every threshold voltage, and
the 33 SLVT sequential cells) marked `dont_use`, and the capacitance of M1 to M7 raised by 10% in
the layer RC and the extraction rules. On it, the frozen database of the current RTL (built in run
r19, the same as run r18's) reads:

| mode | setup WNS SS / TT / FF | hold WNS SS / TT / FF |
|---|---|---|
| func | -10.4 ps (13 endpoints) / +269.9 ps / +347.9 ps | +36.2 / +21.3 / +11.3 ps |
| shift | +4.78 / +4.83 / +4.85 ns | +36.2 / +21.3 / +11.3 ps |

and holds 5,078 banned instances (4,003 weak inverters and buffers, 1,075 four-input AOI and OAI,
no SLVT register). The release's ECO started from the frozen database of run r10, which read -12.6
ps on 2 endpoints at SS in `func` and held 4,840 banned instances. `make eco` takes a copy of the frozen database through two stages (runs r12 to
r14). The route repair stage replaces all 4,840, takes up every signal wire, routes the block again
globally, repairs on those global routes with the global-route stage's margins and routes every net
again in detail. Its clock-pin slew rule first moves a slow clock pin to a nearer leaf of its own
gate and buffers only the pins left over. The route fix stage then swaps the two drivers still over
the slew limit on the extraction to their SLVT twins, makes the two slew buffers in front of the
latest registers faster (`BUFx6f` in SLVT), and routes again one clock net that the new global route
had sent on a detour. The release 1.0 column above comes from that database. On the current
database the route repair left -5.0 ps at SS (runs r19 and r21), so the route fix stage now also
swaps the slowest stage of the worst path to its SLVT twin until the path meets the flow's 5 ps
margin, and gives a register over the slew limit the next drive of its own threshold voltage. In
run r21 that gave +6.4 ps at SS at sign-off, and every check passed but the clock-pin slew of two
registers that the route repair had moved to a leaf 23.8 um from its driver (66.9 ps at TT against
60). The route fix stage now also places a register whose clock pin is over 55 ps at SS beside its
leaf driver (commit a2e19bf). In run r22 that brought the worst clock pin to 45.6 ps at TT. Run
r23 rebuilt that ECO from a clean checkout of release 1.1 with the same figures, and the ECO column
above comes from its database.

The integration lead receives, from `make views` on the ECO database: the GDS, the LEF, Liberty at
SS and FF on the updated kit (each written in a session of its own), the netlist, the SPEF, the SDC
of each mode and the scan chain list, as listed in [doc/integration.rst](doc/integration.rst).
The views handed off are those that run r23 wrote from the ECO database of release 1.1, which the
release 1.1 ECO column describes.

## Release 1.1

Release 1.1 is commit cf89385. Run r23 ran `make -j3 -k signoff THREADS=8 "SIGNOFF_ARGS=-j 4
--record"` in one clean checkout of it, into an empty build folder and with an empty home, from
03:43 to 08:22 (4 hours 39 minutes, make returned 0), and the release runs in the same checkout:

| sign-off | `make signoff` | `signoff run ... --release` |
|---|---|---|
| frozen design, stock kit (`signoff/whistler_lss.toml`) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| ECO, updated kit (`signoff/whistler_lss_eco.toml`) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |

Own checks of the frozen design: `scripts/xprop_reset.sh` (540 cycles), `model/check_precision.py`
(0 violations, 0 wrong verdicts of 1,680), `scripts/scan_shift_sim.sh` (16 of 16 chains),
`scripts/check_targets.tcl`, `scripts/check_floorplan.tcl` and `scripts/power_map.py` passed. Own
checks of the ECO: `scripts/check_banned.tcl` (0 banned instances), the floorplan check, the
target check and the power map passed. The release carries the figures of the two release 1.1 columns
above, and the views handed off are run r23's. The commits after the release commit add
documents, run records, the power maps of this run, the lockstep runs and their `make lockstep`
target. None of them changes the RTL, the bench, a stage of the flow or a sign-off configuration.

## Release 1.0

Release 1.0 is commit 7e5c568: the frozen design of runs r10 and r15 on the stock kit and the
kit-update ECO of runs r14 and r15 on the updated kit, whose views are the ones handed off. In the
clean checkout of run r15, `signoff run signoff/whistler_lss.toml --release` gave `SIGNOFF PASS`
with 30 checks, and `signoff run signoff/whistler_lss_eco.toml --release` gave `SIGNOFF PASS` with
31 checks, the record included. The release carries the figures of the table above. It is released
with the project's own misses in `signoff/pending` (long-primitive precision and power per bump),
so the block is **not signed off** by this release.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/memory_models/` holds the macros' behavioural models |
| `tb/` | the self-checking top-level testbench and its open items |
| `model/` | the bit-exact reference model, the reciprocal table generator and its proof, the schedule generator |
| `tests/cases/` | test cases written by `model/make_cases.py` |
| `tests/unit/` | unit benches of the multiply-add, reciprocal, datapath, hit record and top |
| `tests/kit/` | fault tests of the kit-update derivation and the banned-cell check |
| `tests/lockstep/` | lockstep runs of the surviving mutants against the RTL, with the mutants as patches |
| `tests/cases/power_map/` | small current tables for the power map's own test (`tests/power_map_selftest.sh`) |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with the route repair and the kit-update swaps that the ECO uses |
| `scripts/` | own checks (floorplan and scan, targets on the routed design, scan shift simulation, four-state reset simulation, power by bump, banned cells), the bump feed points for IR drop, the derivation of the updated kit and the frozen database's timing on it |
| `signoff/` | the sign-off configurations of the frozen design and of the ECO, and the specification's locked limits |
| `doc/` | the specification, interface, design review and flow (reStructuredText) |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog 13, Python
3 with NumPy, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from `signoff` counts as
signed off.

## Test command

    make ci

This runs the power map's own test on small tables, then the flow through placement (without
timing-driven mode) and scan stitching,
`signoff run --early` and `scripts/check_floorplan.tcl` on the stitched database, and then
`signoff run signoff/whistler_lss.toml --only lock,design,bench,mutants,coverage,placement,goals
-D layout=stitched`, whose placement check measures the die area for its goal on the stitched
database. `.ci/run` installs what is missing and calls it.

Other targets: `make place`, `make cts`, `make route`, `make route_repair`, `make finish`, `make
gds` (one stage at a time, each after the ones before it), `make redo-STAGE`, `make kit-update`,
`make eco` (the kit-update ECO into `build/whistler_lss_eco/`), `make views` (GDS, LEF, Liberty at
both corners, netlist, SPEF, SDC of each mode and the scan chain list of the ECO database, in
`build/whistler_lss_eco/views/`), `make lockstep` (the surviving mutants against the RTL, about 20
minutes), and `make -j3 -k signoff`. That builds everything to GDS, signs
off the frozen design with the own checks (`scripts/xprop_reset.sh`, `model/check_precision.py`,
`scripts/scan_shift_sim.sh`, `scripts/check_targets.tcl`, `scripts/check_floorplan.tcl`,
`scripts/power_map.py`), and beside it times the frozen database on the updated kit, builds the ECO
and its views, and signs them off with `scripts/check_banned.tcl`, the floorplan check, the target
check and the power map on the updated kit. It took
about five and a half hours on 8 threads in run r15. On the 2.0 GHz machine of runs r19 and r21
the frozen half took about six hours, and the ECO about five more (route repair and route fix
about four, sign-off one), so the whole target takes about eleven hours there. In run r23, on a
15-core machine, it took 4 hours 39 minutes. The unit benches are in `tests/unit/*/run.sh`.
