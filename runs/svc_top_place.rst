svc_top placement
=================

The strip was floorplanned around the slice's abstract and placed with ideal clocks. The slice's abstract and its
three timing views were written from the placed slice (see svc_slice placement), one corner a session.

.. image:: svc_top_place.png

Floorplan
---------

The slice die is 230.58 x 209.52 um. With the 50 um west region, four slices 2 um apart (each origin rounded up to
0.432 um so that the slice's M5 pins stay on the top's tracks) and the 12 um channel, the die is 982.53 x
223.83 um, an aspect of 4.39. The M8 and M9 straps lie under the bump rows and columns, VDD at 25 um and VSS at
50 um, on a 50 um pitch.

Mouth regions
-------------

The channel stage of each slice, its clock gates and its reset stages are put in a region under their slice. In a
trial on an earlier, smaller slice abstract (143.8 x 130.7 um) the placer diverged at the stock target density of
0.60. The overflow fell to 0.14 by iteration 300 and rose again to 0.94 by iteration 2970::

    2970 |   0.9390 |  4.641994e+06 |  +61.19% |  6.19e+30 |

The trial floorplan without regions converged at 0.60 (iteration 378), but then each stage spread over the mouths
of its neighbours (stage 1 from x = 104 to 406 um). In the same trial the detailed placer could not legalize the
region cells (DPL-0036 on 732 instances), so the regions are dropped before detailed placement. On the strip of
this run, with the regions and a target density of 0.90, the placer converged at iteration 312 and the stages
stay under their slices:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - x (um)
     - slice x (um)
   * - u_stage0
     - 554
     - 117.0 to 235.7
     - 51.4 to 282.0
   * - u_stage1
     - 554
     - 349.8 to 416.5
     - 283.8 to 514.4
   * - u_stage2
     - 554
     - 592.5 to 700.3
     - 516.2 to 746.8
   * - u_stage3
     - 629
     - 814.6 to 933.1
     - 749.1 to 979.7

Timing-driven placement stopped in its buffering step on a port buffer::

    [CRITICAL RSZ-2008] buffering pin input466/Y: wire step options empty

The top is therefore placed by wire length and repaired afterwards.

Flow constraints
----------------

Under the sign-off modes' case analysis the group gates' enables are constant, and OpenSTA then passes no clock
through them. The flow frees scan_en and scan_mode, holds the range clock mux on clk_range, and cuts the paths that
start at the two scan controls. Before the cut, the worst path ran from scan_mode through the reset bypass to
range_tready (-1055.9 ps), and the scan enable tree along the strip failed by 1853 ps.

Results
-------

Synthesis gave 15,048 cells (2,091.9 um2), against the plan's 14,000. Placement added 574 port buffers and 2,269
repair buffers. With views written from the slice's floorplan instead, the same placement ended at -0.1 ps. Slack
is at placement, with ideal clocks, read with each mode's own SDC (func and capture with the scan controls freed
as above).

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS, SS (ps)
     - setup TNS, SS (ps)
     - hold WNS, FF (ps)
   * - func
     - -2.8
     - -2.9
     - -4.9
   * - capture
     - -2.8
     - -2.9
     - -4.9
   * - shift
     - 403.6
     - 0.0
     - -4.9

The threshold mix after repair is 41.1% LVT, 54.6% RVT and 4.2% SLVT. ``signoff run signoff/svc_top.toml --early
build/svc_top/3_place.odb`` gave SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc passed.
Hold is not repaired before the clock tree, and the scan chains are not stitched yet.
