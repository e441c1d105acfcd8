# Schelde-SVC

Schelde-SVC is the depth-adaptive surround-view compositor of an automotive vision SoC. Every output pixel is a ray from a virtual eye that is intersected with a bowl shaped by the range sensors, projected into one or two of four fisheye cameras, sampled through a read-only cache, filtered and blended at the seams. The block is an ASAP7 strip at 1.0 GHz with four hardened camera slices (svc_slice) and a top (svc_top) that owns the command, range and AXI ports and the buses along the strip.

![svc_slice-13 final database, fillers drawn as cells (fifteenth pass)](runs/svc_slice_final.png)

![svc_top-21 final database with the four slices (fifteenth pass)](runs/svc_top_final.png)

The design is **not signed off**. In the fifteenth pass (runs/fifteenth_pass.rst) both levels were built again from synthesis on the RTL of 7ae0002, whose secant loop takes the step's reciprocal from a 1024-entry table, so that wall steps from a far start no longer overshoot walls within 2 to 4 m of the eye. The stages after the route now read the parasitics before the SDC, so that the port budgets count from the reference pins that sign-off picks. Slice-13's patch route (two split scan enable nets and ten hold buffers) ended twice with 107 routing violations, so both levels take their threshold swaps alone. Slice-13 meets setup and hold in sign-off and passes drc, lvs and gatesim; it fails clock-pin slew at two registers (64.97 ps against 60 ps at TT) and stays open on 86 scan enable pins over their slew limit, on size and on the RTL comparison. Top-21, built against slice-13's final views, lost its global-route repair when its incremental route stopped on congestion; in its sign-off run without drc and the function checks it passes setup (+17.4 ps), electrical and the drop, and misses hold by 2.1 ps on 8 command inputs. Every open item stands in signoff/pending, the one list of open items that the sign-off command accepts.

## RTL freeze

The RTL is frozen at d06a58d. The outline is sized at 54% utilization from the cell area of the synthesized netlist with scan flops swapped in and the macros, so it follows each later change of the RTL: at 7ae0002 the slice core is 223.830 x 203.040 um (die 225.990 x 205.200 um) and the strip's die 989.172 x 219.240 um (4.51:1), with a 75 um west region, 2 um between slices and a channel of 11.88 um under them. A later RTL change needs a reason from a report, a review or a failing test. Two open items already give such reasons: the slice's cell count (signoff/pending svc_slice:size) and the accuracy on rays that meet an obstacle (model-accuracy).

Six changes have been made since the freeze. The first, at d1a03a6, is for the reason in row DR-12 of the design review: top-8's input ports missed setup by up to 242.5 ps after its tree, so every command and AXI input of the top now goes straight into a register, and the write engine registers its completion count. The second is for rows DR-13 to DR-15: top-9 still missed setup after its tree by 178.2 ps, so the write engine forms its address products in two stages, the fill engine adds the upper bits of two partial products a stage earlier, and synthesis puts no clock gate on the AXI output registers. Built with it through its tree stage on the flow of fbe8aa3 (run top-9r), the top meets setup (0.0 ps, TNS 0.0 ps) and hold (+3.2 ps). The layouts of the fourth pass are still those of d06a58d. The third, at 817b083 and 0e01aab, is for rows DR-16 and DR-17, from the top's timing at global route: top-13b missed setup at slice 1's request_ready by 49.4 ps, because a channel stage's ready was a gate behind the stage to its east, so each stage now registers the flit from the east first (a flit of slice k reaches the top after 2k + 1 cycles); and top-14 missed by 59.1 ps from the root reset to slice 3's mouth stage and by up to 53.3 ps at the AXI valid outputs, so each mouth's reset starts at a feed stage that stands between the west and the mouth, the port gate keeps its own copy of the root, and the engines' AXI valids are their output registers alone. Top-15, built with them, reads -3.6 ps at global route. The fourth change, at 8a72ab1 and 391bd09, mends three faults found at the ports, each with a test that fails on the RTL before it: the secant loop's wall step depended on the residual scale c, so that wall rays from a FAR_T start were off by up to 205 mm or rejected for any c far from the wall's radius (Specification, Secant loop, Start and steps); the azimuth was off by up to 3.8 units of 2⁻¹⁸ turn, which moved wall hits on a grid that changes from sector to sector by up to 0.67 pixel (Secant loop, Internal formats); and a range reset that only clk_range sampled let the range FIFO hand its old entries to the grid again (Top control, Resets). The slice grew from 139,502 to 143,580 cells at synthesis. The fifth, at f788e1b, mends a fault found at the ports, with three exact cases of the secant unit bench, two of which fail on the RTL before it: from a FAR_T start of 1500 or 2000 m the first wall step, formed with the direction cut to 2⁻¹⁰ in P·D and in the rate of the point radius, could overshoot a wall within a few metres of the eye, and t was then held at 0, so that the pixel showed the eye's point or BACKGROUND (Secant loop, Start and steps). Both now take the direction in its full 2⁻¹⁸; the slice had 144,699 cells at synthesis. The sixth, at 7ae0002, mends a fault found at the ports, with two exact cases of the secant unit bench that fail on the RTL before it: the step's divide took its reciprocal from a 256-entry table, whose error of up to 2⁻⁹ moved the first landing point of a step from a far start by up to FAR_T/512, past the eye for walls within 2 to 4 m of it (Secant loop, Start and steps). The divide now takes 10 bits below the leading one from a 1024-entry table; the slice has 146,716 cells at synthesis.

## Targets and results

Slack is setup at SS with 5% OCV and 30 ps uncertainty in func mode, and hold at FF. Runs are listed in runs/README.rst, the passes in runs/first_pass.rst, runs/second_pass.rst, runs/third_pass.rst, runs/fourth_pass.rst, runs/fifth_pass.rst, runs/sixth_pass.rst, runs/seventh_pass.rst, runs/eighth_pass.rst, runs/ninth_pass.rst, runs/tenth_pass.rst, runs/eleventh_pass.rst, runs/twelfth_pass.rst, runs/thirteenth_pass.rst, runs/fourteenth_pass.rst and runs/fifteenth_pass.rst.

| target | specification | measured | from |
|---|---|---|---|
| clock, slice | 1.0 GHz | slice-13 (RTL of 7ae0002, threshold swaps on its first detailed route, no patch buffers): setup +3.6 ps at SS and hold +1.3 ps at FF in sign-off (passes, 54 of 54 slack items); +3.6 / +0.8 ps in the flow's final report; -21.0 ps at global route, -31.3 / -5.4 ps after the detailed route | slice-13 on 6a808c9, fifteenth pass; `signoff run --record` |
| clock, top | 1.0 GHz | top-21 (RTL of 7ae0002, against slice-13's final views, swaps alone): setup +17.4 ps at SS passes and hold -2.1 ps at FF fails in sign-off, on 8 command-input endpoints (cmd_tdata[35] the worst); the flow read -14.4 / 0.0 ps after the swaps. Its global route's repair was lost when the incremental route stopped on congestion and the level was routed again (-89.0 ps at global route, -57.8 / -5.7 ps after the detailed route) | top-21 on 6a808c9, fifteenth pass; `signoff run --only` (no drc, no function checks) |
| throughput | at least 333 pixels per 1000 cycles | 426 | bench run workload in CI at 95a8da7 |
| accuracy | within 1/16 pixel of double precision | 2,122 disagreements, all on rays next to an obstacle, worst 90.4 pixels (fails); every other ray class within 0.044 pixel. The secant unit bench's exact cases pass: constant bowls from FAR_T starts at every c from 1 to 63.75 m within 0.013 pixel, a grid of 5.8 and 6.2 m in turn within 0.042 pixel, horizontal wall rays from FAR_T starts of 1500 and 2000 m, near the bowl axis and 1.9 m off it, within 0.0162 pixel, and horizontal wall rays whose wall stands 2 to 2.5 m from the eye, from FAR_T starts of 1500 m and 0xFFFFFF, within 0.0157 pixel (3/64 allowed) | make model and the secant unit bench at 7ae0002 |
| secant pass | at most 28 cycles | 26 at an interval of 8 | secant unit bench at d06a58d |
| cache hit | at most 9 cycles | 6 to 9 | cache unit bench at 3d01cea |
| cells, slice | 26,000 planned, 52,000 ceiling | 146,716 at synthesis of 7ae0002; 136,220 on slice-13's final database, buffers and ties aside, against the 52,000 that sign-off allows (fails) | synthesis of slice-13; sign-off size check |
| cells, top | 14,000 planned, 28,000 ceiling | 16,367 at synthesis of 7ae0002, under the 28,000 that sign-off allows | synthesis of top-21; sign-off size check |
| slice utilization | 54% | 54.0% at the floorplan (core 223.830 x 203.040 um); 57.8% on slice-13's final database, with 7,998 hold buffers (fails) | slice-13, tests/checks/targets.tcl, fifteenth pass |
| strip | 4.5:1, channels at most 12 um | 989.172 x 219.240 um, 4.51:1; channel 11.88 um, 1.7 to 2.1 um between slices | top-21 floorplan and tests/checks/targets.tcl |
| scan | 64 chains within 2% of one length | 1,375 to 1,377 flops (0.15%) across top-21 and slice-13, 20,932 of 20,932 scan flops on the slice's chains. The shift simulation was not run on top-21 and slice-13; on top-20 and slice-12 it passed 263,816 bits of all 64 chains with chain maps traced by a probe (runs/fourteenth_pass.rst) | tests/checks/floorplan.tcl on top-21 and slice-13, fifteenth pass |
| hold buffers | under 10% of cell area | slice 2.56% (slice-13 final, 7,998 buffers); top 5.73% (top-21 final, 2,118 buffers) | tests/checks/targets.tcl, fifteenth pass |
| SLVT | at most 25% of cells | slice 6.5% (slice-13 final, 10,381 of 158,928 cells); top 1.2% (top-21 final, 286 of 24,159) | tests/checks/targets.tcl, fifteenth pass |
| bench | every run passes, under 40 s | 15 of 15 items at the slice and 16 of 16 at the top pass, 426 pixels per 1000 cycles; the sign-off bench check passes at both levels, with 232 s and 146 s of wall time for the whole bench while flow runs shared the machine (42 s and 35 s of simulation) | `signoff run --only design,bench,coverage,mutants` at 7ae0002 |
| coverage | 90% of lines and branches | top 99.4% and 99.3%; slice 99.5% and 99.6% | the same runs at 7ae0002 |
| mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 19 of 20, slice 28 of 30 and 19 of 20; every survivor is listed with its reason among the known weaknesses of the tests in the specification | the same runs at 7ae0002 |
| four-state reset | no control output unknown after reset | passes on the RTL of f788e1b, one-edge and 40-cycle resets; on a synthesized top at top-16 | tests/xcheck at f788e1b and on top-16's synthesis |
| shift IR | 0.75% slice, 2.25% top | slice 0.367% VDD and 0.348% VSS on slice-9w (passes); top, each slice's current drawn along its M6 straps: every shift slot passes (up to 1.020% VDD and 1.150% VSS on top-17w, as on top-17v); top-17g, with the slices fed at their straps' middles, read up to 2.786% | tests/ir on slice-9w and top-17w, eleventh pass; not run on slice-12, top-20, slice-11 or top-19 |
| routing | no overflow, no DRC | slice-13: no global-route overflow (26.0% used), no violations after the detailed route (53 min at twelve threads); its patch routes ended at 107 violations twice and were set aside; top-21: no overflow (15.4%) after a second global route from scratch, no violations after the detailed route (40 min); the slice's sign-off routing and drc pass | slice-13 and top-21, fifteenth pass |
| sign-off of the slice | SIGNOFF PASS | slice-13, complete run with --record: SIGNOFF FAIL with 22 checks passed (lock, structure, design, equiv, bench, placement, coverage, lvs, grid, gatesim, drc, crossings, mutants, power, parasitics, slack, corners, macros, exceptions, constrained, sdc, routing); failed: clocks (clock-pin slew at TT 64.97 ps against 60 ps at 2 pins) and ir, only on its pending row svc_slice:ir, whose drop now passes (the row is removed); open: electrical (86 scan enable pins over their slew limit), size (136,220 cells) and rtl (1,204 registers differ) | `signoff run signoff/svc_slice.toml --record` on 6a808c9, 6,404 s; runs/fifteenth_pass.rst |
| static IR, top at workload power | 1.8% | sign-off's ir check passes on top-21: VSS 1.372% and VDD 0.748% at clkbuf_macro_1; the own stand-in (tests/ir group func) read VSS 2.007% on top-17w and was not run on this pass | top-21's sign-off run; tests/ir on top-17w |
| boundary skew | slice port registers and channel stage within 30 ps | 67.0 ps at SS, 45.9 ps at FF (fails); a slice's own 251 port registers span up to 62.1 ps at SS (939.4 to 1001.5 ps in slice 3) | tests/checks/targets.tcl on top-21's and slice-13's final databases, fifteenth pass |
| sign-off of the top | SIGNOFF PASS | top-21, run without drc, gatesim and the function checks: SIGNOFF FAIL with 19 checks passed (lock, size, structure, crossings, equiv, placement, power, grid, parasitics, electrical, corners, rtl, macros, clocks, constrained, exceptions, sdc, routing, lvs); failed: ir, only on its pending row svc_top:ir, whose drop now passes (VSS 1.372%, VDD 0.748% against 1.8%; the row is removed); open: slack (hold -2.1 ps at FF on 8 command-input endpoints) and levels (slice-13's run) | `signoff run signoff/svc_top.toml --only ...` on 6a808c9, 1,116 s; runs/fifteenth_pass.rst |

`signoff run --only lock,design,bench,mutants,coverage` passes on both levels, and CI (`.ci/run` with an empty HOME, in a fresh copy) passed at bcdd7ac in 1,046 s, at 95a8da7 in 1,133 s, at 868b1a3 in 910 s, at 9a057fd in 953 s, at 9d4197d in 1,145 s, at 1109bf5 in 807 s, at 51c82ef in 1,038 s, at 9471add in 1,145 s, at d4d02f6 in 886 s, at ca4ce50 in 762 s, at c96931f in 895 s, at 7cc8b7b in 993 s, at 52e0484 in 1,201 s, at 9ae1a1e in 875 s, at 6ba4af8 in 1,080 s, at 95c2ef6 in 847 s, at 47c9f55 in 1,151 s and at c4667c3 in 1,084 s (it failed at 737ba33 on the top's early sign-off, mended in 9471add). The shift simulation (tests/scan/shift.py) passes on top-16's netlist with slice-9's final netlist (260,728 bits of all 64 chains), and on the third pass's stitched netlists with their chain map (258,904 bits), where it fails with chain 17's polarity flipped (1,349 bits) and with two cells swapped (2 bits). On top-17g's final netlist with slice-9r's, on top-17v's with slice-9v's and on top-17w's with slice-9w's, it passes the same 260,728 bits. On top-19's final netlist with slice-11's it passes 262,512 bits (the chains grew with the slice), and on top-20's with slice-12's 263,816 bits, with chain maps traced from slice-12's final database, since the build folder's maps were written by a stopped make run (runs/fourteenth_pass.rst). Flat timing of the strip (tests/flat/run.sh) has not been run on top-21 and slice-13, top-20 and slice-12, nor on top-19 and slice-11; on top-17w and slice-9w it failed 4 of 9 sessions: setup -16.6 ps at SS at clock-gate enables of slice 3's configuration, reached from the top's reset stage at its mouth, and hold -14.8 ps at FF on the top's command inputs (the flat session counts the slices' registers in the top's port budgets); shift at FF now passes (runs/eleventh_pass.rst, signoff/pending flat-timing). `make signoff` as a whole, from a clean checkout, has not been run: on the fifteenth pass's builds its sign-off runs (the top's without drc and the function checks), targets and floorplan steps were run one by one, and flat timing, the shift simulation, the four-state checks and the IR steps were not (runs/fifteenth_pass.rst).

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
