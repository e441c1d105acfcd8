Twelfth pass
============

This pass mended three faults found at the ports, each in the RTL with a test that fails before the change,
and built both levels again from synthesis on a machine with an empty build folder. Slice-10 is the slice of
8a72ab1 and top-18 the top of 391bd09, built against slice-10's views from its tree stage for a first reading.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - commit
   * - the secant loop's wall step runs on H/(ρ̂ + ρ̂*) in place of G = H/(b + c)
     - from a FAR_T start the first step landed near c, so wall rays were off by up to 205 mm or rejected for
       every c far from the wall's radius (Specification, Secant loop, Start and steps)
     - 8a72ab1
   * - the azimuth takes the point in 2⁻¹⁴ m, with two's complement magnitudes, a rounded ratio and output and
       centred tables; R is rounded
     - it was off by −3.8 to +2.8 units of 2⁻¹⁸ turn, and wall hits on a grid that changes from sector to sector
       moved by up to 0.67 pixel
     - 8a72ab1
   * - the range FIFO clears a pointer only while the side that reads it is held
     - a range reset that only clk_range sampled handed the FIFO's old entries to the grid again
     - 391bd09
   * - the routed repair reads the parasitics for each corner (flow/eco.tcl)
     - read once with both corners loaded, they reached the slow corner only (eleventh pass)
     - c96931f
   * - global placement fails on an illegal macro or an unconnected supply pin (flow/placement_checks.tcl)
     - CI's flow through global placement judged neither
     - 4831c85

The step rule
-------------

A Newton step from far out lands near the scale of its divisor. Three divisors were compared with the model
(``make model``, the secant unit bench's exact cases, and constant bowls of 2 to 40 m from an eye on and off the
axis, 288 rays each, at 1/k of 0.5, 2 and 10 m):

.. list-table::
   :header-rows: 1

   * - step divisor
     - wall rays rejected in make model
     - obstacle rays rejected
     - constant bowls, rays rejected at R = 2, 4, 16, 25, 40 m
   * - b + c, c = 8 m (before)
     - 0
     - 1,008
     - 223, 155, 77, 264, 277
   * - b + R
     - 11
     - 1,770
     - not run
   * - b + √(R² + w)·b/ρ, exact
     - 23
     - 1,592
     - 12, 0, 0, 0, 0
   * - ρ̂ + ρ̂*, with w_ref = max(w, E_z/k, 0) (this pass)
     - 0
     - 1,023
     - 2, 0, 0, 0, 0

The wall rays that b + R and the exact √(R² + w) rejected lie in the horizon view, whose eye stands 3.2 m high
over a bowl with 1/k = 10 m: from a far start 64 m out the ray's point is low, w is small there, and the first
step landed short of a wall that the ray meets high up. Taking w at the eye's height for a ray that comes down
removed them.

Slice-10
--------

Synthesis of the slice gave 143,580 cells, 4,006 more than with a b + R step and 4,078 more than slice-9's
139,502; the secant loop holds 74,226. The flow then ran at eight threads to global route. The placed slice is
runs/svc_slice_place_4.png.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - note
   * - placed (ideal clocks)
     - −32.2
     - −111.3
     -
     - worst at u_filter.twist[2][9], from u_cache.footprint_select through five buffers of its fanout
   * - after the tree
     - −25.8
     - −28.9
     - +6.7
     -
   * - global route, after repair
     - −46.2
     - −337.7
     - −1.1
     - no overflow (26.4% of M2 to M6 used); one endpoint left by the setup repair, u_cache.advance

The setup repair at global route took the slice from −64.9 ps on 665 endpoints to −43.9 ps on one,
u_cache.advance, and the hold repair after it to −46.2 ps. That path runs from u_cache.head_pointer through the
queue's read, the line-ready lookups and the head's issue decision to the reservation count, about 940 ps of
logic, and its launch clock arrives 63 ps after its capture clock:

::

  u_cache.head_pointer[5]/CLK     clock network delay (propagated)  378.1
  u_cache.cell_16436/Y (OR3x1)    fanout 5, 12.0 fF, slew 151.5     621.5
  u_cache.advance/D               data arrival time                1320.6
  capture clock network delay                                       314.7
  slack (VIOLATED)                                                  −56.9

(figures from a session of its own on the global route database, before the stage's repair; the cache's RTL
has not changed since the freeze, and slice-9 read −7.2 ps at the same stage).

The slice was routed anyway, to read its routed paths: the detailed route ended with no violations after 45
minutes at twelve threads (peak 35.4 GB), and the routed repair's first round read −81.9 ps of setup and −3.4 ps
of hold on the extracted parasitics. Its sizing took 36 of the 38 violating endpoints to met and left −64.5 ps on
two, and its hold repair reached +10.0 ps. Every endpoint over 20 ps on the routed database lies in the cache's
queue control:

.. list-table::
   :header-rows: 1

   * - endpoint (5_route, SS, before the repair)
     - slack (ps)
   * - u_cache.advance
     - −81.9
   * - u_cache.check_tag[5], [11], [4], [12]
     - −47.8 to −42.2
   * - u_cache.lookup_pointer[6], check_tag[3], [10], [2], slots[4], lookup_pointer[5]
     - −32.0 to −28.2
   * - u_cache.u_lines.late_release_valid[2]
     - −23.2

On u_cache.advance the launch clock at u_cache.head_pointer[1] arrives at 319 ps and the capture clock at 261 ps,
so 46 ps of the path's shortfall is skew within the cache (58 ps less 12 ps of reconvergence pessimism), and a
hold buffer of the tree stage (hold7080, 35.6 ps) stands on the path. The paths that start at u_cache.advance have
76 ps of setup slack at the ray generator's clock gates and 60 ps of hold on the routed database. A trial in a
session of its own put two BUFx2 on the clock pin of u_cache.advance in the tree stage's database: the paths from
it to the ray generator's clock gates (u_ray_gen.clock_gate_3_part2 and others, whose enables advance drives) then
missed by 40 ps at the placement estimate. The loop from the queue's head through the issue decision and advance
to the ray generator's gates has too little room for a clock delay alone; it needs a change of the logic or of
the tree around the cache's queue, and the check_tag and lookup_pointer endpoints were not looked at this way.

The routed repair's first round routes every net again from the guides. On slice-10 that route ended with no
violations after 45 minutes at twelve threads, but its extracted parasitics read −186.6 ps of setup (TNS
−4,866.9 ps) and −26.1 ps of hold, against −64.5 ps and +10.0 ps at the round's estimate before it: the net of
u_cache.cell_16342 (OR5x1) on u_cache.advance's path grew to 29.8 fF with a slew of 322 ps, and clock leaves
reached 106 ps of slew. On slice-9 the same route took setup from −2.7 to −18.2 ps.

The threshold swaps on that database (flow/vt.tcl, first round) took setup from −186.6 to −87.7 ps in six passes,
swapping the clock drivers of the slow leaves to SLVT, and then stayed at −86.3 ps (TNS −140.3 ps) for five more,
with hold at −25.9 ps; the run was stopped there. The swaps were then started on the first detailed route
(FLOW_ROUTED_svc_slice = 5_route), which keeps its wires. Its first round took setup from −81.9 ps (TNS
−681.1 ps) to −44.7 ps in 20 passes and hold from −3.4 to +3.8 ps in three, with 337 swaps. TNS then equals WNS:
u_cache.advance is the one endpoint left. Skipping the full reroute of the routed repair is therefore the better
route for this slice, and flow/flow.mk now takes it (736dd7a); the path above is what stands between it and setup.

::

  vt: before, setup -81.9 ps (TNS -681.1 ps), hold -3.4 ps
  vt: setup pass 1, 47 swaps, setup -69.6 ps (TNS -295.2 ps), hold -3.3 ps
  vt: setup pass 11, 4 swaps, setup -49.2 ps (TNS -49.2 ps), hold -3.3 ps
  vt: hold pass 1, 137 swaps, setup -44.7 ps (TNS -44.7 ps), hold 2.9 ps
  vt: after, setup -44.7 ps (TNS -44.7 ps), hold 3.8 ps

A second round in a new session read −44.7 ps and +2.3 ps, took setup to −41.4 ps in nine passes of one swap each
on the same endpoint, and was stopped there at the end of the session, so no 5_vt database was written. The final
stage, the sign-off run and the top against the routed slice were not run in this pass.

Top-18
------

Top-18 took slice-10's views from its tree stage (VIEWS_STAGE = 4_cts), as CI does with the placed slice, to
check the top's RTL and flow before the slice is routed. It reached global route in 13 minutes at four threads:
+10.4 ps placed, −21.7 / −11.5 ps (setup / hold) after the tree and −11.2 / −17.1 ps at global route, with no
overflow (placed: runs/svc_top_place_6.png). The sign-off command's notes on closing give a tree stage's clock latency as about 40 ps over the
routed block's, so these figures are not the top's; it is built again against the routed slice.

Function
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - secant unit bench
     - passes; every view equals the model bit for bit at intervals 6, 8 and 12; the exact cases and the azimuth
       bench pass (scale worst 0.013 pixel, alternating worst 0.042 pixel against 3/64, azimuth within 0.84,
       0.96 and 1.27 units against 1.0, 1.0 and 1.5)
   * - the same exact cases on the RTL of 6f566ee
     - fail: scale_1 1.85 pixel and every ray rejected, scale_63.75 16.5 pixel, alternating up to 0.67 pixel,
       azimuth up to 37 units; scale_4 and constant_2 pass
   * - top control unit benches
     - 16 passed, 0 failed, the range FIFO's new cases and three planted faults among them
   * - four-state check
     - 2 passed
   * - make model
     - fails with 2,132 disagreements, all next to an obstacle (2,106 before); floor, rim and wall within 0.046
       pixel
   * - ``signoff run --only lock,design,bench,mutants,coverage``, slice
     - passes: bench 15 of 15, lines 99.24%, branches 99.10%, mutants 27 of 30 and 19 of 20
   * - the same, top
     - passes: bench 16 of 16, lines 99.20%, branches 98.80%, mutants 29 of 30 and 19 of 20

Not run in this pass: the shift simulation, flat timing, the IR checks and the complete sign-off of either
level, all of which need the final databases.
