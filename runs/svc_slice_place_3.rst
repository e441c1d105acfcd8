svc_slice placement at 3d01cea
==============================

The cache's compare stage was taken off the critical path and the slice flow now repairs timing after placement (commit 3d01cea). The slice was synthesized, floorplanned and placed with the committed scripts at ten threads in a scratch build folder (run slice-3), and the top was placed against its views (top-3).

.. image:: svc_slice_place_3.png

Synthesis counted 159,440 cells (20,600 um2): the secant loop 82,524, the projector 41,514, the cache 15,186, the filter 6,600, the config 5,219, the ray generator 4,373 and the blend and packer 4,067. The core is 228.1 x 207.1 um for 54.0% at the floorplan, in a die of 230.3 x 209.3 um.

Global placement for routability converged at iteration 436 with a weighted congestion of 0.93 and 136 overflowed tiles (0.09%). Electrical repair added 1,168 buffers. Timing repair then ran ten passes::

       0* | ... | -316.677 |   -68583.0 |  -177383.5 |   1590 | u_secant_loop.u_point_y.saved\[0\]\[18\]$_DFF_P_/D
    final | ... |  -43.369 |    -4174.9 |    -1025.5 |    101 | u_cache.advance$_SDFF_PN1_/D

It resized 6,581 cells, inserted 354 buffers and removed 22, for 0.2% more area. Before repair the worst slack had already moved from -716.6 ps (slice-2) to -316.7 ps, because the cache's compare no longer feeds the banks' enables and the use counts in the same cycle.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS, SS (ps)
     - setup TNS, SS (ps)
     - setup WNS, FF (ps)
     - hold WNS, FF (ps)
   * - func
     - -41.9
     - -1,446.6
     - 334.3
     - -10.5
   * - capture
     - -41.9
     - -1,446.6
     - 334.3
     - -10.5
   * - shift
     - 8,179.6
     - 0.0
     - 8,484.3
     - -10.5

Placed slow-corner setup slack is within 5% of the period (-50 ps), the target of the trial netlist. The worst path runs from ``u_cache.head_pointer[0]`` into ``u_cache.advance``, then a product's final add in the secant loop (``u_square``). The threshold mix after repair is 26.6% LVT, 70.4% RVT and 3.1% SLVT. Hold is not repaired before the clock tree.

tests/checks/floorplan.tcl on this database passes utilization (55.1%), keep-outs, pins (235 of 235 on the south edge on M5), bank and grid copy orientation and layers, and fails chains, which are not stitched yet (the pending row).

The top
-------

The top was synthesized against slice-3's timing views, each written in a session with one corner loaded, and placed (top-3): a die of 981.2 x 223.6 um (4.39:1), setup WNS -16.7 ps and TNS -82.0 ps in func and capture at SS, +359.8 ps in shift, hold -4.4 ps at FF before the clock tree, 1.4% SLVT. ``signoff run signoff/svc_slice.toml --early`` on slice-3's database gave SIGNOFF PARTIAL with lock, placement (taps), constrained, exceptions and sdc passed on 132,730 timed endpoints.

.. image:: svc_top_place_3.png

tests/checks/floorplan.tcl measured top-3's south channel at 12.15 um against 12, because the top's core height was rounded up to whole rows. With the height rounded down (commit a096da1) the top was floorplanned and placed again from the same netlist (top-4): a die of 981.2 x 223.3 um, an 11.88 um channel, setup WNS -7.6 ps and TNS -10.6 ps in func and capture, +404.6 ps in shift, hold -9.4 ps at FF, 0.4% SLVT. The floorplan check then passes every item but the unstitched chains, and ``signoff run signoff/svc_top.toml --early`` on its database gives SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc passed.

.. image:: svc_top_place_4.png
