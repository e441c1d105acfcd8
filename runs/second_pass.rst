Second full pass
================

The RTL of d06a58d was taken through the flow twice more after the first full pass. The first of these runs (slice-5 and top-6) was made on a machine that was later replaced, so its databases and pictures are lost and its figures below are those read from its logs at the time. The second (slice-6 and top-7) was rebuilt from a clean checkout with the scripts of 66ecfde and the repair stage of the routed level as committed with this record. The slice ran at eight threads and routed at twelve, the top at five and six.

.. list-table::
   :header-rows: 1

   * - stage
     - slice-5
     - slice-6
   * - synthesis
     - 138,066 cells
     - 138,066 cells
   * - outline
     - core 218.916 x 198.720 um
     - core 218.916 x 198.720 um, 54.0% at the floorplan
   * - placed, ideal clocks, func SS
     - -7.0 ps, TNS -12.9 ps
     - -2.9 ps, TNS -2.9 ps (139,530 cells)
   * - clock tree, mean latency SS / FF
     - 342.9 / 201.4 ps
     - 344.4 / 202.6 ps
   * - hold buffers after the tree
     - 8,924
     - 8,585
   * - after the tree, setup / hold
     - -119.8 / +7.0 ps
     - -56.4 / +6.3 ps, TNS -6,664 ps
   * - global route
     - no overflow, 25.86% used
     - no overflow, 25.65% used, 1,045,175 um
   * - after global-route repair, setup / hold
     - -37.1 / -26.7 ps
     - -11.4 / -10.5 ps, TNS -194.5 ps
   * - detailed route
     - 1 h 45 min at 11 threads, 2 violations
     - 1 h 24 min at 12 threads (peak 34.6 GB), 2 violations
   * - extracted, before the routed repair
     - -48.8 / -43.4 ps
     - -46.7 / -16.7 ps

Slice
-----

Splitting the clock gates by location took the gated branches into the register tree, and the setup skew between a gate and the registers that drive its enable fell from 260 ps in the first pass to about 150 ps:

::

    427.1 source latency u_cache.u_queue.entries[1319]$_DFFE_PP_/CLK ^
   -289.7 target latency u_cache.lookup_pointer[0]$_SDFFE_PN0P_/CLK ^
    152.6 setup skew

With the M1 to M2 cuts at 1.08 um, detailed routing of the slice now ends, in 1 h 24 min with a peak of 34.6 GB. Two M4 spacing violations stay after 64 iterations, each between a cache bank's macro and the first read data pin of the bank below it, because the four banks abut in one column:

::

    violation type: Metal Spacing
        srcs: inst:u_cache.g_bank\[3\].u_bank.u_macro net:u_cache.g_bank\[2\].u_bank.read_data\[0\]
        bbox = (203.2760, 157.8240) - (203.3000, 157.8720) on Layer M4

The routed repair stage reads the extracted parasitics back as SPEF, then repairs setup by sizing and threshold swaps and hold with buffers. On slice-6 sizing took setup from -46.7 to +0.3 ps, and hold repair took hold from -16.7 to +10.0 ps for 0.5% more area:

::

    eco: before, setup -46.7 ps, hold -16.7 ps
    eco: after setup sizing, setup 0.3 ps
        final |       0 |       0 |            0 |    +0.5% |  10.001 |   0.000 | u_secant_loop.output_point[0][41]$_DFFE_PP_/SI

The incremental global route then ended with congestion (GRT-0116), because the stage had not set the layer adjustments of the level's global route. With them set and the congestion left to the detailed router, the second attempt found that none of the 3,602 nets on changed cells still had wires, and its detailed route treated the level as unrouted. The kernel killed it for memory 19 minutes in:

::

    eco: 3602 nets on changed cells, 0 of them still had wires
        Completing 90% with 4183482 violations.
        elapsed time = 00:19:07, memory = 44898.97 (MB).
    Out of memory: Killed process 12487 (openroad.bin) total-vm:47731540kB, anon-rss:46352164kB

The cause has not been found. The routed wires are present in the routed database, so the repair or the incremental global route in a new session appears to drop them, and the stage cannot be used until that is understood. The top's detailed route ran beside it at five threads with about 12 GB. Earlier attempts on slice-5 first read no parasitics, since the timer sees extracted parasitics only once they are read back as SPEF, and then stopped in setup repair with RSZ-0074, unable to build a net's tree from the incremental routes. Buffering is therefore left out of the routed setup repair.

Top
---

Top-6 converged in global routing after 17 extra iterations, and its setup repair at global route then stopped with GRT-0229 (an edge usage of 65535 in the incremental router). The top now leaves setup to the repair after its tree. Top-7, built against slice-6's views from the tree stage, read -30.0 ps placed and, after its tree and 3,425 hold buffers, -274.9 ps setup and +5.8 ps hold (23,294 cells). Its global route ended after 50 congestion iterations with 8 edges one track over capacity, all at the channel's entrance under slice 0, between x = 76 and 79 um and below y = 14 um:

::

    Total          4715379        790660           16.77%             3 /  1 /  8
    [ERROR GRT-0116] Global routing finished with congestion.

The top's layer adjustments are now 0.15 in place of 0.25, which gives each edge there about three more tracks.

The setup miss after the top's tree comes from the clock latency of about 1 ns at the slice pins, on which the 5% derate alone costs 100 ps between the early and late paths of a port register at a mouth (cmd_tready in top-6 missed by 164 ps this way). A trunk along the channel in place of a tree rooted in the middle of the strip would shorten the shared path. That change has not been made.

Not done in this pass
---------------------

A final database of slice-6 was written from the detailed route without the routed repair, outside the flow's stage order, to judge the routed level: extracted, it reads func setup -46.7 ps (TNS -361.4 ps) and hold -16.7 ps. Its GDS and a partial `signoff run` were started on it at the end of the pass; their results are in the run table if they ended in time.


The final databases of the flow, the hand-off views and a full `signoff run` on routed layouts of this pass do not exist. The pre-repair final database of slice-5 was judged by `signoff run` while that machine still stood: size OPEN (128,550 cells in the final netlist), structure failed on the unread scan_mode (now listed under [[allow]] with its reason), and design, crossings, lvs, equiv, coverage and bench passed (bench 15 of 15 in 53 s, over the 40 s goal on a loaded machine). Its other checks had not reported when the machine was replaced.

The picture svc_slice_route.png shows slice-6 after detailed routing, with its cells, macros and the M5 and M6 straps, drawn by flow/image.tcl and flow/image.py from its routed database.

`signoff run --only slack,clocks,electrical,parasitics,corners,placement,routing` on that final database (signoff 1.6d) ended SIGNOFF FAIL: placement, parasitics and corners passed; slack (setup -46.7 ps, hold -15.6 ps) and routing (the two M4 spacing violations) are open under their pending rows; clocks and electrical failed, with a clock-pin slew of up to 165.79 ps at TT against 60 ps on 86 of 20,646 pins (worst u_cache.tag_write_word[42]). Both failures are in the pending list.
