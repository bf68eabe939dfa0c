Whistler-LSS interface
======================

Whistler-LSS tests rays against linear swept spheres for one ray-tracing core. The traversal unit
sends one request for each ray and primitive on the west edge, and the block answers with updates
of the ray's nearest ``t``. The SM loads rays, takes candidates for non-opaque primitives, returns
verdicts, and receives each ray's final hit on the east edge. Software sees a few control, status
and counter registers through AXI4-Lite on the north edge.

This page gives everything that can be seen at the ports and registers. The arithmetic that
produces ``t`` is in the specification (:doc:`spec`), and the reference model reproduces it bit
for bit.

Clocks and resets
-----------------

Every port but the AXI4-Lite slave is synchronous to ``clk`` (``core_clk``, 1.25 ns). The AXI4-Lite
slave runs on ``axi_clk``, which is ``core_clk`` divided by two inside the block and forwarded on
``axi_clk_out``. The AXI master must clock its side of the bus from ``axi_clk_out``. Its rising edge
follows every second rising edge of ``clk``, and the two clocks are synchronous.

.. list-table:: Clock, reset and test ports (north edge)
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 800 MHz in function mode, scan clock (100 MHz) in shift mode
   * - ``axi_clk_out``
     - out
     - 1
     - ``axi_clk`` forwarded, 400 MHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous reset of the core domain, active low
   * - ``axi_rst_n``
     - in
     - 1
     - asynchronous reset of the AXI domain, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in function mode
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronisers, 0 in function mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, held at 0 while ``scan_en`` is 0

Each reset input is synchronised in its own domain. Assertion takes effect at once and release
takes effect two edges of the domain's clock later. In test mode the synchronisers are bypassed,
so a core reset in test mode must cover at least two rising edges of ``clk``. An AXI reset in
test mode must likewise cover two rising edges of ``axi_clk``, which stops while both resets are
held, so after a reset of both domains ``axi_rst_n`` is released last. A reset of one edge
that meets a primitive transfer in flight lets that test issue in the first cycle after the reset,
and the prim stage's interval counter then runs one cycle behind the datapath's until the next
reset, so every later test issues outside slot 0 and its result is not defined.

A reset of one domain leaves the other domain running:

* While the core domain is in reset, ``trv_prim_ready``, ``sm_ray_ready`` and
  ``sm_verdict_ready`` are 0 and every core-domain ``valid`` output is 0. The primitive FIFO, the
  pipeline, the any-hit queue and every held output are emptied on the second ``clk`` edge of the
  reset, so a ``STATUS`` read accepted on the first two edges can still show the earlier FIFO and
  queue counts. The contents of the ray and
  hit-record memories are not cleared, so every slot must be loaded again (``sm_ray``) before
  any request for it is sent, ``last`` requests included. The SM must discard the candidates that it holds, because their
  verdicts would land on a slot that has been reinitialised. The event counters are cleared.
  ``axi_clk_out`` keeps running and the AXI slave keeps answering.
* While the AXI domain is in reset, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
  ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0 and ``CONTROL`` returns to its reset value. The core
  keeps testing, and ``axi_clk_out`` keeps running.
* ``axi_clk_out`` stops (low) only while both reset inputs are asserted.

A port may be used in the first cycle after its domain's reset has been released, which is the
first rising edge at which its ``ready`` output is 1.

From release 1.2 every macro clock pin but those of the ray pair runs behind a clock gate that
opens only in cycles where that macro port is enabled (:doc:`spec`, macro clock gates). A macro sees the same enables,
addresses and data at every edge where its clock rises, so nothing at the ports, in the registers
or in the memory contents differs from release 1.1, and the reset rules above hold as they are.

Valid/ready rules
-----------------

Every stream port transfers one item on a rising edge of ``clk`` at which ``valid`` and ``ready``
are both 1. The sender holds ``valid`` and its payload until the transfer. The block never makes a
``valid`` output depend on a ``ready`` input in the same cycle.

``trv_upd_ready``, ``sm_hit_ready`` and ``sm_cand_ready`` may be held low by the outside for any
number of cycles, but the outside must never make them wait for a ``ready`` output of the block.
A verdict can need both ``trv_upd`` (an accepted candidate that wins) and ``sm_hit`` (the last
verdict of an ended ray), so a verdict is processed only while neither output holds an item that
the outside has not yet taken. One verdict can wait inside the block meanwhile, and
``sm_verdict_ready`` stays low behind it. Candidates held back by ``sm_cand_ready`` never stop
verdicts, so the SM can always drain its candidates once ``trv_upd`` and ``sm_hit`` are taken.

Traversal port (west edge)
--------------------------

.. list-table:: ``trv_prim``, primitive requests (in)
   :header-rows: 1

   * - signal
     - width
     - description
   * - ``trv_prim_valid`` / ``trv_prim_ready``
     - 1 / 1
     - handshake, ``ready`` is an output
   * - ``trv_prim_slot``
     - 8
     - ray slot
   * - ``trv_prim_id``
     - 24
     - primitive ID
   * - ``trv_prim_opaque``
     - 1
     - 1 for an opaque primitive, 0 for one whose hits go to the SM as candidates
   * - ``trv_prim_last``
     - 1
     - end of the ray, the other payload fields are ignored
   * - ``trv_prim_p0``
     - 96
     - centre ``a`` of the first sphere, x in [31:0], y in [63:32], z in [95:64]
   * - ``trv_prim_p1``
     - 96
     - centre ``b`` of the second sphere
   * - ``trv_prim_r0``
     - 32
     - radius ``ra``
   * - ``trv_prim_r1``
     - 32
     - radius ``rb``

.. list-table:: ``trv_upd``, nearest-t updates (out)
   :header-rows: 1

   * - signal
     - width
     - description
   * - ``trv_upd_valid`` / ``trv_upd_ready``
     - 1 / 1
     - handshake, ``ready`` is an input
   * - ``trv_upd_slot``
     - 8
     - ray slot
   * - ``trv_upd_t``
     - 32
     - the slot's new nearest ``t``

Requests are taken in order into a 64-entry FIFO. A request with ``trv_prim_last`` set marks the
end of its ray. It must follow every primitive request of that ray, and no request for the slot may
follow it until the SM has loaded the slot again. The traversal unit may send primitives for a slot
only after the SM's load of that slot has been accepted.

An update is sent when an opaque hit, or a candidate that the SM accepted, becomes the slot's
nearest hit. Updates of one slot come out in the order in which they were written, each with a
smaller ``t`` (or an equal ``t`` with a smaller ID) than the one before. No update is sent for a slot
after the end of its ray has been seen.

SM port (east edge)
-------------------

.. list-table:: ``sm_ray``, ray loads (in)
   :header-rows: 1

   * - signal
     - width
     - description
   * - ``sm_ray_valid`` / ``sm_ray_ready``
     - 1 / 1
     - handshake, ``ready`` is an output
   * - ``sm_ray_slot``
     - 8
     - ray slot
   * - ``sm_ray_origin``
     - 96
     - ray origin ``o``, x in the low word
   * - ``sm_ray_dir``
     - 96
     - unit direction ``d``
   * - ``sm_ray_tmin``
     - 32
     - smallest accepted ``t``
   * - ``sm_ray_tmax``
     - 32
     - initial nearest ``t``, a hit needs ``t < tmax``

.. list-table:: ``sm_hit``, final hits (out); ``sm_cand``, candidates (out); ``sm_verdict``, verdicts (in)
   :header-rows: 1

   * - signal
     - width
     - description
   * - ``*_valid`` / ``*_ready``
     - 1 / 1
     - handshake
   * - ``*_slot``
     - 8
     - ray slot
   * - ``*_t``
     - 32
     - entry point ``t``, for ``sm_hit`` the ray's nearest hit, ``tmax`` when nothing was hit (a denormal ``tmax`` reads as zero of its sign)
   * - ``*_id``
     - 24
     - primitive ID, 0 when nothing was hit
   * - ``*_kind``
     - 2
     - surface that was hit: 0 none, 1 cone, 2 cap at ``p0``, 3 cap at ``p1``
   * - ``sm_verdict_accept``
     - 1
     - 1 when the candidate is a real hit

A ray load writes the ray's geometry and starts its hit record with ``t = tmax``, no primitive and
no pending candidates. The slot must be free, which means that the ray loaded before in that slot
has returned its hit on ``sm_hit`` (or that a core reset came between).

A hit on a non-opaque primitive that would become the nearest is not written. It goes out on
``sm_cand`` and the slot's pending count goes up. The SM answers every candidate with one verdict
that echoes its slot, ``t``, ID and kind. An accepting verdict is compared with the hit record and
written like an opaque hit, and it causes an update when it wins. Every verdict lowers the pending
count. A verdict for a slot whose pending count is zero is dropped and counted in
``VERDICT_ERRORS``.

At most 31 candidates of one slot can be outstanding. A 32nd winning candidate waits inside the
block until a verdict for that slot returns, and the tests behind it wait too. Verdicts are taken
meanwhile.

The final hit of a ray goes out on ``sm_hit`` once the end of the ray has been seen and its pending
count is zero. The slot is then free.

Ordering rules
--------------

Several requests can meet on one slot or on one resource. The outcome is always as follows.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two hits of one slot in flight
     - they update the record one after the other, and the final record is the nearest hit, with a tie in ``t`` going to the smaller ID, whatever their order
   * - a verdict and a test of the same slot
     - the order is free, and the final record is the same either way
   * - the end of a ray and pending candidates
     - the hit waits for the last verdict, and an accepting one can still win
   * - the end of a ray and an update still held on ``trv_upd``
     - the hit waits until that update has been taken
   * - a ray load and tests in flight for that slot
     - not allowed: the traversal unit sends primitives for a slot only after its load, and the SM loads a slot only after its hit has returned
   * - candidates of one slot
     - they go out on ``sm_cand`` in the order in which they won, and the SM may answer them in any order

Registers
---------

The AXI4-Lite slave has 12-bit addresses and 32-bit data and takes one write and one read at a
time. Write strobes are applied byte by byte on ``CONTROL``. A read or write of an unmapped address
answers SLVERR (read data 0), and so does a write to a read-only register. Every other access
answers OKAY. ``s_axi_awprot`` and ``s_axi_arprot`` are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x4C53_5301
     - block identifier
   * - 0x004
     - ``CONFIG``
     - RO
     - see text
     - [3:0] lanes, [11:4] test interval in cycles, [19:12] FIFO depth (64), [27:20] ray slots minus 1 (255)
   * - 0x008
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - bit 0 counters enabled, bit 1 write 1 to clear every counter (reads 0)
   * - 0x00C
     - ``STATUS``
     - RO
     - 
     - bit 0 core domain in reset, bit 1 FIFO empty, bit 2 pipeline idle, [15:8] any-hit queue entries (saturating at 255), [22:16] FIFO entries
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
     - verdicts taken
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
     - cycles in which a winning candidate waited at the pending limit

Bits that the table does not name read 0, and writes to them are ignored. ``CONFIG`` reads
0x0FF4_00F2 with two lanes and 0x0FF4_00A3 with three. The counters are 32 bits
wide, wrap, count in the core domain and are cleared by a core reset. A read returns the value that
the counter had when the read was taken.
