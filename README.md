# Schelde-SVC

Schelde-SVC is the depth-adaptive surround-view compositor of an automotive vision SoC. Every output pixel is a ray from a virtual eye that is intersected with a bowl shaped by the range sensors, projected into one or two of four fisheye cameras, sampled through a read-only cache, filtered and blended at the seams. The block is an ASAP7 strip at 1.0 GHz with four hardened camera slices (svc_slice) and a top (svc_top) that owns the command, range and AXI ports and the buses along the strip.

![svc_slice-13 final database, fillers drawn as cells (fifteenth pass)](runs/svc_slice_final.png)

![svc_top-20 final database with the four slices (fourteenth pass)](runs/svc_top_final.png)

The design is **not signed off**. In the fifteenth pass (runs/fifteenth_pass.rst) the slice was built again from synthesis on the RTL of 7ae0002, whose secant loop takes the step's reciprocal from a 1024-entry table, so that wall steps from a far start no longer overshoot walls within 2 to 4 m of the eye. The stages after the route now read the parasitics before the SDC, so that the port budgets count from the reference pins that sign-off picks. Slice-13's patch route (two split scan enable nets and ten hold buffers) ended twice with 107 routing violations, so slice-13 takes its threshold swaps alone: setup +3.6 ps and hold +0.8 ps in the flow, with 86 pins of two scan enable nets over their slew limit. The fourteenth pass's layouts (slice-12, top-20, top-20h) are of the RTL before 7ae0002. Every open item stands in signoff/pending, the one list of open items that the sign-off command accepts.

## RTL freeze

The RTL is frozen at d06a58d. The outline is sized at 54% utilization from the cell area of the synthesized netlist with scan flops swapped in and the macros, so it follows each later change of the RTL: at f788e1b the slice core is 222.804 x 202.230 um (die 224.964 x 204.390 um) and the strip's die 985.068 x 218.430 um (4.51:1), with a 75 um west region, 2 um between slices and a channel of 11.88 um under them. A later RTL change needs a reason from a report, a review or a failing test. Two open items already give such reasons: the slice's cell count (signoff/pending svc_slice:size) and the accuracy on rays that meet an obstacle (model-accuracy).

Six changes have been made since the freeze. The first, at d1a03a6, is for the reason in row DR-12 of the design review: top-8's input ports missed setup by up to 242.5 ps after its tree, so every command and AXI input of the top now goes straight into a register, and the write engine registers its completion count. The second is for rows DR-13 to DR-15: top-9 still missed setup after its tree by 178.2 ps, so the write engine forms its address products in two stages, the fill engine adds the upper bits of two partial products a stage earlier, and synthesis puts no clock gate on the AXI output registers. Built with it through its tree stage on the flow of fbe8aa3 (run top-9r), the top meets setup (0.0 ps, TNS 0.0 ps) and hold (+3.2 ps). The layouts of the fourth pass are still those of d06a58d. The third, at 817b083 and 0e01aab, is for rows DR-16 and DR-17, from the top's timing at global route: top-13b missed setup at slice 1's request_ready by 49.4 ps, because a channel stage's ready was a gate behind the stage to its east, so each stage now registers the flit from the east first (a flit of slice k reaches the top after 2k + 1 cycles); and top-14 missed by 59.1 ps from the root reset to slice 3's mouth stage and by up to 53.3 ps at the AXI valid outputs, so each mouth's reset starts at a feed stage that stands between the west and the mouth, the port gate keeps its own copy of the root, and the engines' AXI valids are their output registers alone. Top-15, built with them, reads -3.6 ps at global route. The fourth change, at 8a72ab1 and 391bd09, mends three faults found at the ports, each with a test that fails on the RTL before it: the secant loop's wall step depended on the residual scale c, so that wall rays from a FAR_T start were off by up to 205 mm or rejected for any c far from the wall's radius (Specification, Secant loop, Start and steps); the azimuth was off by up to 3.8 units of 2⁻¹⁸ turn, which moved wall hits on a grid that changes from sector to sector by up to 0.67 pixel (Secant loop, Internal formats); and a range reset that only clk_range sampled let the range FIFO hand its old entries to the grid again (Top control, Resets). The slice grew from 139,502 to 143,580 cells at synthesis. The fifth, at f788e1b, mends a fault found at the ports, with three exact cases of the secant unit bench, two of which fail on the RTL before it: from a FAR_T start of 1500 or 2000 m the first wall step, formed with the direction cut to 2⁻¹⁰ in P·D and in the rate of the point radius, could overshoot a wall within a few metres of the eye, and t was then held at 0, so that the pixel showed the eye's point or BACKGROUND (Secant loop, Start and steps). Both now take the direction in its full 2⁻¹⁸; the slice had 144,699 cells at synthesis. The sixth, at 7ae0002, mends a fault found at the ports, with two exact cases of the secant unit bench that fail on the RTL before it: the step's divide took its reciprocal from a 256-entry table, whose error of up to 2⁻⁹ moved the first landing point of a step from a far start by up to FAR_T/512, past the eye for walls within 2 to 4 m of it (Secant loop, Start and steps). The divide now takes 10 bits below the leading one from a 1024-entry table; the slice has 146,716 cells at synthesis.

## Targets and results

Slack is setup at SS with 5% OCV and 30 ps uncertainty in func mode, and hold at FF. Runs are listed in runs/README.rst, the passes in runs/first_pass.rst, runs/second_pass.rst, runs/third_pass.rst, runs/fourth_pass.rst, runs/fifth_pass.rst, runs/sixth_pass.rst, runs/seventh_pass.rst, runs/eighth_pass.rst, runs/ninth_pass.rst, runs/tenth_pass.rst, runs/eleventh_pass.rst, runs/twelfth_pass.rst, runs/thirteenth_pass.rst, runs/fourteenth_pass.rst and runs/fifteenth_pass.rst.

| target | specification | measured | from |
|---|---|---|---|
| clock, slice | 1.0 GHz | slice-12 (RTL of f788e1b, threshold swaps on its first detailed route, then the patch stage): setup +4.7 ps at SS and hold +5.7 ps at FF in sign-off (passes); -11.3 ps at global route, -27.6 / -4.3 ps after the detailed route and +5.2 / +6.0 ps after the swaps | slice-12 on 9ae1a1e, fourteenth pass; `signoff run --record` |
| clock, top | 1.0 GHz | top-20h (RTL of f788e1b, against slice-12's final views, threshold swaps on its first detailed route at a hold target of 10 ps, with the driver pass of 9c24d53; patch with nothing to do): setup +12.1 ps at SS passes and hold -0.14 ps at FF fails in sign-off on one path from scan_in[43] (the flow's final report read +12.1 / +6.3 ps); top-20, with the swaps at 3 ps, read -3.1 ps on three such paths. -1.1 / +4.3 ps at global route and -6.4 / +3.4 ps after the detailed route | top-20h on 95c2ef6, fourteenth pass; `signoff run --only` (no drc, no function checks) |
| throughput | at least 333 pixels per 1000 cycles | 426 | bench run workload in CI at 95a8da7 |
| accuracy | within 1/16 pixel of double precision | 2,122 disagreements, all on rays next to an obstacle, worst 90.4 pixels (fails); every other ray class within 0.044 pixel. The secant unit bench's exact cases pass: constant bowls from FAR_T starts at every c from 1 to 63.75 m within 0.013 pixel, a grid of 5.8 and 6.2 m in turn within 0.042 pixel, horizontal wall rays from FAR_T starts of 1500 and 2000 m, near the bowl axis and 1.9 m off it, within 0.0162 pixel, and horizontal wall rays whose wall stands 2 to 2.5 m from the eye, from FAR_T starts of 1500 m and 0xFFFFFF, within 0.0157 pixel (3/64 allowed) | make model and the secant unit bench at 7ae0002 |
| secant pass | at most 28 cycles | 26 at an interval of 8 | secant unit bench at d06a58d |
| cache hit | at most 9 cycles | 6 to 9 | cache unit bench at 3d01cea |
| cells, slice | 26,000 planned, 52,000 ceiling | 144,699 at synthesis of f788e1b; 134,265 on slice-12's final database, buffers and ties aside, against the 52,000 that sign-off allows (fails) | synthesis of slice-12; sign-off size check |
| cells, top | 14,000 planned, 28,000 ceiling | 16,367 at synthesis of f788e1b, under the 28,000 that sign-off allows | synthesis of top-20; sign-off size check |
| slice utilization | 54% | 54.0% at the floorplan (core 222.804 x 202.230 um); 57.9% on slice-12's final database, with 8,032 hold buffers (fails) | slice-12, tests/checks/targets.tcl, fourteenth pass |
| strip | 4.5:1, channels at most 12 um | 985.068 x 218.430 um, 4.51:1; channel 11.88 um, 1.8 to 2.3 um between slices | top-20 floorplan and tests/checks/targets.tcl |
| scan | 64 chains within 2% of one length | 1,373 to 1,375 flops (0.15%) across top-20 and slice-12. The shift simulation on their final netlists passes 263,816 bits of all 64 chains with chain maps traced from slice-12's final database by a probe, and fails (41,744 of 87,908 bits) with the build folder's maps, which a stopped make run's stitch wrote (runs/fourteenth_pass.rst) | tests/checks/floorplan.tcl and tests/scan/shift.py on top-20 and slice-12, fourteenth pass |
| hold buffers | under 10% of cell area | slice 2.59% (slice-12 final, 8,032 buffers); top 5.38% (top-20 final, 1,974 buffers) | tests/checks/targets.tcl, fourteenth pass |
| SLVT | at most 25% of cells | slice 7.6% (slice-12 final, 11,911 of 157,001 cells); top 0.9% (top-20 final, 220 of 23,829) | tests/checks/targets.tcl, fourteenth pass |
| bench | every run passes, under 40 s | 15 of 15 items at the slice and 16 of 16 at the top pass, 426 pixels per 1000 cycles; the sign-off bench check passes at both levels, with 196 s and 138 s of wall time for the whole bench while flow runs shared the machine | `signoff run --only design,bench,coverage,mutants` at f788e1b |
| coverage | 90% of lines and branches | top 99.2% and 98.8%; slice 99.2% and 99.1% | the same runs at f788e1b |
| mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 19 of 20, slice 27 of 30 and 19 of 20; every survivor is listed with its reason among the known weaknesses of the tests in the specification | the same runs at f788e1b |
| four-state reset | no control output unknown after reset | passes on the RTL of f788e1b, one-edge and 40-cycle resets; on a synthesized top at top-16 | tests/xcheck at f788e1b and on top-16's synthesis |
| shift IR | 0.75% slice, 2.25% top | slice 0.367% VDD and 0.348% VSS on slice-9w (passes); top, each slice's current drawn along its M6 straps: every shift slot passes (up to 1.020% VDD and 1.150% VSS on top-17w, as on top-17v); top-17g, with the slices fed at their straps' middles, read up to 2.786% | tests/ir on slice-9w and top-17w, eleventh pass; not run on slice-12, top-20, slice-11 or top-19 |
| routing | no overflow, no DRC | slice-12: no global-route overflow (25.7% used), no violations after the detailed route (43 min at twelve threads) and after the patch's route (19 min); top-20: no overflow (14.6%), no violations after the detailed route (45 min); the slice's sign-off routing and drc pass | slice-12 and top-20, fourteenth pass |
| sign-off of the slice | SIGNOFF PASS | slice-12, complete run with --record: SIGNOFF FAIL with 23 checks passed (lock, structure, design, bench, equiv, coverage, lvs, crossings, grid, placement, power, parasitics, slack, corners, gatesim, macros, drc, exceptions, constrained, clocks, sdc, routing, mutants); failed: ir (VSS 0.63% against 0.6% at a clock leaf buffer); open: electrical (one pin at 23.54 fF against 23.04 fF; slew passes), size (134,265 cells against 52,000) and rtl (25 registers differ) | `signoff run signoff/svc_slice.toml --record` on 9ae1a1e, 4,638 s; runs/fourteenth_pass.rst |
| static IR, top at workload power (own stand-in) | 1.8% | VDD 1.122% and VSS 2.007% (fails) at clkbuf_macro_1 between the register files, with each slice's current drawn along its straps; sign-off's ir check reads 2.898% VSS and 2.762% VDD at a slice's node on top-17w | tests/ir group func on top-17w (as on top-17v), not run on top-19 or top-20; top-20h's sign-off ir check reads 2.99% VSS and 2.712% VDD at slice nodes; runs/svc_top_workload_VSS.png |
| boundary skew | slice port registers and channel stage within 30 ps | 87.1 ps at SS, 52.7 ps at FF (fails); a slice's own 250 port registers span 87.1 ps at SS (880.0 to 967.1 ps in slice 0) | tests/checks/targets.tcl on top-20's and slice-12's final databases, fourteenth pass |
| sign-off of the top | SIGNOFF PASS | top-20h, run without drc, gatesim and the function checks (top-20's complete run was killed for memory): SIGNOFF PARTIAL with 19 checks passed (lock, size, structure, crossings, equiv, placement, power, grid, parasitics, electrical, corners, rtl, clocks, constrained, exceptions, sdc, macros, routing, lvs); open: slack (hold -0.14 ps at FF on one scan-input path, a miss listed in signoff/pending), ir (2.99% VSS, 2.712% VDD against 1.8%) and levels (slice-12's run failed) | `signoff run signoff/svc_top.toml --only ...`, 975 s; runs/fourteenth_pass.rst |

`signoff run --only lock,design,bench,mutants,coverage` passes on both levels, and CI (`.ci/run` with an empty HOME, in a fresh copy) passed at bcdd7ac in 1,046 s, at 95a8da7 in 1,133 s, at 868b1a3 in 910 s, at 9a057fd in 953 s, at 9d4197d in 1,145 s, at 1109bf5 in 807 s, at 51c82ef in 1,038 s, at 9471add in 1,145 s, at d4d02f6 in 886 s, at ca4ce50 in 762 s, at c96931f in 895 s, at 7cc8b7b in 993 s, at 52e0484 in 1,201 s, at 9ae1a1e in 875 s, at 6ba4af8 in 1,080 s and at 95c2ef6 in 847 s (it failed at 737ba33 on the top's early sign-off, mended in 9471add). The shift simulation (tests/scan/shift.py) passes on top-16's netlist with slice-9's final netlist (260,728 bits of all 64 chains), and on the third pass's stitched netlists with their chain map (258,904 bits), where it fails with chain 17's polarity flipped (1,349 bits) and with two cells swapped (2 bits). On top-17g's final netlist with slice-9r's, on top-17v's with slice-9v's and on top-17w's with slice-9w's, it passes the same 260,728 bits. On top-19's final netlist with slice-11's it passes 262,512 bits (the chains grew with the slice), and on top-20's with slice-12's 263,816 bits, with chain maps traced from slice-12's final database, since the build folder's maps were written by a stopped make run (runs/fourteenth_pass.rst). Flat timing of the strip (tests/flat/run.sh) has not been run on top-20 and slice-12, nor on top-19 and slice-11; on top-17w and slice-9w it failed 4 of 9 sessions: setup -16.6 ps at SS at clock-gate enables of slice 3's configuration, reached from the top's reset stage at its mouth, and hold -14.8 ps at FF on the top's command inputs (the flat session counts the slices' registers in the top's port budgets); shift at FF now passes (runs/eleventh_pass.rst, signoff/pending flat-timing). `make signoff` as a whole, from a clean checkout, has not been run: on the fourteenth pass's builds its sign-off runs, targets, floorplan, shift and four-state (RTL) steps were run one by one, and flat timing and the IR steps were not (runs/fourteenth_pass.rst).

## Documents

- doc/spec.rst: the specification, with the units, fixed-point formats, clocks, resets, test and floorplan
- doc/interface.rst: ports, registers, command and range formats, AXI use, buses and what happens where requests meet
- doc/design_review.rst: the review of the plan and how each case is covered
- runs/: the run table and a record of each run that decided something

## Building

The flow, the bench and the checks need these tools on the PATH: the sign-off command `signoff`, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy. The ASAP7 platform is read from OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `.ci/run` | the test command of CI: installs what is missing and runs `make ci` |
| `make model` | fixed-point source coordinates against double precision, fails above 1/16 pixel |
| `make cases` | regenerates the bench cases in tests/cases from the model |
| `make unit` | the unit benches in tests/unit; make ci runs the secant loop's bench among its parts |
| `make global-place-svc_slice` | synthesis, floorplan, power grid and global placement, as CI runs them; the stage fails on a constraint that names an object that does not exist, an illegal macro or a supply pin off VDD or VSS |
| `make ci-bad-constraints` | part of `make ci`: global placement must stop on each of four copies of the slice's constraints with one query that matches nothing |
| `make ci-bad-placement` | damages copies of the globally placed slice and expects each to fail those checks |
| `make place-LEVEL`, `scan-LEVEL`, `cts-LEVEL`, `global-route-LEVEL`, `route-LEVEL`, `eco-place-LEVEL`, `eco-LEVEL`, `eco2-LEVEL`, `vt-LEVEL`, `patch-LEVEL`, `final-LEVEL`, `gds-LEVEL` | each stage of a level (svc_slice or svc_top) and the ones before it; eco-place is the routed repair up to its legal placement, eco its detailed route from the guides, eco2 a second round that keeps untouched wires, vt the threshold swaps on the routed stage that flow/flow.mk names for the level (the first detailed route at both levels), patch a buffer for each net over its slew limit and for each endpoint under the level's hold target, which routes only their nets; the final stage reads the patch |
| `make handoff-LEVEL` | GDS, abstract, Liberty for each corner, netlist, SPEF, SDC of each mode and the chain map of a level |
| `make signoff` | every level from a clean checkout to its hand-off views, `signoff run` on both, and the project's own checks: flat timing, the shift simulation, the four-state check, targets, floorplan and scan, shift IR and the IR maps |
| `signoff run signoff/svc_top.toml` | the sign-off of a level (svc_slice first) |

`build/` holds every generated file and may be a link to a scratch folder.
