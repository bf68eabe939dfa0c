r25: end-marker queue sized for two markers per test (RTL, bench only)
=====================================================================

Run r25 measures the test rate with end markers between the tests, before and after the end-marker
queue was resized (commit fafe581). It ran the bench alone (``signoff run --only design,bench``),
with no flow.

Cause
-----

An end marker leaves the FIFO head with one of the prim stage's end-queue credits and holds its
entry in the hit record until ``tokens_done`` reaches its tag, that is until the tests ahead of it
have left the datapath. That takes about ``DATAPATH_LATENCY + 8`` cycles after the last of those
tests joined its token (52 at two lanes). With four entries, at most four markers could wait in
that time, so markers were carried at about one every 12 cycles. Once the credits were out, the
next marker stayed at the FIFO head and the tests behind it missed their decide slots.

Fix
---

``rtl/whistler_lss.sv`` now derives the depth from the wait:

::

    localparam int END_MARKER_WAIT = lss_schedule_pkg::DATAPATH_LATENCY + 8;
    localparam int END_QUEUE_DEPTH = 2 * ((END_MARKER_WAIT + INTERVAL - 1) / INTERVAL + 1);

That is two markers for each test issued while a marker waits, and two more: 10 entries at two
lanes, 12 at three and 16 at four. The credit counter and the queue were already sized by the
parameter.

The bench's new run ``test=end_markers`` loads slots 0 to 3 and 10 to 249, then sends 120 opaque
tests that every ray misses, each followed by the end markers of two rays that have no primitives,
and reads ``TESTS`` 60 intervals apart on ``axi_clk_out`` edges while the FIFO stays full. It holds
the cycles per test to ``INTERVAL`` and then drains and checks every ray and counter.

::

    before (four entries)
    end_markers: TESTS 10 to 55 over cycles 709 to 1609, FIFO entries 64 and 64
    end_markers: 45 tests issued in 900 cycles, 20.000 cycles per test, interval 15
    BENCH FAIL end_markers: 1 error(s), first at cycle 1617: ...

    after (ten entries)
    end_markers: TESTS 10 to 70 over cycles 671 to 1571, FIFO entries 64 and 64
    end_markers: 60 tests issued in 900 cycles, 15.000 cycles per test, interval 15
    end_markers: 244 rays, 120 tests, 0 updates
    BENCH PASS

The whole bench passed 15 of 15 runs on the mended RTL, with the workload's interval at 15 cycles
and the worst latency at 64.

Rate by lane count and marker count
-----------------------------------

To find the marker rate that the path carries, scratch copies of the checkout set ``LANES`` in
``rtl/lss_pkg.sv`` and sent ``k`` markers after every test (``240 / k`` tests, window of a third of
them, at least 20 intervals). These copies are not in the repository, and their runs are not part of
the sign-off. Cycles per test over the window:

.. list-table::
   :header-rows: 1

   * - markers per test
     - two lanes (interval 15)
     - three lanes (interval 10)
     - four lanes (interval 8)
   * - 2, four entries (before)
     - 20.000
     - 21.053
     - 20.000
   * - 1
     - 15.000
     - 10.000
     - 8.000
   * - 2
     - 15.000
     - 10.000
     - 8.000
   * - 3
     - 15.000
     - 12.381
     - 10.400
   * - 4
     - 20.000
     - 16.667
     - 13.333

So the rate holds with two markers per test at every lane count and with three at two lanes. A
marker's access fills ``sm_hit``, a one-entry register, and the next marker starts only once that
hit is taken, so markers start at most every third cycle and no depth carries more than
``floor(INTERVAL / 3)`` markers per test (5, 3 and 2). The first form of this record gave
``floor(INTERVAL / 2) - 1`` from the port's two-cycle access. Runs of a scratch copy with a
64-entry queue showed the grants of successive markers at least three cycles apart: five markers per
test held 15.000 cycles at two lanes, six filled the queue and fell to 18, and three at four lanes
kept growing the queue. The three- and four-marker
windows hold only 20 to 26 tests, and those figures are less exact than the others.

What was not run
----------------

The three- and four-lane copies ran only this case, not the whole bench. Ray loads and verdicts
during a marker stream, which also use the hit record's port, were not measured.
