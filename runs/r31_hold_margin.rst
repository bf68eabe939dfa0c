r31: frozen design with a 5 ps hold margin before routing
=========================================================

Run r29 showed that the synthesis without ABC's buffers meets the starting utilisation (53.82%)
but keeps the cell count, because the placement buffers the same nets again. Most of the cells
that the layout adds are hold buffers: run r27 put 5,674 in after the tree and 109 at global
route, against a margin of 15 ps on the placement and global-route estimates. A scratch session
read those estimates on run r27's tree before its repair, at the worse of the flow's two corners:

.. list-table::
   :header-rows: 1

   * - hold slack before the repair
     - scan inputs (SI)
     - data inputs (D)
   * - under 0 ps
     - 18
     - 183
   * - 0 to 10 ps
     - 170
     - 21
   * - 10 to 20 ps
     - 3,434
     - 143
   * - under 15 ps, repaired
     - 1,356
     - 271

After the route repair, which mends the extraction to 5 ps, run r27's kit-update ECO sign-off
read hold at FF no lower than 11.0 ps on a scan input, 4.2 ps on a data input and 8.9 ps on a
macro input. The 15 ps margin thus buffered over a thousand scan paths that had 10 to 15 ps, and
the route repair on the extraction is the step that sets the final margin. Commit 2228cde repairs
hold to 5 ps after the tree and at global route, like the route repair. The kit-update ECO keeps
15 ps (``eco_hold_margin``), because it repairs hold on its global route only.

The run continued run r29's build folder from a clone of commit 2228cde, with an empty home and
``make -j3 -k signoff THREADS=8 "SIGNOFF_ARGS=-j 4 --record"``. Make took synthesis, floorplan,
grid, scan and placement as they were and built the tree again, with the same result.

.. list-table::
   :header-rows: 1

   * - stage
     - run r27 (15 ps)
     - run r29 (15 ps)
     - run r31 (5 ps)
   * - tree repair: hold buffers, cells after
     - 5,674, 81,880
     - 3,698, 80,738
     - 1,794, 78,834
   * - global route: WNS before repair, buffers, hold buffers, cells after
     - -52.3 ps, 490, 109, 82,549
     - -153.7 ps, 613, 400, 81,796
     - -74.8 ps, 617, 305, 79,781
   * - route repair on the extraction: hold endpoints under 5 ps, hold buffers, cells after
     - 7, 17, 82,592
     - 453, 767, 82,597 (run r30, not routed)
     - 666, 1,494, 81,311

The 5 ps margin leaves more of the hold to the route repair, which now finds 666 endpoints under
5 ps on the extraction against 453 in run r29, but the block ends 1,286 cells under run r29's and
1,281 under run r27's frozen design. The detailed route came out with 0 violations and 585,626 um
of wire. As routed, before its repair, the extraction read:

::

    wns max -6.96
    worst slack min -51.01

The route repair's setup pass mended the -6.96 ps with one threshold-voltage swap (+7.2 ps on its
own figures). Its detailed routing then stopped twice, each time on a scan-enable pin of the
result queue that lost its access point, and each time the stage routed that net again and ran
the detailed router once more, about 20 minutes a time:

::

    [ERROR DRT-1231] Pin u_hit_record.u_result_queue.body\[3\]\[36\]$_DFFE_PP_/SE does not have access point
    Route repair: u_hit_record.u_result_queue.body\[3\]\[36\]$_DFFE_PP_/SE had no access point, its net is routed again
    Route repair: u_hit_record.u_result_queue.body\[6\]\[23\]$_DFFE_PP_/SE had no access point, its net is routed again

With the kit-update ECO adding about 1,690 cells, as in the trial of run r29, the ECO would end
near 83,000 routed standard cells against 83,600.

What was not run
----------------

The run was stopped in the third detailed routing of the route repair, when the session ended.
The frozen design's final database, its sign-off and its project checks, the kit-update ECO and
the power ECO of this flow, and the ``--release`` runs were not run. The cell count of 81,311 is
the route repair's own count before that routing, and the ECO figure above is an estimate from
another frozen design. Slack figures rest on the macros' typical-only views and are estimates.
The route repair handles one pin without an access point per detailed routing, which cost 40
minutes here.
