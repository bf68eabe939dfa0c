Hit record and registers
========================

The back end of Whistler-LSS keeps the nearest hit of every ray slot, sends updates to the
traversal unit, hands non-opaque winners to the SM as candidates, takes the SM's verdicts back,
and returns each ray's final hit. It is one unit, ``lss_hit_record``, built around the
single-ported hit-record macro (``u_hit_ram``, a ``fakeram_256x64`` behind ``lss_ram_hit``). Next
to it sits ``lss_axi_regs``, the AXI4-Lite slave with the control, status and event counter
registers.

Hit record
----------

Entry
~~~~~

Every slot has one 64-bit word in the macro.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - after a ray load
   * - [31:0]
     - nearest ``t``
     - ``tmax``
   * - [55:32]
     - primitive ID of the nearest hit
     - 0
   * - [57:56]
     - kind of the nearest hit (0 none, 1 cone, 2 cap at ``p0``, 3 cap at ``p1``)
     - 0
   * - [58]
     - end of the ray seen
     - 0
   * - [63:59]
     - pending count, candidates sent and not yet answered
     - 0

Accesses
~~~~~~~~

Every access that depends on the entry is a read followed by a write of the same slot. The read
address is presented in cycle n and the macro returns the word in cycle n+1. In that cycle the
candidate is compared with the word straight from the macro pins, and the new word is written back
on the same edge. The port starts no other access in cycle n+1, so the next read is in cycle n+2
at the earliest and two accesses of one slot can never overlap. The write in cycle n+1 always
happens, with unchanged fields written back as they were read, so the write enable comes from a
register and only the data waits for the compare.

A ray load is a single write of the whole entry and needs no read.

.. list-table:: Accesses and their outcome
   :header-rows: 1

   * - access
     - starts only when
     - outcome
   * - test, opaque hit
     - ``trv_upd`` is empty
     - a win is written and sends an update, unless the end was seen
   * - test, non-opaque hit
     - the any-hit queue has room
     - a win raises the pending count and goes to the any-hit queue, unless the end was seen, and
       a win at count 31 waits (see below)
   * - end marker
     - its tag has been reached, ``sm_hit`` is empty and ``trv_upd`` holds no update of this slot
     - sets end seen, and with count 0 the entry goes out on ``sm_hit``
   * - verdict
     - ``trv_upd`` and ``sm_hit`` are both empty
     - the count goes down, an accepting verdict that wins is written and sends an update unless
       the end was seen, and the last verdict of an ended ray sends the hit (at count 0 the verdict
       is dropped and counted instead)
   * - ray load
     - always (one cycle)
     - the entry is written as in the table above

Every result token carries one test, and a test that misses needs no access. End markers come
from ``lss_prim_stage`` on a path of their own and wait in the end-marker queue (see below).

Because each access reserves every output it may fill before it starts, an outcome never has to
wait. The hit of a ray therefore leaves straight from the compare of the access that found end
seen and count 0, and the unit never reads a slot again just to return it.

Compare
~~~~~~~

A candidate (``t``, ID) wins over the entry when the entry's kind is 0 and ``t`` is below the
entry's ``t``, or the kind is not 0 and ``t`` is below it or equal with a smaller ID. The
comparison is on real values, so +0 equals -0 and any NaN loses. A slot that nothing has hit yet
therefore keeps ``tmax`` against a hit at exactly ``tmax``, and ties between hits go to the
smaller ID whatever their order, so the final record does not depend on the order of arrival.

The compare is the one loop that must close in a single cycle. The macro's clock-to-output is
218 ps, 240 ps with the 10% derate for its typical-only view, and its write inputs need 50 ps of
setup. The unit compares the 31-bit magnitudes as integers and picks the result from the two sign bits,
so no subtraction or key conversion sits in front of the comparator. The equal-magnitude term,
the zero and NaN tests of the entry and the 24-bit ID compare run beside it. The candidate's own
zero and NaN flags are computed when the access starts.

Result queue and credits
~~~~~~~~~~~~~~~~~~~~~~~~

Result tokens from root selection enter an 8-entry queue (``RESULT_QUEUE_DEPTH``) without a
ready. ``lss_prim_stage`` holds one credit per entry and issues a token only with a credit in
hand. ``res_credit`` pulses for one cycle, one cycle after a token leaves the queue. The head
token is a register of its own and the others wait in a circular buffer behind it. A token leaves
one cycle after the compare of its last access, so a token with a single test holds the head for
three cycles and the port for two.

End markers
~~~~~~~~~~~

An end marker arrives with ``end_valid`` and carries its slot and a tag, the number of tests that
joined a token in ``lss_prim_stage`` before it, modulo 32 (see :doc:`frontend`). Markers wait in a
queue of ``END_QUEUE_DEPTH`` entries (10 at two lanes, sized in :doc:`frontend`) without a ready. ``lss_prim_stage`` holds one credit per entry, and ``end_credit``
pulses for one cycle after a marker leaves. The queue shifts down when its head leaves, so the
head is always entry 0 and the port arbitration starts from flops.

The unit counts the tokens that leave the result queue (``tokens_done``, 5 bits, wrapping). Tokens
leave in issue order, so once the count has reached a marker's tag, every test of that marker's ray
has been compared and its outcome written to the entry, ``trv_upd`` or the any-hit queue. Only then
may the marker start its access. This is the ordering rule between a ray's tests and its end, and
tokens never wait for markers.

A marker is released when ``tokens_done`` minus its tag, taken modulo 32, has its sign bit clear.
When a marker arrives, the count is at most 9 tokens behind its tag, so the difference always
lies between -9 and 0 then, well inside the -16 to 15 that the sign reads correctly. The release
is kept in a flag for every entry, because the count runs on past the tag while a released marker
waits for ``sm_hit``, and after 16 more tokens the sign would read wrong. Each flag is updated from
registers and only the flag of entry 0 reaches the arbitration, so the subtraction stays off the
port's path.

Take the requests test 5, test 7, last 5, last 7, test 9, with 20 tests counted before them. The
tests become tokens 21, 22 and 23, and both markers arrive tagged 22, tens of cycles before token
21 reaches the result queue. The marker of slot 5 is released when token 22 leaves the queue, its
access sets end seen, and the hit of slot 5 goes out. The marker of slot 7 follows once that hit
has been taken from ``sm_hit``. Token 23 does not wait for either marker.

Verdicts
~~~~~~~~

A verdict is taken into a one-entry register while ``sm_verdict_ready`` is 1, which is whenever that
register is empty and the unit is out of reset. The ready is a register of its own, cleared by the
local reset (see below), so that it stays low until the unit is out of reset. A verdict starts its
access once ``trv_upd`` and ``sm_hit`` are both empty, and ``sm_verdict_ready`` rises again in the
cycle after the read. Verdicts can therefore follow each other every second cycle.

Any-hit queue
~~~~~~~~~~~~~

Candidates wait in a 128-entry queue on the two register-file macros (``u_anyhit_rf0`` and
``u_anyhit_rf1`` behind ``lss_rf_anyhit``). A candidate is staged for one cycle and then written at
the write pointer. Reads run ahead into the ``sm_cand`` register and one spare word, counting the
read in flight, so ``sm_cand_ready`` never waits on the macros' one-cycle read. A word is read one
cycle after its write at the earliest, so the macros never see a read and a write of one address on
the same edge. The entry count covers the staging register, the macros and both output words. A
non-opaque test starts only while the count is below 128, so the macros can never overflow.
``anyhit_entries`` reports the count, which cannot exceed 128 and so never reaches the saturation
value 255. The push comes late from the compare and the pop from ``sm_cand_ready``, so neither
reaches the count's adder in its own cycle. A register holds the count up to the previous cycle, and
the count of the current cycle adds the staging flag and subtracts a registered copy of the last
pop. The full flag is a register as well, set from two compares of that count, with the push and the
pop of the cycle only selecting between them.

Pending limit
~~~~~~~~~~~~~

The pending count has five bits, so a slot can have at most 31 candidates outstanding. A
non-opaque hit that wins while its slot's count is already 31 is not written. It stays at the
head of the result queue, and the next verdict of that slot releases it, after which the test is
read and compared again, because an accepting verdict may have moved the nearest hit in between.
Meanwhile the queue fills, no credit returns, and ``lss_prim_stage`` stops issuing. Verdicts and
ray loads keep using the port. ``event_hold`` is high in every cycle of the wait.

Take a ray with 40 winning non-opaque hits while ``sm_cand_ready`` is low. The first 31 go into
the any-hit queue and the 32nd waits with the count at 31. Nothing more happens on that slot until
the SM takes candidates and answers one of them. That verdict brings the count to 30 and lets the
32nd in, and so on, so the count never wraps and the hit is never returned with a candidate still
out.

Port arbitration
~~~~~~~~~~~~~~~~

The port serves, in this order:

#. the write of an access in its compare cycle,
#. a ray load, unless the previous free cycle also went to a ray load while an access was waiting,
#. a verdict whose outputs are empty,
#. the head token's test,
#. the released end marker at the head of the end-marker queue.

A ray load waits at most two cycles (one access's read and write), so it is written long before
any test of the new ray can arrive. A verdict waits only for ``trv_upd`` and ``sm_hit`` to empty
and for at most one access already started. No token access can take its turn on the same cycle,
so a candidate waiting at the pending limit never blocks a verdict. Tokens wait behind verdicts,
but the SM can only answer candidates it has been given, at most 31 per slot and 128 queued, so
that wait is bounded as long as the SM sends one verdict for each candidate.

The unit cannot deadlock. A token waits for ``trv_upd`` or any-hit space, or for a verdict at the
pending limit. An end marker waits for tokens that are already issued, and for ``trv_upd`` and
``sm_hit``. A verdict waits only for ``trv_upd`` and ``sm_hit``. The outside
drains ``trv_upd``, ``sm_hit`` and ``sm_cand`` without waiting on any ready output of the block,
and the SM answers the candidates it drains, so every wait ends.

Ordering rules
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two updates of one slot (tests, accepting verdicts or both)
     - their accesses run one after the other, each comparing with the word the previous one
       wrote, and the final record is the nearest hit with ties to the smaller ID in any order
   * - a verdict against a test of the same slot
     - the order is free, because either access sees the other's result and the final record is
       the same
   * - an end marker against the tests of its ray
     - the marker starts only after the result queue has passed its tag, so every test of the ray
       has been compared and written before end seen is set, even when the marker arrives first
   * - the end marker against pending candidates
     - end seen is written and the hit waits for the verdict that brings the count to 0, which
       sends it (an accepting verdict can still win but sends no update)
   * - a ray load against tests in flight
     - the load is written within two cycles of ``init_valid`` and the new ray's tests arrive tens
       of cycles later, while no test of the old ray is left because its hit went out only after
       its end marker and its last verdict
   * - updates and the hit return of one slot
     - the end marker waits while ``trv_upd`` holds an update of its slot, and no update is sent
       once the end was seen, so every update of a ray is taken before its hit is offered
   * - a verdict for a slot with count 0
     - dropped and counted in ``VERDICT_ERRORS``, with the entry unchanged
   * - candidates of one slot
     - leave in the order in which they won, and their verdicts may come back in any order

Timing of one access
~~~~~~~~~~~~~~~~~~~~

With the port free and the outputs empty, a token presented with ``res_valid`` in cycle c is read
in cycle c+1 and compared in c+2. An update is then offered from cycle c+3, and a candidate
reaches ``sm_cand`` in cycle c+6 after passing the staging register and the macros. The token
leaves the queue in cycle c+3. An end marker that is already released when it arrives is read,
compared and offers its hit on the same cycles as a token. A marker that waits for its tag is
released two cycles after the token that reaches the tag leaves, so the hit of a ray whose last
test is presented in cycle c is offered from cycle c+7, or from c+5 when that test misses.

Reset and clock gating
~~~~~~~~~~~~~~~~~~~~~~

The unit uses the synchronised core reset ``rst``. While it is asserted ``init_ready`` and
``sm_verdict_ready`` are 0 and every ``valid`` output is 0. These five outputs, one gate each, and
the local reset register are the only loads of ``rst``. The registers clear from a local copy
(``reset_q``) one cycle later, so the result queue, the end-marker queue, the token count, the
verdict register, the any-hit queue and every held output are emptied from the second edge of the
reset on, and the unit stays in reset for one cycle after ``rst`` falls. ``sm_verdict_ready`` is
therefore low in the two cycles after ``rst`` falls. An access started on the first edge of a reset
may still write its entry. The macros keep their contents, which mean nothing until each slot is
loaded again.

``clock_request`` asks for the unit's clock while anything is queued, held or in progress, while
``res_valid``, ``end_valid``, ``init_valid`` or ``sm_verdict_valid`` is offered, while the local
reset is set or ``sm_verdict_ready`` is still low after a reset, and while an event or credit pulse
is high, so that the pulse is cleared on the next edge instead of being frozen by the gate. Because
a queued end marker keeps the clock running, its release flag is updated in every cycle. ``idle`` is
1 when the result queue, the end-marker queue, the verdict register, the port, both outputs and the
any-hit queue are empty.

Events
~~~~~~

Every event output is a register, high for one cycle per event except ``event_hold``.

.. list-table::
   :header-rows: 1

   * - output
     - high in the cycle after
   * - ``event_update``
     - a transfer on ``trv_upd``
   * - ``event_candidate``
     - a transfer on ``sm_cand``
   * - ``event_verdict``
     - a transfer on ``sm_verdict``, dropped verdicts included
   * - ``event_verdict_error``
     - the compare of a verdict dropped at count 0
   * - ``event_ray``
     - a transfer on ``sm_hit``
   * - ``event_hold``
     - high in every cycle in which a winner waits at the pending limit

Registers
---------

``lss_axi_regs`` is an AXI4-Lite slave on ``axi_clk`` with 12-bit addresses and 32-bit data. It
takes one write and one read at a time, and the two can overlap. A write address and its data may
come in either order or together. Once both are held the register is written on the next edge and
the response is offered from then until ``s_axi_bready``, and no new address or data is taken
meanwhile. A read address is answered on the edge that accepts it, with the data offered from the
next cycle until ``s_axi_rready``, and no new read address is taken meanwhile. While the AXI
domain is in reset ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 0, and so are
``s_axi_bvalid`` and ``s_axi_rvalid``.

Address bits [1:0] are ignored. A read of an address beyond 0x028 returns 0 with SLVERR, and a
write there or to a read-only register is dropped with SLVERR. Every other access answers OKAY.
Only byte 0 of ``CONTROL`` holds bits, so a write to it takes effect when ``s_axi_wstrb[0]`` is 1
and is otherwise dropped with OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4C53_5301
     - block identifier
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x0FF4_00A3 at three lanes
     - [3:0] lanes, [11:4] test interval, [19:12] FIFO depth (64), [27:20] ray slots minus 1 (255)
   * - 0x008
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - bit 0 counters enabled, bit 1 write 1 to clear every counter (reads 0)
   * - 0x00C
     - ``STATUS``
     - RO
     -
     - bit 0 core domain in reset, bit 1 FIFO empty, bit 2 pipeline idle, [15:8] any-hit queue
       entries, [22:16] FIFO entries
   * - 0x010
     - ``TESTS``
     - RO
     - 0
     - tests issued
   * - 0x014
     - ``UPDATES``
     - RO
     - 0
     - updates sent on ``trv_upd``
   * - 0x018
     - ``CANDIDATES``
     - RO
     - 0
     - candidates sent on ``sm_cand``
   * - 0x01C
     - ``VERDICTS``
     - RO
     - 0
     - verdicts taken, dropped ones included
   * - 0x020
     - ``VERDICT_ERRORS``
     - RO
     - 0
     - verdicts dropped because the slot had no pending candidate
   * - 0x024
     - ``RAYS``
     - RO
     - 0
     - hits returned on ``sm_hit``
   * - 0x028
     - ``HOLD_CYCLES``
     - RO
     - 0
     - core cycles in which a winning candidate waited at the pending limit

Counters
~~~~~~~~

The seven counters live in the core domain in ``lss_event_counters``, are 32 bits wide, wrap, and
are cleared by a core reset. A counter adds its event on the core edge at the end of the cycle in
which the event is high, and only while ``CONTROL`` bit 0 is 1.

The AXI side reads the counters, ``STATUS`` and its inputs directly. This is safe because
``axi_clk`` is a gated copy of ``core_clk``, so these are ordinary timed paths of one core period.
A counter read returns the count as it stood just before the edge that accepts the read address.
An event pulse in the last core cycle before that edge is not included yet. Since the hit record
registers its events, a transfer on one of its ports shows in reads accepted two or more core
cycles after it.

A ``CONTROL`` write reaches the core domain the same way. The enable is a register on
``axi_clk`` that the counters use directly, and it applies from the first core edge after the
write. The clear is a register on ``axi_clk`` that is high for one ``axi_clk`` cycle after the
write, and the counters are held at 0 on both core edges of that cycle. Events in those two core
cycles are lost.

A reset of the core domain alone clears the counters and leaves ``CONTROL`` as it was. A reset of
the AXI domain alone returns ``CONTROL`` to 0x0000_0001 and leaves the counts as they were.

Verification and timing
-----------------------

Two unit testbenches cover these units (``tests/unit/hit_record/run.sh``). The hit-record bench
drives result tokens, end markers, ray loads and verdicts under back-pressure on every output.
Tokens reach ``res_valid`` some cycles after they are built, in order, as if they had passed the
datapath, while a ray's end marker is sent as soon as its last test is built, tagged and within its
credits as ``lss_prim_stage`` would send it. The unit runs on a model of its clock gate, driven by
``clock_request``. A scoreboard checks the final hit of every ray against the nearest of its opaque
hits and accepted candidates, and checks every update against the hits of the ray in flight on that
slot. Every candidate is traced back to its ray, and the count outstanding is checked on every
transfer. The bench also checks the hold-until-transfer rule on every output, that a hit and an
update of one slot are never offered together, that no ray returns before every one of its result
tokens has left the queue, and the credits of both queues and the event pulses. Its runs include 40
non-opaque hits on one ray with ``sm_cand_ready`` held low, then the slot loaded again, and
``trv_upd_ready`` held low across the end of a ray, then the slot loaded again. They also hold each
output low for 4,000 cycles with candidates outstanding, send verdicts to slots with nothing
pending, and reset the core in the middle of traffic. Two runs are aimed at the end markers. In the
first, tokens take 40 to 45 cycles, so each marker arrives long before its ray's results, and the
nearest hit of every ray is its last test. In the second, eight ended rays release their markers
back to back while ``sm_hit_ready`` is low, so the end-marker queue fills and the other markers wait
for credits. A ray of 60 tests meanwhile passes more than 32 tokens by the waiting markers, a full
wrap of the count. The bench fails when markers are processed without waiting for their tags, when
the release flag is not kept, or when an end credit is returned on arrival instead of on departure.
The register bench checks every register, unmapped and read-only accesses, strobes, both orders of
write address and data, back-to-back accesses and long ``bready`` and ``rready`` waits. It checks
each counter read exactly against the rule above and resets each domain alone in the middle of
traffic.

Synthesis was run with Yosys (``abc -D 1250``) on the ASAP7 RVT libraries at SS, and timing with
OpenSTA at 1,250 ps with 38 ps of uncertainty. The macros were timed from their typical-only views
with a 10% derate, so the figures below are estimates. They have no wires and no clock tree. The
repaired figures follow OpenROAD's fanout and setup repair without placement, asked for 150 ps of
margin, which resized 18 cells, cloned eight and inserted one buffer in the hit record. The worst
path after repair runs from ``sm_cand_ready`` (600 ps into the cycle) to the candidate buffer.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lss_hit_record``
     - ``lss_axi_regs``
   * - cells (flip-flops)
     - 4,896 (1,122)
     - 1,269 (277)
   * - cell area
     - 757 um2
     - 198 um2
   * - worst slack, synthesis netlist
     - -250 ps (unbuffered fanout of the compare result)
     - +141 ps (unbuffered ``core_rst``)
   * - worst slack after repair
     - +154 ps
     - +757 ps
   * - compare loop, macro to macro, after repair
     - +176 ps (arrival 986 ps, required 1,162 ps)
     -

The figures above come from the unit synthesis at commit 12c8c40, with a 4-entry end-marker queue,
and were not taken again. The hit record is about twice the 2,500 cells of the plan. The 8-entry
result queue alone holds 544 of its flip-flops, each with a load multiplexer, and the candidate and
verdict buffers add about 260 more. The end-marker path (queue, token count and credit pulse) has
156 flip-flops at the 10 entries of release 1.2, 15 for each entry (run r27's synthesis). The
compare loop's slack depends on how the compare is mapped, and this flow has given it from +176 ps
to +237 ps on the same loop logic.

The placement of the whole block at the slow corner (not timing-driven, wire estimates) first gave
the valid and ready outputs only 3 to 25 ps, because their reset gate hung at a leaf of the wide
reset tree. With the local reset and the port gates on their own reset buffer they keep 160 to 200
ps, and the paths from ``sm_cand_ready`` about 240 ps. Over seven placements of nearly the same
logic, the compare loop into the macro came out between -79 ps and +177 ps, the worst when synthesis
mapped the 24-bit ID compare as a ripple of majority cells.
