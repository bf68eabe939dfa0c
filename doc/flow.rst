Physical flow
=============

Whistler-LSS is built by the project's Yosys and OpenROAD scripts in ``flow/``, one script per stage,
driven by the ``Makefile`` at the root. Each stage reads the database that the previous one wrote
and writes its own, so any stage can be rerun alone. A stage reruns when the md5 of its inputs
changes (scripts, settings, constraints and the previous database), whatever the file dates say.
Every setting lives in ``flow/settings.tcl``, grouped by stage, and the thread count is fixed
there (4, or ``THREADS`` on make's command line) so that a run repeats exactly.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - writes
   * - ``make synth``
     - ``flow/synth.tcl`` (Yosys)
     - ``synth.v``, cell counts by unit
   * - ``make floorplan``
     - ``flow/floorplan.tcl``
     - ``floorplan.odb``
   * - ``make pdn``
     - ``flow/pdn.tcl``
     - ``pdn.odb``
   * - ``make scan_replace``
     - ``flow/scan_replace.tcl``
     - ``scan.odb``
   * - ``make place`` (``make flow-place``)
     - ``flow/place.tcl``
     - ``placed.odb``, ``placed.png``, timing report
   * - ``make scan_stitch``
     - ``flow/scan_stitch.tcl``
     - ``stitched.odb``, ``scan_chains.txt`` (chain list)
   * - ``make cts``
     - ``flow/cts.tcl``, then ``flow/cts_repair.tcl``
     - ``cts_tree.odb``, ``cts.odb``, latency and timing reports
   * - ``make global_route``, ``make route``
     - ``flow/global_route.tcl``, then ``flow/detail_route.tcl``
     - ``grt.odb``, ``routed.odb``, congestion and DRC reports
   * - ``make finish``
     - ``flow/finish.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final.png``
   * - ``make gds``
     - ``flow/gds.tcl`` (KLayout)
     - ``final.gds``
   * - ``make views``
     - ``flow/views.tcl``, once for each corner
     - ``build/whistler_lss_power/views/``: GDS, LEF, Liberty (slow and fast), netlist, SPEF and SDC of the power ECO database
   * - ``make power-eco``
     - ``flow/power_eco.tcl`` on the kit-update ECO's final database, then ``finish.tcl`` and ``gds.tcl``
     - ``build/whistler_lss_power/``: ``power_eco.odb``, ``final.odb``, ``final.gds`` and the report of every feed tried
   * - ``make signoff``
     - every stage, then ``signoff run`` and the own checks
     - ``build/signoff/whistler_lss/``, ``logs/``

Products go to ``build/whistler_lss/`` unless ``BUILD`` says otherwise. ``make redo-STAGE``
reruns one stage even when its inputs are unchanged. A stage's stamp holds the settings file only
up to the stage's own section, so a change to the routing settings, say, does not place the design
again.

Synthesis
---------

Synthesis maps to the slow corner (SS, 0.63 V, 100 C) with LVT, RVT and SLVT cells. LVT comes
first, so the flops and ties are LVT. ``DFFHQx4`` is barred because it has no scan twin, and so
are the clock gates, except the ``ICGx4_ASAP7_75t_L`` that the RTL instantiates. There is no adder
map, and ABC runs its delay script once on the whole design. The script does no buffering, because
ABC cannot see the wires. In run r27 the first electrical repair of the timing-driven placement
took out all 6,164 of ABC's buffers and inserted 2,827 of its own. Without its buffering step, ABC's sizing steps leave
the mapping as it is, so the netlist is LVT but for a few cells, and the repairs in the layout
choose the threshold voltage where a path needs it.

The generic part of synthesis keeps the hierarchy, and ``reports/synth_units.txt`` gives the
generic gate count of every unit from it. The design is then flattened before ABC. Mapping each
module on its own was much worse here, because ABC sees every path of a small module as
critical.

.. list-table::
   :header-rows: 1

   * - mapping, on the same RTL
     - cells
     - area (um2)
     - SLVT share
   * - each module on its own, flattened afterwards
     - 96,908
     - 12,121
     - 58%
   * - generic synthesis by module, mapped flat (used)
     - 79,907
     - 9,722
     - 22%

The SLVT share must stay at or under 35% of the cells, so the placement report prints it and the
flow warns above it. After timing-driven placement it was 16% in run r27 and is 0.0% since the
synthesis leaves its mapping unsized (run r29), and the repairs after the tree swap cells to SLVT
where a path needs it. Register names follow the RTL
(``splitnets`` and ``rename -wire``) to help equivalence.

Floorplan
---------

The outline was sized at RTL freeze from the synthesised cell area and the 5,863 um2 of macros at
54% starting utilisation, three wide to two high, with an even number of 0.27 um rows so that the
width stays on the site grid. The RTL frozen for release 1.1 had 9,041 um2 of cells, which gave a
core of 203.31 by 135.54 um (502 rows). The die adds 1.62 um on the sides and 1.08 um at the top and
bottom, so it keeps the same 3:2 shape (206.55 by 137.70 um, 28,442 um2).

The chip holds that outline, so ``core_rows`` in ``flow/settings.tcl`` keeps the 502 rows, and the
floorplan stage prints beside them the row count that the current synthesis would need at 54%.
The RTL of release 1.2 synthesises to 8,848.8 um2 of cells without ABC's buffers, which fills the
core to 53.82% with the taps (run r31), within the target of 54% +-1. The placement then adds
about 6,000 buffers, so at the end of placement the cells take 57% of the core, as they did with
ABC's buffers (run r29).

Every macro is flush with a core edge, since the short rows beside a macro would get no taps.
The macros' pins are all on their west edge, so MY turns a macro's pins to the east and R0 leaves
them facing west.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - place
     - orientation
   * - primitive FIFO data, ``fakeram7_64x256``
     - 33.25 x 46.80
     - south-west corner
     - MY, pins east toward the lanes
   * - primitive FIFO tags, ``fakeregfile_64x64``
     - 8.36 x 28.00
     - west edge, above the data macro
     - MY
   * - ray store, 2 x ``fakeram_256x128``
     - 16.72 x 84.00
     - south edge from 40% of the width
     - R0, pins west toward the lanes
   * - hit record, ``fakeram_256x64``
     - 16.72 x 42.00
     - south edge, midway between the pairs
     - R0, pins west toward root selection
   * - any-hit queue, 2 x ``fakeregfile_128x64``
     - 8.36 x 33.60
     - south-east corner
     - R0

The members of a pair face the same way, so the second one's pins face the first one's back. A
channel of 10.8 um is left between them: 2 um of halo on each macro and 6.8 um of tapped rows.
That holds the registers at the pins of the second macro (about 270 scan flops of 0.36 um2 for a
ray macro, about 100 um2, in 570 um2 of rows). Between the tag and data macros only the two halos
are left, because both face east. Every macro has a 2 um halo on each side, with no row inside it.
Taps stand every 25 um, and the kit's rule is 30 um.

Pins are placed by their prefix, after a first global placement so that each finds its own
registers.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - edge used (um)
     - slots (M4 and M6, or M5, two tracks apart)
   * - west
     - ``trv_``
     - 334
     - 54.0, above the tag macro
     - 983
   * - east
     - ``sm_``
     - 471
     - 99.2, above the any-hit pair
     - 1,807
   * - north
     - ``s_axi_``, ``clk``, ``axi_clk_out``, resets, ``scan_en``, ``test_mode``, scan
     - 150
     - 62.5, the middle 30%
     - 650

Power grid
----------

The grid has rails on M1 and M2, straps on M5 to M7 over the cells and the macros, and a mesh on
M8 and M9 that carries power only. The macros block M1 to M4 and have their supply pins on M4 as
bars across the whole macro, so the M5 straps run over them and drop vias onto the bars.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - VDD to VSS (um)
     - pitch (um)
   * - M1, M2
     - rails
     - 0.018
     - 
     - 0.54
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 0.2
     - 10.8
   * - M8
     - horizontal
     - 1.6
     - 0.8
     - 10.8
   * - M9
     - vertical
     - 1.6
     - 0.8
     - 10.8

Over each macro, and 2 um around it, the M5 straps are denser: 0.12 um wide at a pitch of 2.16
um, joined to the macro's M4 bars below and to the M6 straps above. The first full pass dropped
3% at the 8.4 um wide tag macro, over which only two M5 straps of each net ran, and in the two-lane
trial (run r07) the via stacks over that macro carried about a milliampere each.

The M9 pitch is below the 16 um bump pad, so every pad covers at least one strap of its own rail.
The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 0.114 um,
because pdngen's default arrays break the cut spacing there. The platform gives M8 and M9 no
resistance, so the flow sets 8.4e-3 and 8.9e-3 (the extraction rules' values) before it checks
the grid. The grid's block pins are on M9. Signals route on M2 to M7 and clocks on M4 to M7,
within the specification's M1 to M7.

Scan
----

After the grid, every ``DFFHQN`` is replaced by the ``SDFH`` of the same drive and threshold
voltage, keeping its name and its D, CLK and QN nets (both cells have only QN). SE goes to
``scan_en``. Until the chains are stitched by placement, every SI pin sits on one tie-low net,
``scan_si_tie``, which placement leaves whole and which the stitching takes apart. The five flops
with an asynchronous clear stay unscanned: the two stages of each reset synchroniser and the
divider's toggle.

Placement
---------

Every port gets a buffer. A first global placement ignores the pins, the pins are then placed by
side as above, and the second global placement is timing-driven at a target density of 0.62.
Ties are split to one for each load, ``repair_design`` fixes slew, capacitance and wire length,
and the cells are legalised. Wires are estimated with the platform's layer figures, except that
clock wires are taken on M5 (19 ohm/um in place of the platform's 51), where the tree will be
built. The report in ``reports/place.txt`` is at the slow corner.

Timing-driven placement takes about 15 minutes at this size and the rest of the stage about 3, so
CI places with ``TIMING_DRIVEN=0``. CI only needs the placed database for its checks. The scan tie
net is left whole, so its SI pins show as slew violations until the chains are stitched.

Scan chains
-----------

After placement the SDFH flops are stitched into 16 chains (``flow/scan_stitch.tcl``). The flops
are grouped by the net on their clock pins, which is one branch for each unit's clock gate, and each
group is walked as a serpentine over 21.6 um tiles, starting from the scan pins. The whole order is
then cut into 16 parts of 364 or 365 flops (two-lane build). Where two neighbours in a chain sit on different
branches, a ``DLLx1`` lockup latch clocked by the launching branch goes between them. SDFH has only
QN, so every flop inverts the data on its way through, and ``scan_chains.txt`` records the parity
of each chain for the tester. Each ``scan_out`` is an ``AND2x2`` of ``scan_en`` and the chain's
last QN. The stage traces every chain back out of the database and stops if a flop is on no chain
or on two, if an SI pin is left on the tie, or if a chain ends on a reset synchroniser.

Clock tree
----------

The clock tree is built in two stages. ``flow/cts.tcl`` works at the slow corner alone, because with
two corners loaded OpenSTA gives the divided clock a latency that mixes them.

1. Each unit's clock gate moves to the middle of the area that its registers span, so the tree
   above the gates is a trunk from the north pin and the farthest register of each unit is as near
   its gate as it can be.
2. The macros' clock pins are taken off their nets, and the tree builder builds the register tree
   with SLVT buffers (``BUFx4`` to ``BUFx12``), leaf clusters of 12 sinks within 24 um (for the
   60 ps clock-pin slew at the typical corner), and clock wires estimated on M5. The unit gates
   stay LVT ``ICGx4``. With LVT buffers the farthest registers arrived at 370 ps (late, at SS) in
   run r07, and eight stages of about 40 ps, not the wires, set that figure.
3. The arrivals of the registers alone are written to ``reports/cts_registers.txt``, by clock and
   by unit, before any macro joins.
4. Each macro clock pin gets a ``BUFx12`` of its own beside the pin, since the pin is 25 fF. Its
   input is tried on each net of the branch from the pin's nearest leaf up to the unit's gate, and
   the net that brings the pin nearest the core registers' mean arrival is kept.
5. The builder balances a small unit's gate like a flop, by a chain of delay buffers. A unit whose
   registers and macros then arrive more than 10 ps after the core mean has its gate moved up that
   chain. The ray stage's gate is the one that moves.
6. The divider's clock gate is handled the same way, since the builder hangs the AXI subtree below
   it and the AXI registers would arrive about 300 ps after the core registers. The branch that
   drives ``axi_clk_out`` is shortened too, so that the port leaves with the AXI registers' clock.

The constraints are then read again with ``clock_tree_built`` set, so the port budgets count from
the built tree's mean arrival. ``flow/cts_repair.tcl`` loads the slow and fast corners and repairs
setup with 5 ps of margin and hold with 15 ps (the macros' inputs need about 50 ps of hold).

Routing and finishing
---------------------

``flow/global_route.tcl`` routes globally on M2 to M7 with every layer's capacity derated by 25%,
and repairs on the global route's parasitics: slew and capacitance with 10% of margin, setup with
40 ps and hold with 15 ps. The first full pass lost up to 48 ps of setup between global and
detailed routing, on long operand wires. ``flow/detail_route.tcl`` then routes in detail on M1 to
M7. The kit's technology file has no antenna rules, so ``check_antennas`` runs only for the record.

``flow/route_repair.tcl`` repairs the routed design on its own extracted parasitics:

1. The wires are extracted with the kit's rules at both corners. Extraction rewrites the wires that
   it reads and drops their patches, and the detailed router then found thousands of markers on
   nets that were never touched, so each wire is copied first and put back after.
2. The global routes are loaded from the guides that the database keeps, because the resizer
   estimates every net it changes along its global route and stopped on RSZ-0074 without one.
3. The clock tree is trimmed where the routed figures miss. A register clock pin whose slew at the
   slow corner is above 55 ps gets a ``BUFx4`` at the middle of the pins over the limit on its net,
   which then drives those pins alone. Clock gates are left out, because a buffer at a gate delays a
   whole unit. A unit whose earliest register arrives more than 72 ps
   before the latest register of any unit (late arrivals at SS) gets a ``BUFx4`` behind its gate,
   up to three, as long as its own latest register stays 35 ps before that latest one. A trim
   buffer behind the gate of the unit that holds the latest register is taken out again. In run
   r08 the tree builder had hung the ungated registers and a lockup latch on a leaf 70 um across
   (80 ps of slew at the typical corner against 60), and the hit record arrived 85 ps before the
   latest root-selection register against a skew limit of 80.
4. Slew and capacitance are repaired for a 10 fF load on every output (the shift mode's figure),
   then setup with 5 ps of margin and hold with 5 ps, with at most 5% of the cells as buffers.
   Note that the timer keeps an output's load out of an extracted net when the load is set after
   ``read_spef`` and after a timing update, as the constraints make one. In this stage the west
   and east outputs of the frozen design are therefore timed with the constraints' 5 fF.
5. The cells that did not change are locked while the new and resized ones are legalised, the wires
   of every net whose pins changed or moved are removed, and the detailed router routes them again.
   The stage stops if any marker or unrouted net is left.

``flow/finish.tcl`` makes plain the
few names that carry an unescaped bus index inside them (the scan port buffers), places filler cells
of each threshold voltage, writes the final database, DEF and netlist, extracts the SPEF with the
kit's rules and reports timing at both corners. ``flow/gds.tcl`` streams the DEF with the kit's cell
layouts through KLayout. The kit draws no layout for its fake memories, so they stay empty cells in
the GDS. The hand-off views are written one corner to a session, because with both corners loaded
the fast Liberty got the slow corner's clock-to-output.

Kit-update ECO
--------------

The kit's late release bans inverters and buffers below drive 2, four-input AOI and OAI gates and
SLVT sequential cells, and raises the wire capacitance of M1 to M7 by 10%. ``scripts/kit_update.py``
derives that kit into ``build/whistler_lss/kit_update``. It finds the banned cells from the
Liberty itself (function, input count, the drive in the cell's name, sequential groups in the SLVT
libraries, clock gates included), marks them ``dont_use`` in a copy of every Liberty file so that
the frozen database can still be timed, and scales the capacitance of M1 to M7 in the layer RC and
in the extraction rules. It prints what it changed by class and layer and stops when a class or a
layer matches nothing.

``make eco`` runs the frozen final database through ``flow/route_repair.tcl`` with ``FLOW_KIT`` set,
so every stage reads the derived kit. After the extraction the fillers come out, and
``flow/kit_swaps.tcl`` replaces each banned instance: an inverter or buffer by the ``INVx2`` or
``BUFx2`` of its threshold voltage, a four-input AOI or OAI by the non-inverting gate of the same
inputs (``AO22``, ``AO211``, ``AO31``, ``OA22``, ``OA211``, ``OA31``) followed by an ``INVx2`` under
the old name, and an SLVT register by its LVT twin. The repair and legalisation then follow as
for the frozen design, with only new and changed cells free to move. The ECO changes thousands of
cells, and the router twice stopped on DRT-1231 at a pin whose kept wire met none of its new access
points, so in the ECO every signal wire is taken up after the swaps and the whole block is routed
again, first globally. The repair then judges every net on its new global route, with the margins
of the global-route stage (40 ps for setup and 15 ps for hold). Setup is repaired in place first,
by sizing, threshold voltage and pin swaps, and a second pass adds buffers only where that falls
short, since every new cell moves its neighbours and counts against the cell target. On run r27's
frozen database the first pass alone took setup from -36.7 to +36.7 ps on the global route, with
670 cells resized, where the repair had added 830 buffers before. In run r11 the repair had read the
extraction, on which the nets that the swaps created carried no wire at all, and the routed ECO
then missed setup by 31 ps at SS. The guides that the routed database keeps cannot stand in for
the new global route, because a guide need not reach every pin and the resizer then stops on
RSZ-0074. With every wire taken up, the pass that closes the incremental route has every net to
route, and in run r26 it stopped on GRT-0232 after 5,362 swaps. That pass may therefore leave
congestion, and the full route after it, with 50 iterations, cleared the overflow in 4.

In the ECO the clock-pin slew rule first tries to move a slow pin to another leaf of its own clock
gate, one whose driver is nearer than its own, which holds fewer than 12 sinks and whose registers
arrive no later. Only the pins left over get a buffer. In run r12 a buffer in front of one far
discriminant register had made it the latest register of the block, while a leaf of the same gate
had its driver 5 um away. The frozen design keeps the buffer rule that it was signed off with.

The move is judged on distance, since the route repair places before any wire of the new routing
exists, so a pin's slew at that point is an estimate from the placement. The route fix times the
extraction of the detailed routing, which is the slew that the sign-off reads, so a register whose
clock pin is still over 55 ps at SS there is placed beside its leaf driver and its nets are routed
again. In run r21 the repair had moved two prim-stage registers to a leaf whose driver was 23.8 um
away (74.4 ps at SS, 66.9 ps at TT against 60), and in run r22 the route fix placed them about 3 um
from it (45.6 ps at TT at the worst pin of the block).

``flow/route_fix.tcl`` then mends what the extraction of that routing still shows. It reads the
SPEF again after setting the 10 fF output load, so that the port nets carry it, and swaps each
driver over the slew or capacitance limit to its SLVT twin, which the kit draws on the same
footprint and pins, so no wire changes. A register has no allowed SLVT twin, since the update bans
SLVT sequential cells, so a register over the limit gets the next drive of its own threshold
voltage (``SDFHx1`` to ``SDFHx2``). That cell is wider, so it is legalised with every other cell
locked and its nets are routed again. On the database of run r18 the first route fix swapped three
such registers to SLVT, which the banned-cell check would have failed. While the worst path is
under the flow's 5 ps setup margin, the stage then swaps that path's slowest stage whose cell has
an allowed SLVT twin, and times again. On the same database the extraction read -5.0 ps at SS on
one multiply-add stage of the discriminant unit, and two swaps brought it to +5.6 ps. A slew buffer of the clock tree whose registers arrive
later than 360 ps in the timer (about 337 ps of latency, since the timer's arrivals include the
clk port's driving cell) becomes a ``BUFx6f`` in SLVT. Only that buffer may move, and its two nets
are routed again. In run r13 the ECO's latest registers sat behind two of the frozen design's slew
buffers, about 60 ps after the rest of their leaves. Moving them to a nearer leaf would have taken
about 80 ps off and broken their hold margins, while the faster buffer takes about 20 ps. A clock net with more than 50 ps of wire delay at SS (the
frozen tree has none above 34 ps) loses its wires and its guides, and a global route of the block
then routes that net alone. In run r12 the ECO's global route had sent one root-selection clock net
over 212 um, and the new route is 99 um. Incremental routing on the ECO's routed database stopped
on DRT-1231 at the scan-enable pin of an untouched register in runs r11 and r12, the second time
with no cell moved, and went through only when the 144 scan-enable nets were routed again as well,
so the stage takes up their wires too before the detailed router runs. Then ``finish.tcl`` and
``gds.tcl`` write the ECO's database and GDS into ``build/whistler_lss_eco``. The outline, the pins
and the macros are not touched. ``scripts/check_banned.tcl`` counts banned instances on a database
and fails on any, and ``scripts/eco_before.tcl`` times a routed database on either kit, one mode and
corner to a session.

Power ECO
---------

Release 1.2 adds clock gates in front of eight of the ten macro clock pins of the kit-update ECO's
final database (:doc:`spec`, macro clock gates). The block is not implemented again, and outline, pins,
pin order, macro placement and every cell of that database stay where they are.

``make power-rtl`` copies ``rtl/`` to ``build/whistler_lss_power/rtl`` and applies
``eco/power/macro_clock_gates.patch`` to the copy, and ``scripts/patched_design.py`` writes the
copy's design description, which the power ECO's sign-off configuration names as its design.
``make power-synth`` synthesises the copy with ``flow/synth.tcl``, and that netlist is the one
against which the sign-off compares the ECO's final netlist. The stage reads it only to learn
which gates the patch puts in.

``flow/power_eco.tcl`` reads the kit-update ECO's final database on the updated kit, takes the
fillers out and loads the global routes from the guides that the database keeps. It finds every
macro clock pin by query and names each gate as the patched RTL's synthesis does, from the macro's
wrapper (``u_hit_record.u_hit_ram.u_gate.u_icg`` for ``u_hit_record.u_hit_ram.u_macro``, say). A
gate that the patched synthesis does not have is left out, so the ray macros keep their clock. The
two members of the any-hit pair share their wrapper's read gate and write gate. A gate's enable
joins the net that already drives the macro's enable pin, and its test enable joins the
scan-enable net whose driver stands nearest.

Every macro clock pin has a buffer of its own, which the tree step placed beside the pin. A gate
placed there and fed from the buffer's net would add its whole delay to the pin, about 25 ps at
SS, and that is more than the 10 to 18 ps of hold slack of the macros' inputs at FF. The stage
therefore tries each gate on every net of its unit's tree above the buffer, up to the unit's own
gate, both in front of the buffer and (for a single pin) in the buffer's place. For each try it
estimates every wire from the placement and reads the macro pins' arrivals against those before the
gates, and the arrivals of every register clock pin against those before this gate. It keeps the
try with the least move, a later pin counting twice and a register move counting as it stands,
and stops climbing once a try makes the pins earlier, since a higher feed only comes earlier still.
The report lists every try. Only the gates are then legalised, with every other cell locked, the
nets whose pins changed lose their wires and are routed again, globally from the kept guides and
then in detail, and the database is written before the extraction, which rewrites the wires.
``finish.tcl``, ``gds.tcl`` and ``views.tcl`` then write the final database, the GDS and the
hand-off views into ``build/whistler_lss_power``.

``scripts/check_macro_gates.tcl`` finds on the final database each macro clock pin, the gate in
front of it through its buffer, the gate's enable traced to the same driver as the macro's enable
pin and its test enable traced to ``scan_en``. It takes from the patched synthesis which pins have
a gate. It fails on such a pin without a gate, on a gate in front of a pin that the patch leaves
ungated, on a net between gate and pin that clocks anything else, and on an enable that is tied or
comes from another driver. The sign-off plants ``tests/faults/tie_gate_enable.tcl`` (the hit record gate's enable on
a tie cell) and expects the check to fail with "enable tied".

Constraints
-----------

The constraints are in ps and fF. ``constraints/whistler_lss_func_base.sdc`` holds the functional
clocks, budgets and resets. ``whistler_lss_func.sdc`` adds the functional case analysis to it,
``whistler_lss_shift.sdc`` is the scan shift mode, and ``whistler_lss_flow.sdc`` is what the flow
reads.

.. list-table::
   :header-rows: 1

   * - clock
     - defined on
     - period (ps)
     - mode
   * - ``core_clk``
     - port ``clk``
     - 1,250
     - func
   * - ``axi_clk``
     - output pin of the divider's clock gate, found by query under ``u_clock_divider``
     - 2,500 (edges 1, 2, 5 of ``core_clk``)
     - func
   * - ``axi_clk_out``
     - port ``axi_clk_out``, from ``axi_clk``
     - 2,500
     - func
   * - ``scan_clk``
     - port ``clk``
     - 10,000
     - shift

Every clock has 38 ps of setup and 10 ps of hold uncertainty. Cells and nets are derated by 5%
early and late, and the macros by 10%, since they have a typical view only. Every input is driven
by ``BUFx2_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay (ps), func
     - load (fF)
   * - ``trv_``
     - ``core_clk`` at the mean register arrival
     - 450
     - 5
   * - ``sm_``
     - ``core_clk`` at the mean register arrival
     - 600
     - 5
   * - ``s_axi_``
     - ``axi_clk_out``
     - 1,100
     - 10
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``core_clk`` at the mean register arrival
     - 1,100
     - 10

In shift every port except ``clk`` and the resets has 1,100 ps against ``scan_clk`` and 10 fF.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - exception
     - reason
   * - func
     - ``scan_en`` = 0, ``test_mode`` = 0
     - the scan flops take D, the clock gates follow their enables, and the reset synchronisers
       stay in the reset path
   * - shift
     - ``scan_en`` = 1, ``test_mode`` = 1
     - the scan flops take SI, every clock gate is open, and the synchronisers are bypassed
   * - func
     - ``set_max_delay 1250 -ignore_clock_latency`` and ``set_false_path -hold`` from
       ``core_rst_n`` and ``axi_rst_n``
     - the resets are asynchronous, assertion must reach the synchronisers and the toggle within
       a core cycle, and release is retimed by the synchronisers
   * - shift
     - the same with 8,900 ps
     - the tester holds the resets released while it shifts, so they get the period less the
       north budget
   * - flow only
     - ``set_false_path -setup`` from ``scan_en`` and ``test_mode``
     - both are constant in each sign-off mode and never switch at speed
   * - flow only
     - ``set_false_path -setup`` to ``scan_out``
     - ``scan_out`` is held at 0 by ``scan_en`` in func and moves only in shift
   * - flow only
     - ``set_false_path -setup`` from the resets to the outputs
     - with ``test_mode`` free the raw resets reach the outputs through the test bypass, which
       func cuts and shift bounds on its own

The flow reads neither mode. It uses the func clocks and budgets with ``scan_en`` and
``test_mode`` left free, so the paths between scan flops are timed and get hold repair, and the
three exceptions marked "flow only" keep the static test controls out of setup repair. OpenSTA
passes no rising edge through a clock gate whose SE is held at 1, so the shift mode's gated
registers would be untimed in the flow anyway.

Checks
------

The flow stops on any warning while it reads the constraints (a name that matches nothing, for
example), on any check_setup fault (an unconstrained endpoint or a missing port delay), on a macro
that is not fixed, lies outside the core or on another macro's halo, on a supply pin that is not
on its net, and on a grid that check_power_grid finds open. ``scripts/check_floorplan.tcl`` holds
the stitched design (in CI) or the final one (in ``make signoff``) to the floorplan and scan
targets above: the starting utilisation (54% +-1), the 3:2 outline, each macro's edges (a gap under
one M4 pitch counts as flush), orientation, halo and keep-out, every macro signal pin on an M4
track, the pair channels and their taps, the pin sides, the routing layers, the M8 and M9 mesh,
the scan flops with the five unscanned ones, and the 16 chains traced from ``scan_in`` to
``scan_out``. An item that fails is a listed miss only where a ``check_floorplan`` row of
``signoff/pending`` starts with its whole line, figure included, and a row that matches no failing
item fails the check.

``scripts/check_targets.tcl`` measures on the routed design what the sign-off command leaves out:
the utilisation at the start and after routing, the SLVT share, the cell count, the insertion
delay and skew of each clock from the ``clk`` port at both corners, and the count of cells that the
kit update will ban. ``scripts/scan_shift_sim.sh`` shifts a pattern through every chain of the final
netlist in Icarus with the kit's cell models.
