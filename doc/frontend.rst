Front end, clocks and resets
============================

The front end takes primitive requests from the traversal unit and ray loads from the SM, and
hands the coefficient engine one issue token per test interval. End-of-ray requests skip the
engine and go straight to the hit record on a path of their own. It also holds the clock divider,
the two reset synchronisers and the unit clock gates. The units are ``lss_prim_stage`` and
``lss_ray_stage``, and the top level ``whistler_lss`` wires them to the datapath, the hit record
and the AXI registers.

Clocks
------

``core_clk`` is the ``clk`` port. ``axi_clk`` comes out of the divider (``u_clock_divider``),
which is a clock gate on ``core_clk`` whose enable is a toggle register. The gate passes every
second ``core_clk`` pulse, so ``axi_clk`` has a 2.5 ns period and is high for one ``core_clk``
high phase (edges 1, 2 and 5 of the master clock). Both clocks come from one source, and every
path between the domains is an ordinary timed path. ``axi_clk_out`` is ``axi_clk`` driven to its
port through one buffer (``u_axi_clk_out_buffer``).

The toggle register is the only register with an asynchronous clear outside the synchronisers. It
is cleared while both raw reset inputs are low and is not on a scan chain. A reset of one domain
alone therefore never stops ``axi_clk`` or shifts its phase, and ``axi_clk`` stops only while both
resets are held. The clear is released asynchronously when the first reset input rises. That
release is harmless in function mode, because both synchronisers still hold their domains in reset
at that moment.

In ``shift`` mode the gate's test enable (``scan_en``) holds it open, so ``axi_clk`` equals
``clk`` and every register shifts on ``scan_clk``.

Resets
------

Each reset input has its own synchroniser (``lss_reset_sync``). It asserts asynchronously and
releases on the second rising edge of its own clock, and ``test_mode`` bypasses it to the raw input.
Every other register uses a synchronous, active-high reset from the synchroniser of its domain.

The port handshakes must drop at once when a core reset asserts, so the ready and valid outputs of
the prim stage, the ray stage and the hit record are gated with the synchronised reset itself, in
one gate each. The synchroniser's output forks into two kit buffers. ``u_core_reset_gate_buffer``
drives only these three units, and ``u_core_reset_tree_buffer`` drives the rest of the core domain
(datapath, event counters, clock gate enables), behind which synthesis builds the wide reset tree.
Each of the three units clears its own registers from a local copy (``reset_q``, one flop), so its
reset input reaches only that flop and the port gates. A unit therefore stays in reset for one cycle
after the reset falls, which only delays its readies.

.. list-table:: Reset synchronisers
   :header-rows: 1

   * - instance
     - input
     - clock
     - output
   * - ``u_core_reset_sync``
     - ``core_rst_n``
     - ``core_clk``
     - ``core_reset``
   * - ``u_axi_reset_sync``
     - ``axi_rst_n``
     - ``axi_clk``
     - ``axi_reset``

A core reset clears the primitive FIFO, the arrival register, the token being built, both credit
counts, the test count and the interval counter, and a request held in the FIFO is lost.
``trv_prim_ready``, ``sm_ray_ready`` and ``sm_verdict_ready`` are low while ``core_reset`` is
asserted and in the two cycles after it falls, so they are first high on the fifth rising edge after
``core_rst_n`` is released (the third in test mode). The AXI domain and ``axi_clk`` keep running. An
AXI reset alone leaves the front end untouched. While both inputs are held, ``axi_clk`` is stopped,
so the AXI registers take their reset on the first ``axi_clk`` edge after release, which comes while
``axi_reset`` is still asserted.

The prim stage clears its registers from a registered copy of the reset, one cycle after the
datapath control, which takes ``core_reset`` itself. In function mode the synchroniser holds every
reset for at least two edges, so a transfer that was in flight at the reset issues while the
datapath control is still in reset, and both interval counters restart together. In test mode a
reset of one edge has already ended when that transfer issues. The datapath control then restarts
its phase from the issue, one cycle ahead of the prim stage's counter, and every later test issues
in slot 1. A lockstep simulation of the design showed this (it is not committed), so
:doc:`interface` asks for test-mode resets of at least two edges.

Clock gates
-----------

Each unit has one clock gate (``lss_clock_gate``, an ``ICGx4_ASAP7_75t_L`` with its test enable on
``scan_en``). Every enable is the unit's request ORed with its domain's reset, so a gated unit still
sees the clock edges that clear it. Requests come from registers or straight from input-port valids,
never from a deep cone. The one exception is the ray stage, whose request includes the prim stage's
cut decision (``ray_read_next``), a few gates behind the prim stage's registers.

.. list-table:: Clock gates
   :header-rows: 1

   * - instance
     - clock
     - request
   * - ``u_prim_clock_gate``
     - ``core_clk``
     - ``trv_prim_valid``, or the prim stage is not idle, or its ready register is low, or its
       local reset is set
   * - ``u_ray_clock_gate``
     - ``core_clk``
     - ``sm_ray_valid``, a held initialisation, a ray read or its announcement, the load port not
       yet ready, or the local reset
   * - ``u_coef_clock_gate``, ``u_disc_clock_gate``, ``u_recip_clock_gate``, ``u_root_clock_gate``
     - ``core_clk``
     - the datapath's own requests
   * - ``u_hit_clock_gate``
     - ``core_clk``
     - the hit record's request
   * - ``u_counter_clock_gate``
     - ``core_clk``
     - the event counters' request
   * - ``u_axi_clock_gate``
     - ``axi_clk``
     - the AXI slave's request

The prim stage is not idle while the FIFO holds a request, a token is being cut or issued, or a
result-queue or end-queue credit is out. It therefore keeps its clock until the last token and the
last end marker have left their queues in the hit record, and it can always count the returning
credits. Its interval counter is the one exception,
because it runs on the ungated ``core_clk`` to stay free running.

Each macro clock pin hangs on the gate of the unit that owns the macro, with ``rclk`` and ``wclk``
of a register file tied together. The macro and the registers at its pins then sit behind the same
gate, so the clock tree balances them as one group, and an idle unit does not clock its macros.
Every macro access has its unit's gate open (a ray read from the prim stage opens the ray stage's
gate through ``ray_read_valid``).

Primitive FIFO
--------------

Every accepted request takes a primitive FIFO entry in its acceptance cycle. The FIFO has 64 entries
on two macros at one index: the operand RAM (``u_prim_ram``) holds ``a``, ``b``, ``ra`` and ``rb``
of a test, and the tag register file (``u_tag_rf``) holds slot, ID, opaque and last. Both are
written straight from the port in the acceptance cycle, and an end-of-ray request writes its tags
but no operands. ``trv_prim_ready`` is low when the FIFO holds 64 entries, during core reset, and in
the cycle in which a test's operands are read (the operand RAM has one port).

Requests leave the FIFO head in arrival order, one per cycle at most. A test moves into the next
token, which holds exactly one test, as soon as the token is free. An end marker leaves the head in
any cycle in which an end-queue credit is free and goes to the hit record on the end-marker path.
It takes no token, so it costs no issue interval while at most two end markers follow each test,
or three at two lanes (see End-marker path below). For example, with all five waiting,
the requests test 5, test 7, last 5, last 7, test 9 become the tokens {test 5}, {test 7} and
{test 9} in three consecutive intervals, and the two end markers leave in the cycles after test 7
has joined its token.

The port's valid arrives 450 ps into the cycle, so in the acceptance cycle it only writes the
macros, decides the ready and loads the arrival register with the request's tags and FIFO index. The
write pointer and the entry count take the request in one cycle later, from the arrival register.
The write index of a cycle is the pointer plus the arrival, and the FIFO status adds the arrival to
the count, so both see the request from its acceptance. Every decision about the request is taken
from the arrival register.

Requests normally reach the head from the tag macro's output, which always shows the oldest waiting
request. When the head is empty and the token is free, a test in the arrival register goes into the
token directly, which is the bypass. It joins the token in the cycle after its acceptance, and the
read pointer steps over its tag entry. A test that finds the head full or the token busy, and every
end marker, is read from the tag macro instead. With the head empty, the request in the arrival
register is always the oldest one waiting, because an older entry would have been read into the head
already.

A test's entry is freed when its token is cut, and an end marker's entry when the marker leaves the
head. The entries are reused in order, though, so an end marker that leaves while an older test
still waits in the next token keeps its entry until that test is cut. Otherwise the next request
could be written over the test's operands before they are read.

End-marker path
---------------

Every test is numbered as it joins a token, and an end marker is tagged with the count of tests that
joined before it (``end_tag``, modulo 32). Requests of a ray come in order, so each of the ray's
tests has a number up to the tag. The hit record counts the tokens that leave its result queue and
processes the marker only once that count has reached the tag (see :doc:`backend`). A marker may
therefore wait for a few tests of other rays that arrived before it, which delays its hit by a few
cycles.

The prim stage holds one credit for each entry of the hit record's end-marker queue, sends a marker
only with a credit in hand, and gets the credit back with ``end_credit``. While no credit is free,
the marker stays at the FIFO head and the requests behind it wait, so a test behind it can miss its
decide slot. A marker holds its entry until the last test ahead of it has left the datapath. With
the FIFO backed up, that test is issued one interval after the marker leaves the head, and its
token returns the credit ``DATAPATH_LATENCY + 8`` cycles after its issue when it hits (52 at two
lanes) and 2 cycles sooner when it misses. The queue holds two markers for every test issued in
that wait after the issue, and two more for the interval that the test spends in the token:

``END_QUEUE_DEPTH = 2 * (ceil((DATAPATH_LATENCY + 8) / INTERVAL) + 1)``

which gives 10 entries at two lanes, 12 at three and 16 at four. With the FIFO backed up and the
outputs ready (run r25), one test per interval then holds while at most two end markers follow each
test at every lane count, and three at two lanes. Longer runs of markers cost issue intervals. With
three markers after every test, three lanes issue one test every 12.4 cycles and four lanes one
every 10.4, and with four markers two lanes issue one every 20. No queue depth carries more than
``floor(INTERVAL / 3)`` markers per test (5, 3 and 2). A marker's access fills ``sm_hit``, a
one-entry register, and the next marker starts only once that hit is taken, so markers start at most
every third cycle. Tests that hit, verdicts and ray loads take port cycles on top of that.

.. list-table:: End-marker path
   :header-rows: 1

   * - signal
     - direction
     - width
     - meaning
   * - ``end_valid``
     - to the hit record
     - 1
     - a marker, high for one cycle, from a register
   * - ``end_slot``
     - to the hit record
     - 8
     - ray slot of the marker
   * - ``end_tag``
     - to the hit record
     - 5
     - tests that joined a token before the marker, modulo 32
   * - ``end_credit``
     - from the hit record
     - 1
     - a marker has left the end-marker queue

The tag width follows from the most tests that can be numbered and not yet counted by the hit
record when a marker arrives there. That is one test in the next token plus one for each of the
``RESULT_QUEUE_DEPTH`` (8) result-queue credits, so 9. The hit record reads the difference of the
two counts by its sign, so the count needs ``clog2(RESULT_QUEUE_DEPTH + 2) + 1`` bits (5), which
reads differences from -16 to 15 and leaves a margin of 7 tests. The marker takes two cycles from
the FIFO head to the end-marker queue, while the next test needs more than 40 cycles to reach the
result queue, so the hit record's count is never past the tag when the marker arrives.

Issue timing
------------

The interval counter runs from 0 to ``INTERVAL - 1`` and a token is issued only in slot 0. Three
cycles lead up to it.

.. list-table:: Issue sequence
   :header-rows: 1

   * - slot
     - step
   * - ``INTERVAL - 3``
     - The token is decided. It goes ahead if it holds a test and a result-queue credit is free,
       and one credit is taken.
   * - ``INTERVAL - 2``
     - Cut. The token takes no new request, and the test's operands and ray are read from the
       operand RAM and both ray RAMs.
   * - ``INTERVAL - 1``
     - Transfer. The read words and the token's tags are registered in the issue registers at the
       macro pins.
   * - 0
     - ``issue_valid`` is high for this one cycle.

The issue registers then hold their values until the next transfer, so the engine can read the
operands in any slot of the interval. There are ``RESULT_QUEUE_DEPTH`` credits (8), and a credit
comes back with each ``res_credit`` pulse, so a stalled hit record holds back the issue and never
loses a result.

.. list-table:: Issue token
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``issue_valid``
     - 1
     - token present, high in slot 0 only
   * - ``issue_slot``, ``issue_id``, ``issue_opaque``
     - 8, 24, 1
     - the test's tag
   * - ``issue_a``, ``issue_b``, ``issue_ra``, ``issue_rb``
     - 96, 96, 32, 32
     - primitive operands, x in the low word
   * - ``issue_o``, ``issue_d``, ``issue_tmin``, ``issue_tmax``
     - 96, 96, 32, 32
     - the ray of ``issue_slot``

Front-end latency
-----------------

A request accepted in the cycle before the decide slot with nothing waiting is issued in cycle
``n + 4``, where ``n`` is its acceptance cycle:

.. list-table:: Best-phase path
   :header-rows: 1

   * - cycle
     - slot
     - what happens
   * - ``n``
     - ``INTERVAL - 4``
     - ``trv_prim_valid`` and ``trv_prim_ready`` are high. The request is written into both FIFO
       macros and loaded into the arrival register.
   * - ``n + 1``
     - ``INTERVAL - 3``
     - The test enters the token from the arrival register, and the token is decided.
   * - ``n + 2``
     - ``INTERVAL - 2``
     - The operand RAM and the ray RAMs are read at the token's index and slot.
   * - ``n + 3``
     - ``INTERVAL - 1``
     - The macro outputs are registered in the issue registers.
   * - ``n + 4``
     - 0
     - ``issue_valid`` is high and the engine starts.

A request that misses the decide slot waits for the next one. Counted as every latency figure is
(:doc:`schedule`, latency budget), from the accepting edge to the edge that raises ``issue_valid``,
the front end therefore takes ``3 + w`` cycles, where ``w`` runs from 0 to ``INTERVAL - 1``. At
three lanes it takes 3 to 12 cycles, and the worst case is a request accepted in the decide slot (slot 7), which reaches the
token one cycle too late for that slot's decision.

.. list-table:: Acceptance to issue at three lanes
   :header-rows: 1

   * - accepted in slot
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - cycles to slot 0
     - 9
     - 8
     - 7
     - 6
     - 5
     - 4
     - 3
     - 12
     - 11
     - 10

With the FIFO backed up, one token leaves every interval. The test at the FIFO head joins the next
token on the same edge as the transfer, and end markers in between leave on their own path, so the
FIFO path does not limit the rate while the markers stay within the rate that the end-marker path
carries (see above). An end marker still holds a FIFO entry from its acceptance until it
leaves the head, though. While the FIFO is full, the port takes one request for each freed entry,
so a marker accepted then takes the place of a test at the port, and that place is made up only
when the marker reaches the head.

Ray stage
---------

A ray load is written into both ray RAMs in the cycle in which it is accepted, and the prim stage's
ray reads share the same single port. A read has priority, so ``sm_ray_ready`` is low in the cut
cycle of every token. The prim stage announces the read one cycle ahead (``ray_read_next``, its cut
decision), and the ray stage clears its ready register for that cycle, so the port's ready is one
flop and the reset gate. The announcement also asks for the ray stage's clock, because the ready
register must see it while the stage is otherwise idle. Because a load is written at acceptance, any
read that follows it sees the new ray. ``sm_ray_ready`` is also low during core reset and while the
hit record initialisation of the previous load is still held.

.. list-table:: Ray RAM words
   :header-rows: 1

   * - macro
     - bits
     - field
   * - ``u_ray_ram0``
     - [95:0], [127:96]
     - origin, ``dir.x``
   * - ``u_ray_ram1``
     - [31:0], [63:32], [95:64], [127:96]
     - ``dir.y``, ``dir.z``, ``tmin``, ``tmax``

Each load also sends the slot and ``tmax`` to the hit record (``init_valid``, ``init_slot``,
``init_tmax``), which resets the entry to ``t = tmax``, no hit and no end seen. The initialisation
register is presented on the cycle after acceptance and held until ``init_ready``. The next load is
taken one cycle after the hit record has accepted it, so loads run at most one every two cycles.

Timing
------

The 256-bit operand path and the two ray words go from the macro outputs into the issue registers
through one hold multiplexer, and the engine distributes them from there. The macros' clock to
output is 218 ps in their typical-only view, 240 ps with the 10% derate. Two input paths reach
macro pins in the acceptance cycle and need short wires: the traversal port to the operand RAM and
tag macro (450 ps budget, west edge next to the FIFO macros), and the SM port to the ray RAMs
(600 ps budget).

Behind ``trv_prim_valid`` there are only the macro write enables, the ready and arrival registers,
and the clock request. The bypass, the token decision, the credit count, the test count, the entry
count and both FIFO pointers all start from registers. Every ready output is one register and the
reset gate. Placing the whole block at the slow corner, without timing-driven mode and with wire
estimates, gave these slacks on the front end's ports before and after the arrival register was
added.

.. list-table:: Worst port slack after placement (ps)
   :header-rows: 1

   * - path
     - budget left
     - valid decides in its own cycle
     - arrival register
   * - ``trv_prim_valid`` to any register or macro pin
     - 760
     - -227
     - +240
   * - ``trv_prim_last`` to any register or macro pin
     - 760
     - +36
     - +460
   * - ``trv_prim_ready`` out
     - 762
     - +20
     - +218
   * - ``sm_ray_valid`` to any register or macro pin
     - 610
     - +327
     - +201
   * - ``sm_ray_ready`` out
     - 612
     - +182
     - +158

In the earlier version the readies had little slack because their reset gate sat at a leaf of the
wide reset tree. The placement is not timing-driven, so these figures move by some tens of ps from
one run to the next.

Status and events
-----------------

``event_test`` pulses in slot 0 for every issued token, each of which holds one test.
``fifo_entries`` counts the FIFO entries in use (0 to 64), and ``fifo_empty`` is set when it is
zero. The STATUS bit
"pipeline idle" is the prim stage's idle (nothing queued, nothing in issue, every credit home) ANDed
with the hit record's.
