# Whistler-LSS

Whistler-LSS is the linear swept-sphere intersector of one GPU ray-tracing core. It tests rays
against the convex hull of two spheres (the cone tangent to both, cut at the tangency circles,
plus the two caps), keeps the nearest valid hit of each ray, and sends hits on non-opaque
primitives to the SM as candidates. It is one flat block, `whistler_lss`, in ASAP7 at 800 MHz
(SS, 0.63 V, 100 C), with seven SRAM macros, two multiply-add lanes (one test every 15 cycles)
and AXI4-Lite registers.

![Routed block](doc/images/routed.png)

The picture is the routed frozen design of run r18: the primitive FIFO macros in the south-west
corner, the ray pair, the hit record and the any-hit pair along the south edge, traversal
pins on the west edge, SM pins on the east edge and AXI, clock, resets and scan at the north centre.
It is written by `flow/finish.tcl` and reduced to 800 pixels
(`convert final.png -resize 800x -colors 64`).

## Status

The RTL changed after release 1.0 (commit 7e5c568). With two lanes the cone is now solved around
the axis point nearest the ray (commit 441416c, the form of run r16), so the long-primitive
precision check passes: no wrong verdict of 1,680 in the length sweep, where the release gave 28.
The bench's worst-phase latency rose from 61 to 64 cycles, and synthesis from 71,464 to 73,670
cells, which moved the outline to 28,442 um2.

Run r18 took the frozen design of that RTL from a clean checkout to GDS and signed it off on the
stock kit: `SIGNOFF PASS` with 29 checks, and `runs/signoff.csv` holds its record. Run r19 built it
again from a clean checkout on a new, slower machine, and every stage gave run r18's figures
(`SIGNOFF PASS` with 29 checks, setup +12.1 ps and hold +9.8 ps, the own checks passing but
the power map). Run r21 took that database through the kit-update ECO to GDS, views and sign-off on
the updated kit, and missed on one check: two clock pins read 66.9 ps of slew at TT against 60, two
registers that the route repair stage had moved to a leaf whose driver is 23.8 um away. The route
fix stage now places such a register beside its leaf driver (commit a2e19bf), and run r22, the ECO
again from the route fix on, signed off: `SIGNOFF PASS` with 30 checks, and `runs/signoff.csv`
holds its record.

The project's own checks pass on the frozen design and on the ECO except the power per bump, which
stands in `signoff/pending` for both, so the block is still **not signed off**. The busiest bump carries
7.51 mW against about 2.7 mW. The 15 VDD bumps carry 3.6 mW each on average at 54.0 mW, and M9
straps aligned with the bump lattice brought the busiest bump of the previous design from 7.35 to
6.98 mW only (run r17), so the load and not the grid sets it. Seven macros draw 26.1 mW of the
54.0 mW in the analysis, because each is charged its typical view's own power, clock edges
included, as well as the 2 mW that the specification gives it.

Slack, power and IR-drop figures rest on the macros' typical-only views and are estimates. The RTL
is frozen from commit 441416c, the last RTL change: an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

| target | specification | frozen design, stock kit (r18, repeated in r19, commit 441416c) | ECO of the current RTL, updated kit (r22, commit a2e19bf) | ECO of release 1.0, updated kit (r14, rebuilt in r15) |
|---|---|---|---|---|
| test interval, two lanes | at most 15 cycles | 15.00 (window cycles over TESTS), bench `test=workload` | 15.00 | 15.00, release RTL |
| acceptance to update, uncontended | at most 72 cycles | 64 at the worst of 45 arrival phases (50 to 64), bench `test=latency` | 64 | 61, release RTL |
| setup, func, SS / TT / FF | 0 ps or better | +12.1 / +282.1 / +355.9 ps | +6.5 / +262.7 / +325.0 ps | +17.5 / +251.0 / +329.3 ps |
| hold, func and shift, SS / TT / FF | 0 ps or better | +36.1 / +21.2 / +9.8 ps | +35.2 / +20.1 / +5.7 ps | +26.2 / +11.1 / +2.7 ps |
| setup, shift, SS | 0 ps or better | +4.79 ns, with `scan_en` timed as an input | +4.76 ns | +4.68 ns |
| static IR drop | at most 2% per rail | VDD 1.767%, VSS 1.528% (at the tag macro) | VDD 1.770%, VSS 1.531% (at the tag macro) | VDD 1.649%, VSS 1.525% |
| power per bump | about 2.7 mW | 7.51 mW at the busiest VDD bump (open) | 7.53 mW at the busiest VDD bump (open) | 7.40 mW at the same bump (open) |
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
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 (r18); 28 of 30, 17 of 20 with the overflow cases near `a` (CI at b7fb119) | passed in its sign-off (r22) | 27 of 30, 18 of 20 (release RTL) |
| coverage | 90% of lines and branches | 99.84% of lines, 99.66% of branches | passed in its sign-off (r22) | pass (release RTL) |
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
leaf driver (commit a2e19bf). In run r22 that brought the worst clock pin to 45.6 ps at TT, and the
ECO column above comes from that database.

The integration lead receives, from `make views` on the ECO database: the GDS, the LEF, Liberty at
SS and FF on the updated kit (each written in a session of its own), the netlist, the SPEF, the SDC
of each mode and the scan chain list, as listed in [doc/integration.rst](doc/integration.rst).
The views handed off are those that run r22 wrote from the ECO database that the ECO column of
the current RTL describes.

## Release 1.0

Release 1.0 is commit 7e5c568: the frozen design of runs r10 and r15 on the stock kit and the
kit-update ECO of runs r14 and r15 on the updated kit, whose views are the ones handed off. In the
clean checkout of run r15, `signoff run signoff/whistler_lss.toml --release` gave `SIGNOFF PASS`
with 30 checks, and `signoff run signoff/whistler_lss_eco.toml --release` gave `SIGNOFF PASS` with
31 checks, the record included. The release carries the figures of the table above. It is released
with the project's own misses in `signoff/pending` (long-primitive precision and power per bump),
so the block is **not signed off** by this release, as the status above says.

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
about four, sign-off one), so the whole target takes about eleven hours there. The unit benches are in `tests/unit/*/run.sh`.
