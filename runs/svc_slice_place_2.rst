svc_slice placement at 25550ef
==============================

After the secant loop and the projector were brought to positive slack in synthesis (commit 25550ef), the slice was synthesized, floorplanned and placed again with the flow's scripts as committed in d8f7124, at eight threads, into a scratch build folder (runs slice-2 and top-2). A trial of timing repair on the placed database followed (slice-2r).

.. image:: svc_slice_place_2.png

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - u_secant_loop
     - 84,961
     - 10,700
   * - u_projector
     - 43,045
     - 5,130
   * - u_cache
     - 15,491
     - 2,450
   * - u_filter
     - 6,600
     - 757.4
   * - u_config
     - 5,219
     - 867.9
   * - u_ray_gen
     - 4,373
     - 564.2
   * - u_blend_pack
     - 4,015
     - 572.3
   * - svc_slice, flat
     - 163,661
     - 21,000

The core came out at 229.8 x 208.7 um for 54.0% utilization, and the die at 232.0 x 210.9 um.

Placement
---------

Global placement for routability converged at iteration 436 with a weighted congestion of 0.93 and 77 overflowed tiles (0.05%). Electrical repair added 1,128 buffers. The flow does not repair timing at this level, and the slack was::

    worst slack max -716.6
    tns max -526529.1

Of the 1,818 failing endpoints, 1,062 were in the cache, 521 in the secant loop, 182 in the projector and 53 in the filter. The secant loop and the projector, which met timing in synthesis, now miss by up to 202 and 128 ps, on wire and fanout that the ideal netlist did not have. The cache's worst path runs from ``u_cache.check_set[4]`` through the tag compare, the way select and the allocation decision into ``u_cache.advance`` (1,636 ps), the banks' ``ce_in`` (1,608 ps) and the use counts (1,584 ps), about 25 logic levels in one cycle.

Timing repair trial
-------------------

``repair_timing -setup -repair_tns 100 -max_passes 10`` on this database, followed by detailed placement, took 15 minutes at eight threads::

       0* | ... | -716.561 |  -279056.8 |  -526529.1 |   1818 | u_cache.advance$_SDFF_PN1_/D
    final | ... | -102.365 |    -9282.3 |   -50384.2 |   1247 | u_filter.twist\[0\]\[8\]$_DFF_P_/D

It resized 4,546 cells, inserted 412 buffers and cloned 35 gates for 0.3% more area. The worst endpoints left are the cache's ``advance`` (-104.6 ps), the filter's ``twist`` and ``sample_y`` registers (-102 to -99 ps) and the secant loop's point registers (-98 ps). The flow therefore needs timing repair at this level, and the cache's compare stage needs a change in the RTL.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS, SS (ps)
     - setup TNS, SS (ps)
     - failing endpoints
   * - slice-1 (before 47d7a4c)
     - -994.1
     - -852,707
     - 2,663
   * - slice-2 (25550ef)
     - -716.6
     - -526,529
     - 1,818
   * - slice-2r (with repair)
     - -104.6
     - -53,311
     - 1,247

Hold at FF was -10.4 ps before the clock tree in slice-2. Hold and the SLVT share were not read after the repair trial.

The top
-------

The top was synthesized against slice-2's timing views (one corner per session) and placed (top-2): 15,048 cells, a die of 988.1 x 225.2 um (4.39:1), setup WNS -2.7 ps and TNS -2.9 ps in func and capture, +370.5 ps in shift, hold -10.3 ps at FF, 2.8% SLVT.

.. image:: svc_top_place_2.png
