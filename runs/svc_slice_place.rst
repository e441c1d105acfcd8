svc_slice placement
===================

The slice was synthesized from the complete slice RTL as it stood before commit 47d7a4c, swapped to scan flops,
floorplanned and placed with ideal clocks. The secant loop and the projector have changed since, and the outline
is derived again from the next synthesis.

.. image:: svc_slice_place.png

Size
----

The netlist placed here counted 159,483 cells, six times the planned 26,000 and three times the specification's
ceiling of 52,000. The secant loop and the projector hold three quarters of them.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - u_secant_loop
     - 79,235
     - 10,200
   * - u_projector
     - 43,931
     - 5,170
   * - u_cache
     - 15,593
     - 2,460
   * - u_filter
     - 7,157
     - 814.4
   * - u_config
     - 5,219
     - 867.9
   * - u_ray_gen
     - 4,457
     - 571.4
   * - u_blend_pack
     - 3,934
     - 559.1
   * - svc_slice, flat
     - 159,483
     - 20,600

Synthesis mapped 28.5% of the cells to LVT and 71.5% to RVT. The scan step swapped 22,444 flops, joined 106 clock
gates to scan_en and removed five gates whose enable synthesis had reduced to a tie-high cell.

Outline
-------

The core is sized so that standard cells and macros fill 54% of it, at the planned aspect of 119 to 108. After the
scan swap the cells take 22,258.9 um2 and the seven macros 3,316.0 um2, which gives a core of 228.42 x 207.36 um
(the die is 1.08 um larger on each side). The plan's 119 x 108 um core rests on the planned cell count. The macro
arrangement of the plan is kept, against the north edge, so the logic below the cache cluster and the grid copy
now fills most of the core.

The rows take 2,980 taps and 2,272 end caps. With a site of padding on each side of every cell the placer sees
67.4% of the free area used, so its target density is 0.72.

Placement
---------

Timing-driven global placement spent 34 minutes in the first of its two timing passes, buffering 149,598 pins,
and was stopped. The slice is placed for routability instead, which converged at iteration 435 in four minutes.
Port buffering added 201 buffers and electrical repair 1,205. Timing repair moved the worst slack from -996.8 to
-938.2 ps in two passes and five minutes, and it is left out until the RTL is retimed::

       0* | ... | -996.754 |  -870699.9 |  -842800.7 |   2663 | u_secant_loop.u_point_y.low_product1\[33\]$_DFF_P_/D
       2* | ... | -938.153 |  -870589.6 |  -837580.8 |   2663 | u_secant_loop.quotient_reciprocal_value\[9\]...

The worst path runs from ``u_secant_loop.stage[0][59]`` through the buffer tree of the estimate (350 ps) and the
partial-product tree of ``u_point_y`` (about 1.4 ns) into one register, close to two cycles at SS.

Results
-------

Slack is at placement, with ideal clocks, read with each mode's own SDC.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS, SS (ps)
     - setup TNS, SS (ps)
     - setup WNS, FF (ps)
     - hold WNS, FF (ps)
   * - func
     - -994.1
     - -852,706.7
     - -15.6
     - -10.4
   * - capture
     - -994.1
     - -852,706.7
     - -15.6
     - -10.4
   * - shift
     - 8,005.9
     - 0.0
     - 8,481.7
     - -10.4

The target of the plan, a placed slow-corner slack of -50 ps or better, is missed by 944 ps. The threshold mix is
28.5% LVT, 71.5% RVT and six SLVT cells. ``signoff run signoff/svc_slice.toml --early build/svc_slice/3_place.odb``
gave SIGNOFF PARTIAL with lock, placement (taps), constrained, exceptions and sdc passed, on 136,520 timed endpoints.
Hold is not repaired before the clock tree, and the scan chains are not stitched yet.
