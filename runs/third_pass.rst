Third full pass
===============

The RTL of d06a58d was built a third time from a clean checkout on a new machine (slice-7 and top-8), with four changes to the flow that the second pass called for. The slice ran at eight threads and routed at ten, the top at four.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - commit
   * - each SRAM clock pin gets a copy of the nearest leaf buffer, driven from the leaf's own input net
     - a macro clock pin is 25 fF in the kit's Liberty against about 0.6 fF for a register, and hung on a register leaf it loaded that leaf's far end (clock-pin slew up to 165.79 ps at TT on slice-6, near the tag macro)
     - d502264
   * - the cache banks of each column stand one halo (2 um) apart
     - the two M4 spacing violations of slice-6, between a bank's blockage and the wire to read_data[0] at the foot of the bank above it
     - d502264
   * - the routed level is extracted in an OpenROAD session of its own (flow/extract.tcl) before the routed repair
     - extract_parasitics rewrites the routed nets it measures and drops their patch shapes, so the detailed router of the same session found the level broken (see below)
     - b403c95
   * - a stop of the incremental global route after the repair is followed by a full global route
     - GRT-0228 in global_route -end_incremental on slice-7
     - 126942d

Slice
-----

.. list-table::
   :header-rows: 1

   * - stage
     - slice-6
     - slice-7
   * - synthesis
     - 138,066 cells
     - 138,066 cells
   * - outline
     - core 218.916 x 198.720 um
     - core 218.916 x 198.720 um, 54.0% at the floorplan
   * - placed, ideal clocks, func SS
     - -2.9 ps, TNS -2.9 ps
     - -2.4 ps, TNS -2.4 ps (139,482 cells)
   * - clock tree, mean latency SS / FF
     - 344.4 / 202.6 ps
     - 346.8 / 203.8 ps
   * - hold buffers after the tree
     - 8,585
     - 8,438
   * - after the tree, setup / hold
     - -56.4 / +6.3 ps, TNS -6,664 ps
     - -24.8 / +8.0 ps, TNS -175.3 ps (150,373 cells)
   * - global route
     - no overflow, 25.65% used
     - no overflow, 25.77% used; 26.18% after the full reroute
   * - after global-route repair, setup / hold
     - -11.4 / -10.5 ps, TNS -194.5 ps
     - -7.1 / -2.5 ps, TNS -149.9 ps
   * - detailed route
     - 1 h 24 min at 12 threads (peak 34.6 GB), 2 violations
     - 1 h 52 min at 10 threads (peak 33.7 GB), no violations
   * - extracted, without the routed repair
     - -46.7 / -16.7 ps, TNS -361.4 ps
     - -21.6 / -10.9 ps, TNS -253.0 ps

Setup and TNS after the tree improved on slice-6. Slice-7 differs from slice-6 in the macro clock buffers and the gap between the banks, and which of the two gave the gain was not checked. The hold buffer count stays near 8,500 and the setup skew after the tree is still 144.3 ps.

The incremental global route after the repair stopped twice on the same edge, once in a run that was not kept and again in the run that was:

::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (238, 17) usage=65535 limit=3300
    global route: incremental route stopped, routing the level again: GRT-0228
    Total          5310881       1390481           26.18%             0 /  0 /  0

The full global route that follows took 50 s and left no overflow.

Detailed routing ended with no violations after its fifth optimization iteration (43,748, 7,000, 4,902, 171, 7 and 0), so the gap between the banks removed the two spacing violations of slice-6. The top's detailed route, started beside it at four threads, was stopped at 21:01 when the machine ran short of memory, and it was restarted after the slice's route ended. The two detailed routes need about 34 and 12 GB, which the machine's 47 GB cannot hold together with a sign-off run.

Routed repair
-------------

On slice-6 the routed repair found that no net on a changed cell still had wires, and its detailed route saw 4,183,482 violations before it was killed for memory. The same sequence was replayed on a small routed ASAP7 design outside the project (the flow scripts' gcd example), counting nets with wires and writing DEF after every step. Extraction in the repair's own session rewrote every routed net and left none of the 314 nets that had patch rectangles with any. The detailed router then stopped with DRT-0206 on 33 nets that the repair had not touched. The router alone on the saved database failed in the same way, and on the routed database without extraction it did not. Every net that repair_timing changes loses its wires, which is why the destroy loop found none.

With the extraction in a process of its own that saves no database, the same repair on the small design routed to zero violations in 56.6 s (62 s for its full route), and 401 of its 403 untouched routed nets came out identical. The router still works over the whole die, starting from the kept wires, so on the slice the routed repair is expected to take about as long as the detailed route. Setup sizing on the small design moved its worst slack only from -76.0 to -74.8 ps. The small design was probed at a hold margin of 30 ps to force buffering, and there the 2% cap on new buffers did not hold: 36 buffers went into about 440 cells.

Top
---

Top-8 was built against slice-7's views from its tree stage, on the same outline as top-7, and read +6.0 ps placed. After its tree it read -234.6 ps setup, +6.5 ps hold and TNS -564.1 ps, with 3,338 hold buffers. Global route left no overflow at the layer adjustments of 0.15 (14.23% used, 480,057 um), and the setup miss stayed at -263.0 ps.

The worst path after the tree runs from cmd_tdata[62] to the register of cmd_tready. Its input delay of 500 ps is counted from the clock arrival at a reference register, and that register (u_write_engine.complete_beats[0][1]) sees the clock at 1,006 ps while cmd_tready's register sees it at 871 ps. The 135 ps between them is more than the balance stage measured between leaves (925 to 966 ps), because it is spread inside the leaves, where one balance buffer drives 19 registers at a slew of 74 ps. Nine hold buffers on the same input add about 300 ps:

::

     20   12.5   45.0   44.3 1005.8 ^ clock_balance_196_1_03372/Y (BUFx4_ASAP7_75t_L)
                      500.0 1506.3 v input external delay
      1    1.4   14.8   33.2 1542.4 v hold6929/Y (BUFx2_ASAP7_75t_R)
     19   21.0   73.8   48.1 1868.7 ^ clock_balance_10_0_32835/Y (BUFx4_ASAP7_75t_L)
                            -242.5   slack (VIOLATED)

Sixteen other endpoints fail after the tree, by 0.6 to 65.8 ps, in the command parser, the fill and write engines and the reset of slice 3. Their paths were not read one by one. The worst path calls for a tree whose registers see one arrival within a few tens of picoseconds, and for hold on the inputs to be met against that arrival rather than with buffers. Neither was attempted in this pass.

The top's detailed route at ten threads went from 11,346 violations after its first pass to 759 after the fourth optimization iteration, and then came down slowly, by tens per iteration, to 3 after its 39th, about three and a half hours in. It had not ended when this pass closed, so the top has no routed database, final database, GDS or sign-off run from this pass. The router writes its violation report only at the end, so where the last violations lie was not read.

Sign-off of the slice
---------------------

A final database of slice-7 was written from its detailed route without the routed repair, by flow/final.tcl and flow/gds.py run on their own in a copy of the checkout, and `signoff run signoff/svc_slice.toml -j 4` (signoff 1.6d) was started on it. The copy stands outside the project's folder, so the lock check found no locked limits to compare and reported N/A; CI compares them in the project's own folder. The checks that have reported so far:

::

    OPEN  size         1 of 2 items passed, 105 s
    PASS  design       14 of 14 items passed, 105 s
    PASS  structure    7 of 7 items passed, 166 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 442 s
    PASS  placement    4 of 4 items passed, 524 s
    PASS  coverage     3 of 3 items passed, 545 s
    PASS  equiv        6 of 6 items passed, 1213 s
    PASS  crossings    4 of 4 items passed, 2260 s
    PASS  lvs          7 of 7 items passed, 2377 s
    PASS  grid         7 of 7 items passed, 4117 s
    FAIL  rtl          4 of 6 items passed, 4929 s
        fail registers: 1938 of 19388 registers' next states differ from the RTL: u_cache.u_lines.use_count[1][0], ...
        fail macros: 9 of 434 macro inputs differ from the RTL: u_cache.u_tags.u_macro/addr_in[0], ...
    PASS  power        3 of 3 items passed, 4946 s

    FAIL  ir           0 of 2 items passed, 5504 s
        fail drop/VSS: 1.2229 % (at most 0.6), 8.56 mV at clkbuf_leaf_315_clk_core (186.894, 155.52)
        fail drop/VDD: 1.1116 % (at most 0.6), 7.78 mV at clkbuf_leaf_316_clk_core (185.76, 156.87)
    OPEN  electrical   9 of 19 items passed, 5652 s
        fail slew/func/SS: 69 pins over; worst u_cache.clock_gate_48_part9/SE 0.3877 ns (at most 0.32), ...
        fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
    PASS  parasitics   3 of 3 items passed, 5662 s
    OPEN  slack        49 of 54 items passed, 5673 s
        fail setup/func/SS: -0.02165 ns (at least 0), u_cache.head_pointer[1]$_SDFFE_PN0P_/QN to u_cache.slots[0]$_SDFFE_PN0P_/D; 30 of 42913 endpoints miss, by 0.253 ns in all
        fail hold/func/FF: -0.007408 ns (at least 0), u_config.copying$_SDFFE_PN0P_/QN to u_config.u_store.u_macro/ce_in; 3 of 42913 endpoints miss, by 0.01057 ns in all
    PASS  corners      14 of 14 items passed, 5675 s

Later checks:

::

    PASS  gatesim      24 of 24 items passed, 6934 s
    PASS  macros       19 of 19 items passed, 7120 s
    PASS  exceptions   3 of 3 items passed, 7788 s
    PASS  constrained  26 of 26 items passed, 7790 s
    OPEN  clocks       12 of 15 items passed, 7791 s
        fail slew/func/TT: 67.851 ps (at most 60), u_cache.u_queue.ways[150]$_DFFE_PP_/CLK; 91 of 20646 pins over
    PASS  sdc          29 of 29 items passed, 7791 s

The run ended after 2 h 27 min:

::

    PASS  drc          3 of 3 items passed, 7618 s
    FAIL  routing      6 of 7 items passed, 8393 s
        fail pending/*: nothing fails under the pending row svc_slice:routing: remove the row
    PASS  mutants      2 of 2 items passed, 8811 s
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for svc_slice: run once with --record, and commit it
    figures: bench_px_per_kcycle=426 bench_cycles=45578 synth_cells=1.3806e+05 die_area_um2=44410 core_area_um2=43503 cell_area_um2=21789 wire_length_um=8.1437e+05 power_mw=62.826 period_ns=1 setup_slack_ns=-0.02165 hold_slack_ns=-0.007408 timed_endpoints=1.2899e+05 exceptions=6 excepted_endpoints=0
    SIGNOFF FAIL svc_slice (not signed off): 19 passed; failed: rtl, routing, ir, record; open: size, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Routing failed only because its pending row no longer had a failure to hold, so the row is removed: the routed slice passes routing and DRC. The record check needs runs/signoff.csv, written by a run with --record in the project's folder, which was not made.

The worst clock-pin slew fell from 165.79 ps on slice-6 to 67.85 ps, with 91 pins still over 60 ps at TT. The clock-pin slew of slice-6 is gone from the electrical failures, which now lie on the scan enable inputs of the clock gate copies in the cache and on the scan_out ports. The functional drop is worst at the same spot as the shift drop, in the channel between the cache bank columns. The slack that the check reads (-21.65 and -7.4 ps) is close to the flow's own extraction (-21.6 and -10.9 ps), and it is what the routed repair would take on.

The rtl check lists in its points file 36 registers that differ, all of u_cache.u_lines.use_count, and 1,902 registers of the RTL without a partner in the final netlist. The registers that feed use_count (late_claim, late_claim_line, late_release_line and late_release_valid) are among those without a partner, so use_count's next state is compared against free values. Synthesis renames flops that have no public name to cell_N after mapping, and merges equal registers, which is where the partners are lost. The check's own advice is to keep flop names before dfflibmap. That change to synthesis reruns every stage and was not made in this pass, so the failure stands in the pending list. The bench passes on the RTL, and equiv passes between the synthesized and the final netlists.

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - tests/checks/targets.tcl
     - utilization 58.0% against 54 +- 2% (fails), SLVT 2.7% of cells, hold buffers 2.82% of cell area (8,438)
   * - tests/checks/floorplan.tcl
     - utilization fails as above; keep-outs, pin sides, macro orientation, layers and the 16 chains (1,290 to 1,291 flops) pass
   * - tests/ir/run.sh svc_slice
     - shift drop 0.876% on VDD and 0.915% on VSS against 0.75% (fails)

The floorplan check counted fillers as cells until this pass and read 98.0% on the routed slice. It now leaves them out, as the targets check does, and reads 58.0%.

The worst shift drop lies in the 20 um channel between the two columns of cache banks (svc_slice_shift_VDD.png and svc_slice_shift_VSS.png), among clock gate copies and the cache's registers. How the channel's rows are fed from the straps there was not analysed, and no change to the grid was tried.

Not done in this pass
---------------------

The routed repair was not run on slice-7. Its detailed route, like the slice's own, needs about 34 GB beside the top's 12 GB, and the two could not run together on this machine, so the slice was judged from its detailed route directly. The top has no final database, so flat timing of the strip, the shift simulation of the final netlists, the top's shift IR and functional IR, its GDS with the slices merged, the hand-off views of both levels and `make signoff` as a whole were not run. The slice's views from its final database were written in the copy of the checkout but not yet used by the top.

The CI command `.ci/run`, run with an empty HOME in a fresh copy of the checkout at 60f8fc9 beside the top's route, passed in 1,551 s.
