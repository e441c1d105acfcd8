Fourteenth pass
===============

This pass mended the secant loop's wall step from far starts, put a patch stage for slew and hold between the
threshold swaps and the final database, and built both levels again from synthesis. Slice-12 is the slice of
f788e1b with the flow of 9ae1a1e, and top-20 the top of the same tree, built against slice-12's final views.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - commit
   * - the wall step's P·D and the rate of the point radius take the direction in its full 2⁻¹⁸, cut to the
       slope's scale after their sums (secant loop and model/secant.py; the bench cases generated again)
     - from a FAR_T start of 2000 m the first wall step overshot the eye by metres for some horizontal rays of a
       constant bowl, and t was held at 0; the secant unit bench's new cases far_2000 and far_offaxis failed on
       the RTL before the change with 10 and 5 of 512 rays off (up to 920.6 pixels) and pass after it (worst
       0.0153 pixel), with far_1500
     - f788e1b
   * - flow/patch.tcl (5_vt to 5_patch, read by the final stage): a buffer for each net over its slew limit, and
       a BUFx2 in front of each endpoint under the level's hold target where setup allows, routing only their
       nets
     - slice-11's and top-19's sign-off failed electrical on slew after the route that the global route's
       estimate had passed, and top-19's slack on 1.7 ps of hold at one scan input
     - 9ae1a1e
   * - the top's design repairs keep a slew margin of 40% (a wrapper of repair_design in the top's setup)
     - top-19's 53 channel bus pins over the limit had passed the global route's estimate at the 10% margin
     - 9ae1a1e
   * - make ci runs the secant unit bench (ci-unit-secant)
     - the far-start cases guard the wall step
     - 9ae1a1e
   * - the threshold swaps move the driver of a pin over its slew limit to a faster flavour
     - top-20's patch route for its one slew pin did not converge; a swap keeps every wire
     - 9c24d53
   * - the top's swaps aim at 10 ps of hold, and the patch stage's hold target is its own setting
       (FLOW_PATCH_HOLD_LEVEL, 3 ps at the top, 6 at the slice)
     - top-20's sign-off read hold 6.4 ps below the flow on its scan inputs (−3.1 ps against +3.3 ps)
     - 95c2ef6

Function
--------

``signoff run --only design,bench,coverage,mutants`` at f788e1b, each level at three jobs beside the slice's flow:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - lines / branches
     - mutants, all / control
     - survivors
   * - svc_slice
     - 15 of 15 (196 s)
     - 99.24% / 99.11%
     - 27 of 30 / 19 of 20
     - 20, 26, 31 and 96, as at 577526c (31 is now u_secant_loop.newton_magnitude[44], line 816)
   * - svc_top
     - 16 of 16 (138 s)
     - 99.20% / 98.80%
     - 29 of 30 / 19 of 20
     - 7 and 105, as at 577526c

The secant unit bench (tests/unit/secant/run.sh) passes: the horizon and floor views equal the model bit for bit at
intervals 6, 8 and 12, with and without stalls, and every exact case is within 3/64 pixel (worst 0.0415 pixel on
alternating_3, 0.0153 on far_2000). make model reads 2,120 disagreements, all on rays next to an obstacle (2,132 at
8a72ab1); floor, rim, wall, horizon, seam and far rays stay within 0.045 pixel.

Slice-12
--------

Synthesis gave 144,699 cells, 971 more than slice-11 (the Newton denominator's rate term is 23 bits wide where it
was 15). The flow ran at eight threads to global route and twelve for each detailed route, alone on the machine
from its route on.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - note
   * - placed (ideal clocks)
     - −45.5
     - −3,248.7
     -
     -
   * - after the tree
     - −35.5
     - −530.1
     - +7.1
     - worst paths in the cache's queue control (head_pointer to reserved), 63 ps of hold buffers at the head of
       the worst
   * - global route, after repair
     - −11.3
     - −255.0
     - −4.4
     - no overflow (25.7% of M2 to M6 used); −59.4 ps before the repair
   * - detailed route, extracted
     - −27.6
     - −302.2
     - −4.3
     - no violations after 43 minutes (peak 36.1 GB)
   * - threshold swaps
     - +5.2
     - 0.0
     - +6.0
     - 349 swaps (68 clock drivers to a faster flavour); met in the first round, confirmed in a new session
   * - patch
     - 
     - 
     - 
     - 153 pins over their slew limit at the extracted parasitics on 7 nets: 7 buffers (4 at their far loads'
       centre, 3 halfway from a driver to all its loads), no endpoint under 6 ps of hold; route of their nets
       with no violations after 19 minutes (peak 39.8 GB), no DRT-1231
   * - final report
     - +4.7
     - 0.0
     - +5.7
     - parasitics extracted again and read for each corner

The slice took 2 h 52 min from synthesis to its views. Its final database is runs/svc_slice_final.png (fillers
drawn as cells).

Slice-12's sign-off
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/svc_slice.toml --record -j 4`` on the final database, with the tree at 9ae1a1e, beside the
top's flow, took 78 minutes (4,638 s to its last check) and ended::

  SIGNOFF FAIL svc_slice (not signed off): 23 passed; failed: ir; open: size, rtl, electrical

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - passes: setup +4.7 ps at SS (u_cache.lookup_pointer[5] to u_cache.check_tag[5]) and hold +5.7 ps at FF, in
       every mode
   * - electrical
     - open: slew passes everywhere; capacitance is over its limit at one pin, u_cache.cell_24466/Y, 23.54 fF
       at SS against 23.04 fF, in every mode and corner (signoff/pending svc_slice:electrical). The patch stage
       reads slew alone
   * - ir
     - fails: VSS 0.63% (4.41 mV) at clkbuf_leaf_297_clk_core against 0.6%; VDD 0.564%. Slice-11 passed both
       (signoff/pending svc_slice:ir)
   * - size
     - open: 134,265 cells, buffers and ties aside, against 52,000 (svc_slice:size)
   * - rtl
     - open: 25 of 21,483 registers' next states differ from the RTL (u_projector.factor[0] and more), 107
       registers of the RTL have no partner (the secant loop's eye-height and height product stages), and 13 of
       434 macro inputs are undecided (svc_slice:rtl)
   * - every other check
     - passes: lock, structure, design, bench, equiv, coverage, lvs, crossings, grid, placement, power,
       parasitics, corners, gatesim, macros, drc (97 of 483 windows), exceptions, constrained, clocks, sdc,
       routing, mutants

The netlist that the sign-off run read as synthesized (build/svc_slice/1_synth.v) comes from a second synthesis
of the same RTL and scripts, made by a make run that was stopped at the tree stage: common.tcl had changed after
the first synthesis had started, and every stage's stamp names it. Slice-12's layout was built from the first. A
third synthesis gave a netlist that differs from the second in its internal names and order; the equiv check
passes with the second. That run also wrote the floorplan and placement stages again before it was stopped; the tree, route, swaps, patch and final databases and the views are the first run's.

The project's own checks on slice-12's final database: tests/checks/targets.tcl reads utilization 57.9% (fails,
54 ± 2%), SLVT 7.6% of cells (11,911 of 157,001; passes) and hold buffers 2.59% of cell area (8,032; passes);
tests/checks/floorplan.tcl passes its pins, layers and chain items (16 chains of 1,306 to 1,307 flops, 20,900 of
20,900 scan flops) and fails on utilization alone.

Top-20
------

Built against slice-12's final views, at eight threads and twelve for the detailed route, with the top's design
repairs at a slew margin of 40%. Global placement counted 17,161 cells.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - note
   * - placed (ideal clocks)
     - +32.0
     - 0.0
     -
     -
   * - after the tree
     - −24.9
     - −94.8
     - −1.4
     -
   * - global route, after repair
     - −1.1
     - −1.1
     - +4.3
     - no overflow (14.6% used); −49.0 / −2.4 ps before the repair
   * - detailed route, extracted
     - −6.4
     - −6.4
     - +3.4
     - no violations after 45 minutes (peak 16.1 GB)
   * - threshold swaps
     - +12.2
     - 0.0
     - +3.3
     - 30 swaps (8 clock drivers); met in the first round, confirmed in a new session
   * - patch (first run)
     -
     -
     -
     - stopped: one pin over its slew limit (request_data[250], the one load of a channel stage's driver), one
       buffer halfway; its route stopped twice on DRT-1231 at scan enable pins of cells it had not touched
       (u_command_parser.frame_base[98], u_write_engine.u_data_slice.spare_data[91]), and in its third round
       the violations stayed at 936 (M1 and M2 metal spacing) through three iterations, so it was stopped
   * - threshold swaps again, with a pass for data drivers (flow/vt.tcl of 9c24d53)
     - +12.2
     - 0.0
     - +3.3
     - the driver of the one pin over its slew limit, u_stage1.cell_577 (INVx2, RVT), 104 um from its load,
       went to LVT, and no pin stayed over; 31 swaps in all
   * - patch again
     -
     -
     -
     - nothing to patch: no pin over its slew limit and no endpoint under 3 ps of hold, so the database is saved
       as it is, without a route
   * - final report
     - +12.2
     - 0.0
     - +3.3
     -

The 40% slew margin took the pins over their limit after the swaps from 53 (top-19) to one, and the new pass of
the threshold swaps that moves a slew-violating net's driver to a faster flavour, which keeps every wire, took
that one away. make then ran the swaps, the patch stage (which had nothing to do) and the final stage. The first
patch route's stalled spacing violations at the top were not explained; the slice's patch route, with no
DRT-1231, converged in four iterations. A complete sign-off run of the final database taken by hand from the
first swaps was stopped after its bench check, when the stages after the swaps were run again.

The project's own checks on top-20's final database with slice-12's: tests/checks/targets.tcl reads SLVT 0.9% of
cells (220 of 23,829), hold buffers 5.38% of cell area (1,974), every channel within 12 um (south 11.880 um),
and boundary skew 87.1 ps at SS and 52.7 ps at FF against 30 ps (fails; a slice's own 250 port registers span
880.0 to 967.1 ps at SS); tests/checks/floorplan.tcl passes 9 of 9 items (chains of 1,373 to 1,375 flops across
both levels, 0.15%).

Top-20's sign-off
~~~~~~~~~~~~~~~~~

The complete run with --record, started on the final database, was killed by the kernel for memory after 7
minutes (it shared the machine with CI and the shift simulation's build). Its layout and logic checks were then
run with ``signoff run signoff/svc_top.toml --only lock,size,structure,equiv,rtl,crossings,placement,grid,routing,
power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,macros,levels -j 8``, alone on
the machine, in 1,013 s::

  SIGNOFF FAIL svc_top (not signed off): 19 passed; failed: slack; open: ir, levels; not run: design, bench,
  coverage, mutants, gatesim, frozen, antenna, drc, rebuilt, goals, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - electrical
     - passes at every corner and mode (19 of 19); top-19 failed 53 pins
   * - slack
     - fails: hold −3.1 ps at FF in func and capture, scan_in[43] to u_fill_engine.block_x[6][0]/SI, 3 of
       9,457 endpoints, all from scan inputs (TNS −6.1 ps); setup +12.2 ps at SS (u_reset_control's mouth stage
       of slice 3 to u_slice3/request_ready). Pending row svc_top:slack, added after the run
   * - ir
     - open: VSS 2.99% at u_slice3's node and VDD 2.712% at u_slice2's, against 1.8% (svc_top:ir)
   * - levels
     - open: slice-12's run says FAIL (svc_top:levels)
   * - every other check run
     - passes: lock, size (16,367 cells at synthesis), structure, crossings, equiv, placement, grid,
       parasitics, power, corners, rtl, macros, clocks, constrained, exceptions, sdc, routing, lvs

Not run on top-20's final database: drc, gatesim, and the function checks (bench, coverage and mutants passed at
f788e1b on the RTL); runs/signoff.csv keeps top-19's top rows, since no run of top-20 or top-20h was recorded.

Top-20h
~~~~~~~

Top-20 with the swaps run again at a hold target of 10 ps (flow/flow.mk: FLOW_VT_TARGETS_svc_top = 12 10, and
the patch stage's target kept at 3 ps in FLOW_PATCH_HOLD_svc_top; the swaps' stamp was removed by hand, since
the targets are not in it). The swaps read −6.4 / +3.4 ps, moved one driver for slew, and then 87 cells to slower
flavours in three hold passes, ending at setup +12.1 ps and hold +6.3 ps; no path could take more from a swap.
The patch stage had nothing to do, and make ran the final stage and the GDS.

The same ``signoff run --only`` as for top-20, alone on the machine, 975 s::

  SIGNOFF PARTIAL svc_top (not signed off): 19 passed; open: ir, slack, levels; not run: design, bench,
  coverage, mutants, gatesim, frozen, antenna, drc, rebuilt, goals, faults, record

Hold is −0.14 ps at FF on one endpoint, scan_in[43] to u_fill_engine.block_x[6][0]/SI (top-20: −3.1 ps on three);
the run read the pending row svc_top:slack written for top-20, which it lists as open, and the row now states
top-20h's figures. Setup +12.1 ps, electrical passes, ir 2.99% VSS and 2.712% VDD (as on top-20), levels open on
the slice's run. The check stays unmet: sign-off reads this path about 6 ps below the flow, and the swaps had no
more to give.

Shift simulation
----------------

tests/scan/shift.py on top-20's final netlist before its driver swap (one INVx2 in RVT where the final netlist has
it in LVT) with slice-12's, and the chain map build/svc_top/chains.txt, ended ``SCAN FAIL: 41744 of 87908 bits
differ after the load`` (compile 2,557 s). The first miss is chain 0, position 69, at slice 0's first flops. The
slice's chain map in the build folder (build/svc_slice/chains.txt) was written at 12:10 by the stitch stage of
the make run that was stopped at the tree stage, from its own placement, and the top's stitch read it at 12:19;
slice-12's final database was stitched by the first run. Traced from slice-12's final database with
tests/checks/floorplan.tcl's chain walk, 33 of the map's 20,900 flops stand where the map has them. The chains in
both layouts are whole (floorplan checks pass at both levels); the maps in this build folder do not describe
them, so neither level's hand-off chain map from this build may be used. A build from an empty folder writes each
map with its layout.

A probe outside the project then wrote both maps again from slice-12's final database: the slice's segments in
the order of floorplan.tcl's chain walk from each scan input, each flop's polarity alternating from 1 as the
stitch stage writes it (every scan flop drives its successor from QN), and the top's chains with their slice
part replaced by those segments; the chains' lengths and output polarities came out as in the maps of the stopped
run. With those maps, tests/scan/shift.py on top-20's final netlist (before the
hold swaps of top-20h, which change only flavours) and slice-12's ended ``SCAN PASS: 64 chains, 263816 bits
compared`` (compile 2,261 s). The maps that pass are the probe's, not the flow's.

Weaknesses and what was not run
-------------------------------

- The patch stage's detailed route walks the whole level like a full route (19 minutes and 39.8 GB on the slice
  at twelve threads). Run beside another large job, its first try on slice-11 was killed by the kernel at 30 GB.
- At the top the patch stage's route stopped on DRT-1231 at scan enable pins of cells that the patch had not
  touched, in two rounds, and then stalled at 936 spacing violations on M1 and M2; its cause was not found, and
  the stage's route has not yet been seen to finish at the top. On top-19's swapped database, in a trial before
  this pass's build, it also stopped once on DRT-1231 at a scan enable pin.
- The patch stage reads slew, not capacitance: slice-12's one pin over its capacitance limit stayed.
- Synthesis of the slice is not repeatable in its names: a second and a third run of the same RTL and scripts
  wrote netlists that differ in internal net names and their order.
- duplicates reports three runs of six to eight lines shared by flow/patch.tcl's session preamble (libraries,
  database, constraints, parasitic settings) with flow/global_route.tcl, flow/eco.tcl and flow/cts.tcl.
- Not run on this pass's builds: flat timing of the strip (tests/flat/run.sh), the project's own IR checks
  (tests/ir), the four-state check on a synthesized top, and make signoff as a whole from a clean checkout. The
  four-state check on the RTL of f788e1b passes (2 of 2, 56 s).
