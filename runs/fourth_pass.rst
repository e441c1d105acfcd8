Fourth pass
===========

This pass took the third pass's layouts further: the top's detailed route was run again from top-8's global route
to an end, the top got a final database, a GDS with the four slices merged and its first sign-off run on a routed
layout, and the routed repair was started on slice-7. The failures of slice-7's sign-off run were traced to their
causes, and the flow and the RTL were changed for the next build. The routed layouts themselves are still those of
the RTL of d06a58d.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - commit
   * - the top's detailed route ends after its 36th pass
     - top-8 reached 3 violations in its 34th pass and kept them to its 40th, at up to 3.5 minutes a pass spent on one region
     - 306c550
   * - the routed repair sizes tree buffers whose sinks see more than 72 ps at SS, buffers every output port that a cell other than a buffer drives, and repairs slew and load at the extracted parasitics with a 40% margin
     - slice-7's clocks and electrical failures (below)
     - 6195512
   * - the slice's stitching puts a buffer between each segment's last flop and its scan_out port
     - electrical: 16 scan_out ports met logic with no buffer between
     - 6195512
   * - the tree stage sizes tree buffers for clock-pin slew as the routed repair does
     - the same clock-pin slew, found before routing
     - b052927
   * - synthesis maps register arrays to flops word by word before its own memory pass, and names every flop after its single-bit net
     - rtl: 1,911 registers of the RTL without a partner in the netlist
     - 1545a24

Causes of slice-7's failures
----------------------------

The sign-off run of the third pass failed clocks, electrical and rtl on slice-7's final database. Each was read
again on that database with the flow's own timer and extracted parasitics.

Clock-pin slew. The check reads the 20,646 register clock pins, and the registers behind the split clock gate
copies see at most 48.1 ps at TT, so the 91 pins over 60 ps hang directly on leaf buffers of the tree. A leaf
(BUFx8) drives about 20 sinks, among them the copies' own clock pins, which load it more than registers do. The
worst pin in the flow's reading is a copy's, u_config.u_param_gate.u_cell_part11/CLK at 76.2 ps at TT on
clknet_leaf_265. The slews at SS read 1.31 to 1.56 times those at TT on the same pins. Tree buffers whose sinks see
more than 72 ps at SS now take the next size, at the tree stage and again in the routed repair.

Slew on the scan enables. net1474, driven by a long-wire buffer (BUFx16f) and loaded by 27 scan enable pins of gate
copies, reaches 387.7 ps at SS with the extracted parasitics, against 320 ps. Its global-route estimate had passed,
so the repair before routing did not see it. The 16 scan_out ports had lost the port buffers that global placement
gives every output, because the stitching joins each port to the last flop of its segment in place of a tie cell.

Registers without a partner. The rtl check names the registers of a delay line (svc_delay, an unpacked array of
DEPTH words) stages[i][j]. In the synthesized netlist the same 342 flops of u_wall_base_delay were named
stages[0][0] to stages[0][303] and stages[1][0] to stages[1][37]: the memory pass of synthesis merges the write
ports of the array into one wide port and names the flops after it, so only the first word's flops keep the
RTL's names. The same holds for every delay line, for u_cache.u_lines.use_count and the other register arrays, and
the use_count registers that differ are fed by such unpartnered registers. Synthesis now maps register arrays to
flops word by word before its memory pass, after which the netlist names the flops stages[0][0] to stages[7][37]
like the RTL. That synthesis gives 139,502 cells against 138,066, with the same 20,646 flops.

Top
---

Top-8's detailed route was run again from its global-route database at ten threads, now ending after its 36th
pass. It repeated the third pass's run pass for pass (11,346 violations after the first pass, 3,047 after the
second) and ended with 3 violations after 3 h 34 min, peak 14.7 GB:

::

    violation type: Metal Spacing
        srcs: inst:u_grid_copy.gen_grid\[1\].u_grid.u_macro net:u_grid_copy.gen_grid\[0\].u_grid.read_data\[0\]
        bbox = (9.4160, 171.8400) - (9.4400, 171.8880) on Layer M4
    violation type: Metal Spacing
        srcs: net:VSS net:net6415
        bbox = (55.4250, 7.5430) - (55.4400, 7.5770) on Layer M3
    violation type: Short
        srcs: net:net402 net:VDD
        bbox = (55.5270, 6.7330) - (55.5300, 6.7670) on Layer M3

The first is the fault that slice-6 had between its cache banks: the two grid copy macros in the west region are
stacked without a gap, and the wire to read_data[0] at the foot of the upper one passes too close to its
blockage. The other two lie at the west edge of the corridor blockage in the south-west corner. From the 4th to
the 17th pass each pass took 4 to 11 minutes with its time spent almost wholly in one worker (CPU time equal to
elapsed time), so the route's length comes from a few crowded regions rather than from its 24,019 nets.

The final database was made from the detailed route without the routed repair, against slice-7's final views (its
own latency 307.3 ps at SS, against the 346.8 ps of the tree-stage views that top-8's tree was balanced to). With
the flow's own extraction it reads -256.3 ps setup (42 endpoints, TNS -1,104.0 ps) and -19.0 ps hold:

.. list-table::
   :header-rows: 1

   * - check
     - worst endpoints
   * - setup
     - cmd_tready -256.3 ps from cmd_tdata, as after the tree; u_write_engine.address_inflight[2] -86.2 ps, u_fill_engine.address_inflight[2] -74.9 ps, u_command_parser.clock_gate_0/ENA -69.1 ps, u_slice0/request_ready -60.9 ps
   * - hold
     - u_stage3.request_out_data[30] -19.0 ps and about 20 more flit registers of the channel stages, fed from the slices' request_data outputs

The hold misses follow from the slice's lower latency in its routed views: the slices' outputs now leave about 40 ps
earlier than the tree was balanced for, so the channel stages that take them miss hold. The project's target check
on the same databases reads the boundary skew between each slice's port registers and the channel stage at its
mouth at 106.6 to 128.8 ps at SS (61.6 to 81.0 ps at FF) against 30 ps. Most of it lies inside the slices: the 251
port registers of slice 0 see the clock from 844.6 to 917.5 ps, a spread of 73 ps before the channel stages
(926.8 to 951.6 ps) are counted.

Sign-off of the top
-------------------

`signoff run signoff/svc_top.toml -j 8` (signoff 1.6d) was run on top-8's final database and GDS in a copy of the
checkout at 4d02e6f, with slice-7's final views, GDS and netlist as the slice macro. It is the first sign-off run
of a routed top. The checks reported so far:

::

    PASS  size         2 of 2 items passed, 80 s
    FAIL  structure    3 of 7 items passed, 111 s
        fail latch: 64 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
        fail constant_output: 8 constant outputs not listed under [[allow]] what = "constant_output": m_axi_araddr[0], ...
        fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": range_tdata[16], ...
        fail listed: 1 [[allow]] names that match no finding: latch lockup_*
    PASS  design       14 of 14 items passed, 115 s
    FAIL  crossings    2 of 4 items passed, 547 s
        fail unlisted/func: 221 crossings with no [[crossing]] entry: ...
        fail unlisted/capture: 282 crossings with no [[crossing]] entry: ...
    PASS  bench        16 of 16 items passed, 558 s
    PASS  placement    4 of 4 items passed, 579 s
    FAIL  equiv        5 of 6 items passed, 665 s
        fail macros: 64 of 994 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0], ...
    PASS  parasitics   3 of 3 items passed, 778 s
    FAIL  electrical   10 of 19 items passed, 779 s
        fail slew/func/SS: 37 pins over; worst u_stage3.cell_577/Y 0.4033 ns (at most 0.32), ...
    OPEN  slack        39 of 54 items passed, 785 s
        fail setup/func/SS: -0.2629 ns (at least 0), cmd_tdata[62] to u_command_parser.cmd_tready$_SDFF_PN0_/D; 48 of 8203 endpoints miss
        fail hold/func/FF: -0.010075 ns (at least 0), u_slice0/request_data[30] to u_stage0.request_out_data[30]$_DFF_P_/D; 52 of 8242 endpoints miss
        fail output_setup/shift/SS: -0.3866 ns (at least 0), u_slice3/scan_out[9] to scan_out[57]; 32 of 278 endpoints miss
        fail hold/shift/SS: -0.60767 ns (at least 0), scan_in[2] to u_range_ingress.u_fifo.memory[3][13]$_DFFE_PP_/SI; 538 of 8340 endpoints miss
    PASS  corners      14 of 14 items passed, 790 s
    PASS  grid         7 of 7 items passed, 796 s
    PASS  coverage     3 of 3 items passed, 869 s
    PASS  gatesim      24 of 24 items passed, 891 s
    PASS  power        4 of 4 items passed, 926 s
    FAIL  macros       14 of 15 items passed, 997 s
        fail lef/svc_slice: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...

Later checks:

::

    FAIL  constrained  24 of 26 items passed, 2062 s
        fail crossings/func: clk_core to clk_range: no bound on the paths to u_range_ingress.u_fifo.memory[0][7]$_DFFE_PP_/SI, ...
    FAIL  clocks       18 of 21 items passed, 2132 s
        fail slew/func/TT: 155.85 ps (at most 60), scan_lockup_24/CLK; 257 of 3767 pins over
    PASS  exceptions   3 of 3 items passed, 2138 s
    PASS  sdc          33 of 33 items passed, 2225 s
    FAIL  ir           0 of 2 items passed, 2230 s
        fail drop/VSS: 5.2084 % (at most 1.8), 36.5 mV at u_slice2 (632.826, 111.753)
        error drop/VDD: power.sources: ['M9', 975.0, 19.0] lies on no wire of VDD
    OPEN  routing      4 of 8 items passed, 2420 s
        fail shorts: 1 shorts: VDD to net402 on M3 at 55.529 6.750 um
    FAIL  rtl          3 of 6 items passed, 2638 s
        fail outputs: 1 of 222 outputs differ from the RTL: range_tready
        fail registers: 274 of 3645 registers' next states differ from the RTL: u_credit_merge.credit_valid, ...
        fail macros: 72 of 994 macro inputs differ from the RTL: u_slice0/scan_in[13], ...
        note: 59 registers of the RTL have no partner: u_credit_merge.write_pending[0][2], ...
    PASS  mutants      2 of 2 items passed, 2640 s
    FAIL  lvs          6 of 7 items passed, 2932 s
        fail shorts: 1 shorts: VDD to net402

The run ended after 2 h 11 min:

::

    PASS  drc          3 of 3 items passed, 7844 s
    FAIL  levels       0 of 1 items passed, 0 s
        fail svc_slice: /var/cache/svc-scratch/so_slice/report.json says FAIL
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for svc_top: run once with --record, and commit it
    SIGNOFF FAIL svc_top (not signed off): 15 passed; failed: equiv, rtl, structure, crossings, macros, ir, lvs, clocks, electrical, constrained, levels, record; open: routing, slack; not applicable: lock, frozen, antenna, rebuilt, faults

The drc check passes the merged GDS, whose 427 windows it read in 2 h 11 min at eight jobs. The router's short is
still a short in lvs. The levels check fails because the slice's own run says FAIL.

The rtl check fails the top as it failed the slice: among the registers without a partner are the stages of the
synchronizers (svc_sync keeps them in an unpacked array), which the synthesis of 1545a24 now names as the RTL
does. Top-8 was synthesized before that. The router's short at the corridor is the one short that LVS finds. The
exceptions check notes the setup false paths on the scan pins as needing the project's own proof, which the
project does not have yet (signoff/pending scan-false-paths).

Three of the failures were in the top's configuration, which had never met a routed top. The lockup latches were
allowed under a pattern (lockup_*) that their names (scan_lockup_*) do not match; the low four bits of the AXI
addresses are constant because every transaction is one aligned 16-byte beat; bits 23:16 of a range sample are
reserved; and no crossing was listed. The configuration now lists them (7932248), and `signoff run --only
structure,crossings` on the same database passes both checks (7 of 7 and 10 of 10 items). The request of each
side of the range FIFO's reset handshake is a decode of a two-bit state into its synchronizer, which the check's
synchroniser scheme does not accept; it is listed as scheme other with the reason that the decode cannot glitch.

The slice's LEF differs from the one the top was built with because top-8 used the abstract of slice-7's tree
stage. The electrical misses are long nets in the channel stages and a group gate's enable. The shift-mode misses
are new to this pass: hold from the scan inputs into the range domain's registers, which shift on the top group
clock through the range clock multiplexer, a path that the flow's SDC times on clk_range only, and setup from the
eastern slices' scan outputs to the ports on the west edge.

Routed repair of slice-7
------------------------

The routed repair (flow/eco.tcl at 6195512) was started on slice-7's detailed route beside the top's detailed
route, at four threads. Before routing it logged:

::

    eco: before, setup -21.6 ps, hold -10.9 ps
    eco: 16 output ports without a buffer, 69 slew violations
    eco: round 1, 53 tree buffers resized for clock-pin slew
    eco: round 2, 6 tree buffers resized for clock-pin slew
    [INFO RSZ-0034] Found 232 slew violations.
    [INFO RSZ-0038] Inserted 386 buffers in 184 nets.
    eco: 0 slew violations after repair
    eco: after setup sizing, setup 0.1 ps
    [INFO RSZ-0032] Inserted 1773 hold buffers.
    eco: 4555 nets on changed cells, 2380 of them still had wires

At no slew margin the repair found only 6 of the 69 violations, because it judges nets by its own estimate, and
42 remained. With a margin of 40% (the run above) none remained. The slew repair cost setup (-39.3 ps), which the
sizing then recovered. Hold repair counts against the 10 ps hold margin, so 1,900 endpoints took 1,773 buffers
(+0.5% of area).

Its detailed route rose to 31 GB in its first pass, and with the top's route (13.7 GB) beside it the machine's
memory watch stopped it at 1.0 GB free. It was started again once the top's route had ended, beside the top's
sign-off run.

Top with registered inputs
--------------------------

The RTL change of d1a03a6 registers every command and AXI input of the top (DR-12). The bench passes with 427
pixels per 1000 cycles, the command port now takes at most two words in three cycles, and the unit benches of the
top's control logic, which no longer built (a far_radius pin that the parser had lost), follow the parser's ports
and rate. Top-9 was built from it through the tree stage against slice-7's final views:

.. list-table::
   :header-rows: 1

   * - run after the tree, func SS
     - setup
     - hold
     - TNS
   * - top-8 (d06a58d, slice-7 tree views)
     - -234.6 ps, cmd_tdata[62] to cmd_tready
     - +6.5 ps
     - -564.1 ps
   * - registered inputs only
     - -119.3 ps, u_stage0.request_out_slice[1] to u_write_engine.pending_beats[6]
     - +5.3 ps
     - -450.2 ps
   * - and the write engine's completion registered
     - -178.8 ps, u_reset_control mouth 3 stage to u_slice3/core_rst_n
     - +7.9 ps
     - -378.0 ps
   * - and the mouth reset stages held at their mouths (top-9)
     - -178.2 ps, header_y[10] to u_write_engine.stage1_partial[2][15]
     - +6.1 ps
     - -823.1 ps

The input ports no longer limit the top. With the write engine's counters updated from a registered completion,
their paths passed by 290 ps or more. The reset stages at the slice mouths were meant to be held in the channel
under their slice, but the floorplan's glob never matched their escaped names, so mouth 3's stages had been placed
700 um away at the west end; the floorplan now finds them by substring (c690b6a). What remains in top-9 is a
spread of 14 endpoints: the write engine's address multiply from header_y (mostly wire, -42.7 to -178.2 ps, +3.7
ps in the earlier run, so it moves with placement), two clock gate enables behind m_axi_wready and m_axi_awready
(-34.0 and -13.6 ps), and three fill engine and command parser endpoints within 12 ps.

Slice-8 to global route
-----------------------

The slice was built again through global route from the synthesis of 1545a24 with the flow of 4d02e6f, to try the
new steps before the next full build. The scan outputs now leave through their buffers, and the tree stage sized
40 tree buffers for clock-pin slew.

.. list-table::
   :header-rows: 1

   * - stage
     - slice-7
     - slice-8
   * - synthesis
     - 138,066 cells
     - 139,502 cells
   * - placed, func SS
     - -2.4 ps
     - -0.1 ps (140,931 cells)
   * - clock tree, mean latency SS / FF
     - 346.8 / 203.8 ps
     - 342.9 / 202.3 ps
   * - hold buffers after the tree
     - 8,438
     - 7,534
   * - after the tree, setup / hold
     - -24.8 / +8.0 ps, TNS -175.3 ps
     - -24.6 / +6.4 ps, TNS -757.2 ps
   * - after global-route repair
     - -7.1 / -2.5 ps, TNS -149.9 ps
     - -11.7 / -6.6 ps, TNS -82.6 ps

Slice-8 was not routed in this pass, and the clock arrival at its port registers was not measured. Its tree builds no balance of the port registers of its own, so their spread is expected to stay near slice-7's.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - tests/checks/targets.tcl on top-8's final database
     - SLVT 0.4% of cells (82 of 23,369), hold buffers 7.55% of cell area (3,464), channels 1.84 to 2.27 um between the slices, 1.73 um east and 11.88 um south, all within 12 um; boundary skew 106.6 to 128.8 ps at SS and 59.1 to 81.0 ps at FF against 30 ps (fails)
   * - tests/checks/floorplan.tcl on top-8's final database
     - passes: pins on their edges and layers, grid macros facing east, M7 as the highest signal layer, channel widths, 64 complete chains of 1,347 to 1,349 flops (0.15%), 64 lockup latches, no chain ending on a synchronizer
   * - tests/ir/run.sh svc_top on top-8's final database
     - each slice's slot drops VDD by 3.967 to 4.855% and VSS by 3.908 to 5.042% against 2.25% (fails), worst VDD in slice 1's slot and VSS in slice 2's, at the slice whose slot it is (runs/svc_top_shift_VDD.png, runs/svc_top_shift_VSS.png); the top's own slot drops 1.236% and 2.103% (passes)
   * - tests/scan/shift.py on the third pass's stitched netlists (top-7 and slice-7)
     - passes with the flow's chain map (258,904 bits of all 64 chains); fails with chain 17's output polarity flipped (SCAN FAIL, 1,349 bits) and with two neighbouring cells of chain 40 swapped (SCAN FAIL, 2 bits at positions 99 and 100). Each run took 44 to 50 minutes at three compile jobs, with a peak of 6.2 GB in one process

The first shift IR run on the top stopped on a feed point that lies on no VDD wire: the configuration's VDD bump
array ran to x = 975 um, past the die's east edge at 969.516 um. The sign-off run stopped on the same point for
VDD. The column was left out of power.sources (02c99fc), and the figures above are from the run after that.

Not done in this pass
---------------------

The routed repair of slice-7 did not finish. Its detailed route needs about 31 GB, and it was stopped twice, first by
the memory watch beside the top's detailed route and then by hand beside the top's sign-off run, whose checks
were given the memory. Slice-7 therefore has no final database with the repair, and its sign-off figures remain
those of the third pass. No sign-off run was recorded with --record, because both layouts are older than the RTL
and the flow at the end of this pass.

The top was not rebuilt against the routed slice's views, so its tree is still balanced to the tree-stage latency
of slice-7, and its 3 detailed-route violations were not repaired. The shift simulation and flat timing were not
run on this pass's final netlists. The hand-off views of both levels and `make signoff` as a whole were not run.
The slice's functional IR drop and its shift drop in the channel between the cache bank columns were traced to the
cells there but no change to the grid was tried.

The CI command `.ci/run`, run with an empty HOME in a fresh copy of the checkout, passed at c690b6a in 1,792 s and
at 667b7f6 in 1,973 s, both times beside other runs of this pass.
