# Schelde-SVC

Schelde-SVC is the depth-adaptive surround-view compositor of an automotive vision SoC. Every output pixel is a ray from a virtual eye that is intersected with a bowl shaped by the range sensors, projected into one or two of four fisheye cameras, sampled through a read-only cache, filtered and blended at the seams. The block is an ASAP7 strip at 1.0 GHz with four hardened camera slices (svc_slice) and a top (svc_top) that owns the command, range and AXI ports and the buses along the strip.

![placed svc_top](runs/svc_top_place_4.png)

The design is **not signed off**. It is at the trial netlist: both levels are synthesized at full size and placed, and the open items below stand in signoff/pending.

## Targets and results

All slack figures are at placement with ideal clocks, setup at SS with 5% OCV and 30 ps uncertainty, in func mode. Runs are listed in runs/README.rst.

| target | specification | measured | from |
|---|---|---|---|
| clock, slice | 1.0 GHz, placed slack within 5% (-50 ps) | -41.9 ps (+8,179.6 ps in shift) | slice-3 at 3d01cea |
| clock, top | 1.0 GHz, placed slack within 5% (-50 ps) | -7.6 ps (+404.6 ps in shift) | top-4 at 3d01cea, floorplan of a096da1 |
| throughput | at least 333 pixels per 1000 cycles | 428 | bench run workload at ff8899b |
| accuracy | within 1/16 pixel of double precision | 53.2 pixels worst on the surround view, 90.4 through an obstacle (fails) | make model at 4493e83 |
| secant pass | at most 28 cycles | 26 at an interval of 8 | secant unit bench at 3d01cea |
| cache hit | at most 9 cycles | 6 to 9 | cache unit bench at 3d01cea |
| cells, slice | 26,000 planned, 52,000 ceiling | 159,440 (fails) | synthesis at 3d01cea |
| cells, top | 14,000 planned, 28,000 ceiling | 15,048 | synthesis at 3d01cea |
| slice utilization | 54% | 54.0% at the floorplan, 55.1% placed | slice-3 |
| strip | 4.5:1, channel at most 12 um | 981.2 x 223.3 um, 4.39:1 (fails); channel 11.88 um | top-4 |
| SLVT | at most 25% of cells | slice 3.1%, top 0.4% | slice-3, top-4 |
| bench | every run passes, under 40 s | 16 of 16 items pass; the runs took 34 s at four cores, 49 s at eight | signoff at ff8899b and 002c9ae |
| coverage | 90% of lines and branches | 99.5% and 99.1% | signoff at ff8899b |
| mutants | 85% of 30, 70% of 20 in control | top 80% (fails) and 85%; slice passes both | signoff at ff8899b and 3d01cea |
| hold buffers, IR drop, routing, DRC, LVS | see the specification | not reached | |

The misses stand in signoff/pending with their figures. `signoff run --only lock,design,bench` passes on both levels, and `signoff run --early` passes on both placed levels.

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
| `make unit` | the unit benches in tests/unit |
| `make place-svc_slice`, `make place-svc_top` | synthesis, floorplan, power grid and placement of each level |
| `signoff run signoff/svc_top.toml` | the sign-off of a level (svc_slice first) |

`build/` holds every generated file and may be a link to a scratch folder.
