Fifteenth pass
==============

This pass gave the secant loop's step divide a finer reciprocal, made the stages after the route read the
parasitics before the SDC, gave the patch stage a capacitance repair, and built both levels again from
synthesis. Slice-13 is the slice of 7ae0002 with the flow of 6a808c9 (every stage before the patch as at cc77d3f), and
top-21 the top of the same tree with the flow of 6a808c9, built against slice-13's final views.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - commit
   * - the step's divide takes its reciprocal from a 1024-entry table (10 bits below the leading one),
       rtl/svc_step_reciprocal.sv written from model/secant.py by model/write_step_reciprocal.py; the floor's and
       the wall's quotient both take the 10-bit index; the bench cases generated again
     - the 256-entry table's error of up to 2⁻⁹ moved the first landing point of a wall step from a far start by
       up to FAR_T/512, past the eye for walls within 2 to 4 m of it, and t was then held at 0. The secant unit
       bench's new cases near_1500 and near_2048 fail on the RTL before the change with 12 and 8 of 512 rays
       off (up to 195.5 and 254.3 pixels) and pass after it (worst 0.0157 and 0.0144 pixel)
     - 7ae0002
   * - the far and near exact cases draw only directions for which FAR_T is legal
     - two random directions of near_2048 put \|E\| + FAR_T·\|D\| above 2047 m on one axis, outside the
       registers' range; far_2000, far_1500 and far_offaxis keep their rays
     - 7ae0002
   * - the patch stage buffers the farther half of the loads of each driver within 2% of its capacitance limit
     - slice-12's sign-off found one pin 2% over its capacitance limit; the checker's -violators list and count
       leave that pin out, while its worst-pin report shows it (23.65 fF against 23.04 fF in the flow)
     - 47c9f55
   * - the top's patch aims at 10 ps of hold, as its swaps do
     - top-20h missed hold by 0.14 ps in sign-off on a scan input
     - 47c9f55
   * - the swaps, the patch and the final report read the parasitics before the SDC, and global route reads the
       SDC again once its parasitics are estimated
     - the SDC's port budgets count from the register nearest the mean clock arrival when the SDC is read, and
       sign-off reads it after its extraction. On top-20h's final database the flow read hold +6.35 ps on
       scan_in[43] to u_fill_engine.block_x[6][0]/SI with the SDC read first and +1.37 ps with it read after the
       parasitics, where sign-off read −0.14 ps; at global route on top-20h's tree database the re-read moved
       hold from +3.60 to +1.52 ps
     - e1b025f, cc77d3f
   * - a routed patch keeps the clock nets' wires when the router stops on pin access (DRT-1231), widens the
       reach around a cell named again, and fails on violations left at the end
     - slice-13's first patch stopped once on DRT-1231 at an untouched scan enable pin; the second route, with
       the tree's nets beside that cell stripped of their wires, ended 64 iterations with 107 spacing
       violations against the M1 and M2 rails, and the stage saved that database
     - a33cac2

Function
--------

``signoff run --only design,bench,coverage,mutants`` at 7ae0002, each level at three jobs beside the slice's
synthesis:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - lines / branches
     - mutants, all / control
     - survivors
   * - svc_slice
     - 15 of 15 (232 s)
     - 99.51% / 99.56%
     - 28 of 30 / 19 of 20 (one proved equivalent, one set aside by rule and redrawn)
     - 20, 27 (the carry-save row bit of the shared height product, listed as 26 before) and 96, each listed among
       the known weaknesses of the tests in the specification
   * - svc_top
     - 16 of 16 (146 s)
     - 99.43% / 99.34%
     - 29 of 30 / 19 of 20
     - 7 and 105, as at f788e1b

The secant unit bench (tests/unit/secant/run.sh) at 7ae0002: the horizon and floor views equal the model bit for
bit at intervals 6, 8 and 12, with and without stalls, and every exact case is within 3/64 pixel (worst 0.0415
pixel on alternating_0.5; far_2000 0.0162, near_1500 0.0157, near_2048 0.0144). make model reads 2,122
disagreements, all on rays next to an obstacle (2,120 at f788e1b); floor, rim, wall, horizon, seam and far rays
stay within 0.044 pixel. CI passed at 47c9f55 in 1,151 s.

Slice-13
--------

Synthesis gave 146,716 cells (40,767 in LVT, 105,949 in RVT), 2,017 more than slice-12: the step's reciprocal
table. The flow ran at eight threads to global route and twelve for each detailed route.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - note
   * - placed (ideal clocks)
     - −26.4
     - −1,014.1
     -
     -
   * - after the tree
     - −19.1
     - −28.1
     - +6.7
     - 7,998 hold buffers
   * - global route, after repair
     - −21.0
     - −201.0
     - −3.4
     - no overflow (26.0% of M2 to M6 used); −42.6 / −2.5 ps before the repair, with the SDC read again after
       the estimate. With the placement estimate the worst path is the azimuth's octant sign
       (u_secant_loop.full_x[7] to u_azimuth.negate, −3.4 ps)
   * - detailed route, extracted
     - −31.3
     - −275.9
     - −5.4
     - no violations after 53 minutes (peak 36.3 GB)
   * - threshold swaps
     - +3.6
     - 0.0
     - +0.8
     - 372 swaps in the first round (its own reading +3.6 / +1.8 ps); the second round's new session read
       +3.6 / +0.8 ps, both met, and kept the first round's database
   * - patch, first run (PATCH_HOLD_TARGET 6)
     -
     -
     -
     - 86 pins over their slew limit on 2 nets (scan enable nets of 121 and 74 loads in the cache, 49 and 63
       loads behind a BUFx8 each), no net within 2% of its capacitance limit, 10 endpoints under 6 ps of hold
       (seven of them u_config.port_data inputs); its route stopped on DRT-1231 at the scan enable pin of
       u_projector.proj_ray_x[9], a cell it had not touched; the second route, with the wires of that cell's and
       its neighbours' nets destroyed (clock nets among them), ended 64 iterations with 107 violations, and
       the stage saved that database (stopped before the final stage)
   * - patch, second run (a33cac2: clock nets keep their wires)
     -
     -
     -
     - the same DRT-1231 and one more round; the route again ended with 107 violations after 64 iterations (50
       shorts, 30 end-of-line keep-outs, 12 metal spacing and 15 cut and end-of-line rules), 97 of them on the
       two split scan enable nets and 9 between clock tree nets and the M1 and M2 rails, and the stage now
       failed on them
   * - patch, third run (6a808c9: PATCH_SLEW 0, hold target 0 ps)
     -
     -
     -
     - the 2 slew nets listed and left, no endpoint under 0 ps of hold; the swapped database saved as it is,
       without a route
   * - final report
     - +3.6
     - 0.0
     - +0.8
     - parasitics extracted again and read for each corner, before the SDC

The slice took 4 h 46 min from synthesis to its hand-off views, with the three patch runs. Its final database is
runs/svc_slice_final.png (fillers drawn as cells).

The outline follows the cell area of the synthesized netlist: the slice core is 223.830 x 203.040 um (die
225.990 x 205.200 um), and the strip's die 989.172 x 219.240 um.

The project's own checks on slice-13's final database: tests/checks/targets.tcl reads utilization 57.8% (fails,
54 ± 2%), SLVT 6.5% of cells (10,381 of 158,928; passes) and hold buffers 2.56% of cell area (7,998; passes);
tests/checks/floorplan.tcl passes its pins, layers and chain items (16 chains of 1,308 to 1,309 flops, 20,932 of
20,932 scan flops) and fails on utilization alone.

Slice-13's sign-off
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/svc_slice.toml --record -j 4`` on the final database, with the tree at 6a808c9, beside the
top's flow and then the top's sign-off run, took 6,404 s and ended::

  SIGNOFF FAIL svc_slice (not signed off): 22 passed; failed: ir, clocks; open: size, rtl, electrical

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - passes: 54 of 54 items, setup and hold in every mode and corner
   * - electrical
     - open: slew over its limit at up to 86 pins at FF (68 at SS), the scan enable inputs of the cache's split
       clock gates on the two nets that the patch stage left (worst u_cache.clock_gate_39_part2/SE, 430.1 ps at
       FF against 320 ps); capacitance passes (svc_slice:electrical)
   * - clocks
     - fails: clock-pin slew at TT over the 60 ps limit at 2 of 20,932 register clock pins (worst
       u_projector.g_multiplier[4].g_narrow.u_multiply.b[2]/CLK, 64.97 ps), in every mode; the other 12 items
       pass. Slice-12 passed it (pending row svc_slice:clocks, added after the run)
   * - ir
     - fails only on its pending row: the drop passes on both rails, and the row svc_slice:ir, written for
       slice-12, no longer applies, so the check asks for its removal (done after the run)
   * - size
     - open: 136,220 cells, buffers and ties aside, against 52,000 (svc_slice:size)
   * - rtl
     - open: 1,204 of 21,392 registers' next states differ from the RTL (u_secant_loop.numerator[39],
       u_blend_pack.request_data[17] and more) and 14 of 434 macro inputs are undecided, with scan_en held at 0;
       slice-12 read 25 registers. equiv and gatesim pass on the same run; why the count grew was not looked
       into (svc_slice:rtl)
   * - every other check
     - passes: lock, structure, design, equiv, bench, placement, coverage, lvs, grid, gatesim, drc (3 of 3
       items), crossings, mutants, power, parasitics, corners, macros, exceptions, constrained, sdc, routing;
       the run wrote its figures to runs/signoff.csv (setup +3.6 ps, hold +1.3 ps, 65.2 mW)

Top-21
------

Built against slice-13's final views, at eight threads and twelve for the detailed route. Global placement
counted 23,631 instances.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - note
   * - placed (ideal clocks)
     - +28.7
     - 0.0
     -
     -
   * - after the tree
     - −2.3
     - −2.3
     - +0.2
     -
   * - global route, after repair
     - −89.0
     - −170.3
     - −9.1
     - −56.0 / −8.0 ps before the repair, with the SDC read again after the estimate. The repair reached +0.8 ps
       of setup in its own estimate (106 buffers for slew, 4 for setup, one for hold; 270 endpoints under the
       hold margin, RSZ-0064), but the incremental route after it stopped on congestion (GRT-0116), and the
       level was routed again from scratch, which these figures read; no overflow after it (15.4% used). With
       the placement estimate the same database reads +6.2 ps of setup
   * - detailed route, extracted
     - −57.8
     - −134.5
     - −5.7
     - no violations after 40 minutes (peak 16.3 GB)
   * - threshold swaps
     - −14.4
     - −14.4
     - +0.0
     - 235 swaps in the first round (−14.4 / +0.3 ps); the second round's session read −14.4 / −0.6 ps and ended at
       −14.4 / 0.0 ps
   * - patch
     -
     -
     -
     - nothing to patch: no pin over its slew limit, no net near its capacitance limit and no endpoint under 0 ps
       of hold; the database saved as it is, without a route
   * - final report
     - −14.4
     - −14.4
     - 0.0
     -

Top-21 misses setup in the flow by 14.4 ps on one endpoint. Top-20, with the same RTL at the top and its
incremental route after the repair intact, read −1.1 ps at global route and +12.2 ps after its swaps; the
repair's work was lost when the level was routed again from scratch, and no repair ran after that route.
The top took 1 h 17 min from synthesis to its hand-off views. Its final database is runs/svc_top_final.png.

Top-21's sign-off
~~~~~~~~~~~~~~~~~

``signoff run signoff/svc_top.toml --only lock,size,structure,equiv,rtl,crossings,placement,grid,routing,power,ir,
lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,macros,levels -j 6``, beside the end of
the slice's sign-off run, 1,116 s::

  SIGNOFF FAIL svc_top (not signed off): 19 passed; failed: ir; open: slack, levels; not run: design, bench,
  coverage, mutants, gatesim, frozen, antenna, drc, rebuilt, goals, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - open: hold −2.1 ps at FF in func and capture, cmd_tdata[35] to u_command_parser.word[35]/D, 8 of 9,457
       endpoints, all on command inputs (TNS −8.6 ps); setup +17.4 ps at SS (m_axi_wready to
       u_write_engine.m_axi_wdata[50]), where the flow's final report read −14.4 ps (svc_top:slack)
   * - ir
     - fails only on its pending row: the drop passes, VSS 1.372% (9.6 mV) and VDD 0.748% at clkbuf_macro_1,
       against 1.8%, and the row svc_top:ir no longer applies (removed after the run). Top-20h had read 2.99%
       VSS at a slice's node
   * - levels
     - open: slice-13's run says FAIL (svc_top:levels)
   * - every other check run
     - passes: lock, size (16,367 cells at synthesis), structure, crossings, equiv, placement, power, grid,
       parasitics, electrical, corners, rtl, macros, clocks, constrained, exceptions, sdc, routing, lvs

Not run on top-21's final database: drc, gatesim and the function checks (bench, coverage and mutants passed at
7ae0002 on the RTL). runs/signoff.csv keeps top-19's top rows, since no top run was recorded.

The project's own checks on top-21's final database with slice-13's: tests/checks/targets.tcl reads SLVT 1.2% of
cells (286 of 24,159), hold buffers 5.73% of cell area (2,118), every channel within 12 um (south 11.880 um), and
boundary skew 67.0 ps at SS and 45.9 ps at FF against 30 ps (fails; slice 3's 251 port registers span 939.4 to
1,001.5 ps at SS); tests/checks/floorplan.tcl passes 9 of 9 items (chains of 1,375 to 1,377 flops across both
levels).

Weaknesses and what was not run
-------------------------------

- The patch stage's routes did not converge on slice-13: two scan enable nets of 121 and 74 loads, split by slew
  buffers in the dense cache, ended 64 iterations at 107 violations twice. A fix that keeps those nets' wires
  (for example a buffer at the driver rather than among the loads, or a repair before the detailed route) has
  not been tried, and this pass's levels take their swaps alone, which leaves the slice's slew misses and the
  top's hold misses on command inputs.
- The router's DRT-1231 on untouched scan enable pins (u_projector.proj_ray_x[9] on slice-13,
  u_command_parser.frame_base[98] on top-20 and on a copy of top-20h) has not been explained.
- The top's global route lost its repair when its incremental route stopped on congestion; the stage routes the
  level again from scratch and runs no repair after that route.
- The flow's final report and sign-off disagree on the top's setup (−14.4 ps against +17.4 ps); the flow's worst
  path was not read.
- Not run on this pass's builds: flat timing (tests/flat/run.sh), the shift simulation, the own IR checks, the
  four-state check on the netlist, drc and gatesim at the top, and make signoff from a clean checkout.
- flow/patch.tcl places the capacitance buffers with lines that repeat the slew buffers' placement (the
  duplicates tool lists the pair), and rtl/svc_step_reciprocal.sv shares the shape of rtl/svc_reciprocal.sv.
