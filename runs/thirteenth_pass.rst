Thirteenth pass
===============

This pass took the cache's issue loop off the slice's critical path, moved the inverter of the top's slice reset
stage ahead of its flop, and built both levels again from synthesis. Slice-11 is the slice of 577526c and top-19
the top of the same commit, built against slice-11's final views.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - commit
   * - u_cache.advance is the compare of the registered slot count with 32, the count's inverted top bit, in place of
       a register of its own loaded from the same issue decision
     - the register was the one endpoint left after slice-10's threshold swaps (−44.7 ps), clocked 58 ps before
       the count's flops; its value equalled the compare in every cycle, so the cache's behaviour is unchanged
     - 577526c
   * - the top's slice reset stage holds the reset high-active, so that its flop's inverted output drives the
       slice's core_rst_n
     - the active-low stage needed an inverter after its QN-only flop, and flat timing of the eleventh pass missed
       setup by 16.6 ps from it into slice 3's clock gates
     - 577526c
   * - global placement stops on a constraint whose query matches nothing, and make ci shows it on four damaged
       copies of the slice's SDC
     - read_sdc only warns on such a query
     - 577526c

Function
--------

``signoff run --only lock,design,bench,mutants,coverage`` at 577526c, each level at four jobs beside the slice's
flow:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - lines / branches
     - mutants, all / control
     - survivors
   * - svc_slice
     - 15 of 15 (127 s)
     - 99.24% / 99.10%
     - 27 of 30 / 19 of 20
     - 20, 26, 31 and 96, as at 391bd09
   * - svc_top
     - 16 of 16 (101 s)
     - 99.20% / 98.79%
     - 29 of 30 / 19 of 20
     - 7 and 105 (the blend packer's origin read pointer, numbered 106 at 391bd09)

The cache unit bench, the top control unit benches (16 of 16) and the four-state check (2 of 2) pass. A synthesis
of svc_reset_control alone with the flow's flop map gave each slice_reset_n straight from a DFFHQNx1's QN.

Slice-11
--------

Synthesis gave 143,728 cells (39,185 in LVT, 104,543 in RVT), 148 more than slice-10. The flow ran at eight
threads to global route, in 47 minutes from synthesis, beside CI.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - note
   * - placed (ideal clocks)
     - −22.1
     - −431.3
     -
     -
   * - after the tree
     - −14.7
     - −16.6
     - +5.5
     -
   * - global route, after repair
     - −8.4
     - −316.7
     - −3.0
     - no overflow (25.9% of M2 to M6 used); −48.7 ps before the repair

At global route no endpoint of the cache's queue control is among the 40 worst. The misses are spread over the
secant loop's product stages (u_newton, u_point_x, u_point_z, u_radius), the cache's block request register
(block_data) and the filter, each under 10 ps (a session of its own on the global route database, which read
−9.3 ps).

The placed slice is runs/svc_slice_place_5.png. The slice was routed at twelve threads: no violations after 51
minutes (peak 35.9 GB), and no antenna violations. Its extracted parasitics read −16.8 ps of setup (TNS
−116.1 ps) and −6.2 ps of hold, against −81.9 ps and −3.4 ps on slice-10.

The threshold swaps on that route (flow/vt.tcl, make vt-svc_slice at eight threads) first moved 28 clock drivers
whose sinks saw 62 to 69 ps of slew to SLVT (ICGx4 gates and leaf buffers), which read −16.8 ps with TNS −147.5 ps,
then met setup in ten passes and hold in four and a clock pass, with 241 swaps in all:

::

  vt: before, setup -16.8 ps (TNS -116.1 ps), hold -6.2 ps
  vt: setup pass 3, 5 swaps, setup 1.7 ps (TNS 0.0 ps), hold -6.2 ps
  vt: setup pass 10, 0 swaps, setup 5.0 ps (TNS 0.0 ps), hold -6.2 ps
  vt: hold pass 1, 109 swaps, setup 5.0 ps (TNS 0.0 ps), hold -2.7 ps
  vt: hold pass 4, 0 swaps, setup 5.0 ps (TNS 0.0 ps), hold -0.3 ps
  vt: capture clock pass 1, 1 swaps, setup 5.0 ps (TNS 0.0 ps), hold 2.2 ps
  vt: after, setup 5.0 ps (TNS 0.0 ps), hold 2.2 ps

The second round read the same figures in a new session and ended at once (``both checks met as read in a new
session``). Hold is 2.2 ps, under the 6 ps that the swaps aim for; its worst endpoints are the configuration
store's address and the port registers of the fill bus (u_config.u_store.u_macro/addr_in[3] +2.2 ps,
u_config.port_data[2] and port_fill_data[1] +2.5 ps). The final stage's report (its own session, parasitics read
for each corner) read +5.0 ps of setup, +2.2 ps of hold and no TNS. The whole slice took 2 h 35 min from synthesis
to its views.

Slice-11's sign-off
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/svc_slice.toml --record -j 4`` on the final database, with the tree at c14bb2c (the RTL of 577526c),
beside the top's flow, took 86 minutes (5,122 s to its last check) and ended::

  SIGNOFF FAIL svc_slice (not signed off): 22 passed; failed: slack, clocks, electrical; open: size, rtl

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +5.0 ps at SS and hold +2.2 ps at FF; it failed only because the pending row svc_slice:slack, which the
       run read at its start, had nothing left to cover. The row is removed
   * - clocks
     - passes its items; it failed only on the pending row svc_slice:clocks (clock-pin slew of slice-9w), which had
       nothing left to cover, since the swaps moved the clock drivers of slow leaves to SLVT. The row is removed
   * - electrical
     - fails: 15 scan enable pins of the cache's split clock gates over 320 ps at SS (worst
       u_cache.clock_gate_5_part6/SE, 358.8 ps) and 12 at TT and FF, in every mode, all on one net (signoff/pending
       svc_slice:electrical)
   * - size
     - open: 133,560 cells, buffers and ties aside, against 52,000
   * - rtl
     - open: 24 of 21,374 registers' next states differ, 96 registers of the RTL without a partner and 3 of 434
       macro inputs undecided, as on slice-9w (25, 90 and 15)
   * - passed
     - lock, structure, design, equiv, bench, placement, crossings, coverage, lvs, grid, parasitics, corners, power,
       exceptions, constrained, sdc, macros, ir, gatesim, routing, drc, mutants (27 of 30, 19 of 20, survivors
       20, 26, 31 and 96)

Its figures: 143,728 cells at synthesis, die 45,738 um² (core 44,818 um², cell area 22,428 um²), 843,702 um of
wire, 64.1 mW, 129,300 timed endpoints; runs/signoff.csv holds them.

The net of the failing pins, net1262, is driven by the repair buffer load_slew1262 (BUFx16f) at (154.3, 44.3) um
and has 86 loads: queue entries' scan enables beside the driver and the clock gates' enables up to 70 um north of
it, where the slew grows from 142 ps to 359 ps. flow/slew.tcl puts one buffer among the loads within 10% of the
limit and routes only the nets on it, keeping every other wire. On a copy of slice-11's swapped database it found
the one net, placed slew_buffer_110205 for its 21 loads over 288 ps at (157.37, 92.55) um with no other cell
moved, and began the detailed route. With that route and both levels' sign-off runs side by side the machine ran out of
memory, which ended the top's first sign-off run; the stage's run was then stopped, so it has not yet been seen to
clear the pins. It is not on the final
database's path (make slew-LEVEL runs it).

Top-19
------

Top-19 is the top of 577526c, built from synthesis against slice-11's final views (its abstract, its Liberty for
each corner, each written in a session of its own, its chain map and its clock latency). Synthesis gave 16,375
cells; each slice_rst_n now leaves a DFFHQNx1's QN with no gate after it. The flow ran at eight threads to global
route in 12 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - note
   * - placed (ideal clocks)
     - +44.6
     - 0.0
     -
     -
   * - after the tree
     - −2.2
     - −2.2
     - +3.4
     -
   * - global route, after repair
     - −4.6
     - −8.8
     - +5.5
     - no overflow (15.1% of M2 to M7 used); −26.5 / −9.5 ps before the repair

The top was routed at twelve threads: no violations after 36 minutes (peak 16.9 GB). Its extracted parasitics
read −2.6 ps of setup and −1.4 ps of hold, so the threshold swaps started from that route instead of the two
routed repair rounds that the eleventh pass's top took (FLOW_ROUTED_svc_top = 5_route). They met both in one
round of 25 swaps, and the second round ended at once:

::

  vt: before, setup -2.6 ps (TNS -2.6 ps), hold -1.4 ps
  vt: setup pass 2, 1 swaps, setup 15.5 ps (TNS 0.0 ps), hold -1.4 ps
  vt: hold pass 1, 2 swaps, setup 15.5 ps (TNS 0.0 ps), hold 1.0 ps
  vt: after, setup 15.5 ps (TNS 0.0 ps), hold 1.0 ps

The final stage's report read +15.5 ps of setup and +1.0 ps of hold. The placed top is runs/svc_top_place_7.png.
The top took 64 minutes from synthesis to its GDS.

Top-19's sign-off
~~~~~~~~~~~~~~~~~

``signoff run signoff/svc_top.toml --record -j 4`` on the final database. A first run, beside the slice's
sign-off and the slew stage's route, stopped when the machine ran out of memory, after its crossings check had
failed on one path that no entry covered: top-19's stitch ended a top segment on
u_range_ingress.u_fifo.read_gray_seen[0], a range flop whose path to its lockup latch (scan_lockup_6, on clk_core)
exists in func mode too. The entries for those paths named the flops that ended segments on top-17 (the FIFO's
write pointer and state, and its words); the entry now takes every flop of u_range_ingress to a lockup latch,
with the same reason (scan path only, read only in shift). The second run, on 52e0484's checks, began at 06:09:

At 07:35, after 5,120 s, the run's drc check had not ended, and the levels check, which reads the slice's run
(SIGNOFF FAIL), comes after it; the pass was recorded without waiting for them, so the top's figures in
runs/signoff.csv are still top-17w's. The checks that had ended: 23 passed (lock, size, structure, design, equiv,
placement, grid, parasitics, bench, corners, power, crossings, coverage, lvs, exceptions, clocks, constrained,
sdc, rtl, macros, routing, gatesim, mutants with 29 of 30 and 19 of 20, survivors 7 and 105), two failed
(electrical, slack) and one is open (ir).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - fails: hold −1.7 ps at FF in func and capture, from scan_in[45] to
       u_fill_engine.address_queue[6][14]/SI, one of 9,457 endpoints; setup passes. The flow's final report had read
       +15.5 / +1.0 ps
   * - electrical
     - fails at SS on 53 pins, in every mode: the channel stages' bus nets along the strip, worst
       u_stage1.upstream_data[6]/D at 390.5 ps on request_data[134], which u_stage2.cell_629 (INVx1, after the
       stage's QN-only flop) drives 93 um west; TT and FF pass
   * - ir
     - open: VSS 2.683% at u_slice1's node and VDD 2.459% at u_slice0's, against 1.8% (top-17w: 2.898% and
       2.762%)
   * - crossings
     - passes with the new entry

Top-17w, whose final database took the two routed repair rounds before its swaps, passed slack and electrical.
Top-19 went from its detailed route straight to the swaps, which read setup and hold only, so neither the
channel nets' slew nor the scan input's hold was repaired before sign-off. flow/slew.tcl, which puts a buffer
among a net's far loads, does not serve these two-pin nets, whose one load lies at the far end.

Own checks
----------

On slice-11's and top-19's final databases (tests/checks/targets.tcl and tests/checks/floorplan.tcl):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slice utilization
     - 57.8% against 54 ± 2% (fails), 54.0% at the floorplan
   * - hold buffers
     - slice 2.52% of cell area (7,747 buffers), top 5.22% (1,855)
   * - SLVT
     - slice 5.9% of cells (9,150 of 155,747), top 0.4% (81 of 22,814)
   * - channels
     - 2.00 um between slices, 1.67 um east, 11.88 um south, at most 12 um
   * - boundary skew
     - 52.3 to 73.7 ps at SS and 31.9 to 49.5 ps at FF against 30 ps (fails); each slice's 251 port registers span
       52.3 ps at SS by themselves
   * - floorplan, slice
     - FAIL on utilization alone; keep-outs, pins, orientation, layers and chains pass (16 chains of 1,299 and
       1,300 flops, no segment ending on a synchronizer)
   * - floorplan, top
     - FLOORPLAN PASS: 64 chains of 1,366 to 1,368 flops across both levels, 75 lockup latches, no segment ending
       on a synchronizer
   * - shift simulation
     - SCAN PASS: 64 chains, 262,512 bits compared on top-19's and slice-11's final netlists with top-19's chain
       map (tests/scan/shift.py; 2,620 s to compile, 11 s to run)

Not run
-------

- Flat timing of the strip (tests/flat/run.sh), which needs both sign-off runs' parasitics and took an hour on
  the eleventh pass's builds, so the reset stage's change is not yet seen there.
- The own IR checks (tests/ir/run.sh and tests/ir/signoff_maps.sh) on slice-11 and top-19.
- The slew stage's detailed route on slice-11 to its end, and the slice's or the top's routed repair rounds.
- ``make signoff`` as a whole from a clean checkout.
