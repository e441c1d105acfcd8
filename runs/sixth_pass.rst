Sixth pass
==========

This pass changed the top's clock splits, hold repair and global-route repair for the causes found in top-12 and
top-13, took the lockup latches' data inputs out of the setup check at speed, and moved the request bus's slot
decision to a register at each slice's mouth (DR-16). The routed repair of slice-8 was stopped in its detailed
route when its machine was replaced, and its databases went with it, so the slice was built again from the
committed files (slice-9).

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - commit
   * - the shift_range clock listed under [[timing.clock]] of the top's sign-off configuration, with the uncertainty of its SDC
     - CI at 1dda239 failed only in the top's early run: "uncertainty/shift: shift_range: no [[timing.clock]] gives uncertainty_ns"
     - d316680
   * - clock nets split after the tree only where a register leaf net has more than one sink; hold repair in the top within setup slack (the slice keeps -allow_setup_violations)
     - top-12 read 1,852 hold endpoints down to -147.9 ps after its tree, and hold repair that was allowed to break setup put four buffers on m_axi_arready's stem
     - 2d1face
   * - no setup check at speed into the lockup latches' data inputs (constraints/svc_top.speed.sdc), and a floorplan check that scan inputs and lockup latches feed only scan inputs and scan outputs
     - top-13's worst path at global route (-74.5 ps) was a scan link in func mode, u_fill_engine.address_queue[6][6] to scan_lockup_49 at slice 3's mouth through 16 wire buffers; a scan link carries data only in shift
     - 2d1face
   * - the routed repair reads the pin of a DRT-1231 stop from its own log, destroys that net's wires too and routes again
     - slice-8's routed repair stopped at DRT-1231 (u_secant_loop.pixels[1][31]/SE) after 1 h 25 min, on a net that it had not touched
     - 2d1face
   * - setup repair at the top's global route, with a second full route when the incremental router stops
     - top-13b read -49.4 ps, TNS -255.9 ps at global route with no setup repair there, after meeting setup within 0.5 ps after its tree
     - bcdd7ac
   * - the rebase run's second view writes output rows 264 to 9,367
     - a mutant of the write engine's row product survived, because no committed view reached the upper digits of the product
     - e0e21d4
   * - each channel stage registers the flit from the east before it meets the slice's flit, and request_ready comes from that register (DR-16)
     - top-13b: u_stage2.request_out_valid missed setup at u_slice1/request_ready by 49.4 ps at global route, across one slice width and through one gate into 305.8 ps of setup inside the slice's view
     - 817b083
   * - each mouth's reset starts at a feed stage, a copy of the root on the mouth's clock that the floorplan leaves free; the port gate is a unit with its own copy of the root; the engines' AXI valids are their output registers alone (DR-17)
     - top-14: the root missed setup at slice 3's mouth stage by 59.1 ps, and m_axi_arvalid, awvalid and wvalid by 53.3, 44.8 and 30.0 ps, at global route
     - 0e01aab
   * - the bench checks that the core ports are closed in every cycle after an edge that a core reset covers
     - the mutant u_port_gate.open stuck at 1 survived the top's mutants on 0e01aab (27 of 30, 19 of 20)
     - 95a8da7

Results
-------

Top-12 to top-13c are of the RTL of 66075b6 against slice-7's final views; every global route had no overflow.

.. list-table::
   :header-rows: 1

   * - run
     - after the tree, setup / hold (ps)
     - hold buffers
     - global route, setup / TNS / hold (ps)
     - worst path at global route
   * - top-13
     - -0.5 / +3.4
     - 3,390
     - -74.5 / -330.4 / +1.3
     - scan link into scan_lockup_49 in func mode
   * - top-13b
     - -0.5 / +3.4
     - 3,390
     - -49.4 / -255.9 / +1.3
     - u_stage2.request_out_valid to u_slice1/request_ready; then core_reset_n to m_axi_wvalid (-31.2), awvalid (-26.1) and arvalid (-21.9), u_stage1 to u_slice0 (-27.3) and m_axi_arready (-24.8)
   * - top-13c
     - -0.5 / +3.4
     - 3,390
     - -19.5 / -49.8 / +1.3
     - not kept: the database went with the machine

Top-12's hold misses came from the port budgets' minimum of zero against a tree of about 1,000 ps at 5% OCV,
which no reconvergence credit returns against the reference pin. Top-13's west gate sits 706.6 ps down the tree.
The paths from core_reset_n to the AXI valid outputs pass the root register's fanout tree and two AND gates (the
write and fill engines' own reset gate and the top's port gate); they have no RTL change in this pass, because
each engine's unit bench holds that its outputs are quiet in the reset cycle itself.

Top-14 and top-15 are the first tops against slice-9's views, written from slice-9's tree stage (slice latency
341.4 ps at SS against 307.3 ps for slice-7's final views), and the first with a registered request slot. Both
global routes had no overflow.

.. list-table::
   :header-rows: 1

   * - run
     - after the tree, setup / TNS / hold (ps)
     - hold buffers
     - global route, setup / TNS / hold (ps)
     - worst paths at global route
   * - top-14 (817b083)
     - -13.2 / -13.7 / +8.1
     - 2,938
     - -26.6 / -64.5 / -6.0
     - read again with the routed estimate: the root to u_reset_control.gen_mouth[3].mouth_stage_n -59.1 (about 800 um through eight wire buffers), m_axi_arvalid -53.3, awvalid -44.8, wvalid -30.0 (the root's fanout tree, the engine's reset gate and the top's port gate), bready -5.9; u_slice3/request_ready +8.0
   * - top-15 (0e01aab)
     - -12.9 / -51.1 / -2.0
     - 3,603
     - -3.6 / -4.5 / +5.9
     - read again with the routed estimate: u_command_parser.data[31] -0.7 (TNS -0.7), hold +6.1

svc_top_place_5.png shows top-15 at global route, drawn by flow/image.tcl and flow/image.py from its database
without the M9 mesh: the west region with the grid copy and write buffer macros, the corridor left empty at the
channel's entrance, the four slices and the channel under them.

.. image:: svc_top_place_5.png

The registered request slot removed the request_ready miss of top-13b (u_slice3/request_ready +8.0 ps on top-14).
Top-14's misses were the reset's distance to slice 3's mouth and the port gate's place at the end of the root's
fanout tree, which 0e01aab mends (DR-17). In both runs the flow's own report also lists the phase counter to the
top mouth gates' enables (top-14 -49.3 ps at slice 3's mouth): the flow leaves scan_en free, so that OpenSTA
clocks the group gates' registers at all, while every sign-off mode holds scan_en and the enables are constant in
func and capture. The flow's repair still spends wire buffers on these paths.

Slice-9 is slice-8's RTL and floorplan built again from a clean checkout at bcdd7ac: synthesis to detailed
routing took 1 h 50 min, the detailed route 1 h 07 min at ten threads with no violations (peak 33.8 GB). Its
routed repair read setup -23.6 ps and hold -6.7 ps at the extracted parasitics, cleared 87 slew violations (353
buffers), brought setup to -2.7 ps by sizing and inserted 1,663 hold buffers. Its detailed route then stopped on
pin access (DRT-1231) in three rounds in a row, each during the second pass, on the scan input or scan enable of
an unchanged flop: u_projector.side_read[1], u_secant_loop.pixels[6][23], then u_ray_gen.tile_start[0][28] and
u_secant_loop.full_z[29]. With 98b1b13 the nets of every cell in the same row within 0.3 um of a changed cell
were rerouted as well (11,990 nets), and the route stopped again on u_secant_loop.pixels[6][23]/SI: the pin has
no access point however its nets are routed, so the cause is the placement beside it. From 868b1a3 (with the fix
of cf8e52a) the repair legalizes its new and resized cells with one free site on each side (2,201 cells, at most
8.4 um moved), and that run was in detailed routing when this record was written.

Slice-9's final database without the routed repair
--------------------------------------------------

So that slice-9's layout could be judged at all, its detailed route was taken as the repaired database in a copy
of the checkout at d04e441 (outside the project's folder), and flow/final.tcl and flow/gds.py were run there on
their own. The final stage read setup -23.6 ps (TNS -139.5 ps) and hold -6.7 ps at the extracted parasitics,
the figures that the routed repair started from. On that database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - tests/checks/targets.tcl
     - utilization 57.8% against 54 +- 2% (fails), SLVT 2.0% of cells, hold buffers 2.57% of cell area
   * - tests/checks/floorplan.tcl
     - 7 items pass, utilization fails; chains pass, with 16 scan inputs and lockup latches feeding only scan inputs and scan outputs
   * - tests/ir/run.sh (shift)
     - VDD 0.361%, VSS 0.353% against 0.75% (passes; slice-7 read 0.876% and 0.915%)
   * - signoff run --only size, structure, rtl and the timing checks (signoff 1.6d, -j 8)
     - SIGNOFF FAIL with 6 checks passed (structure, macros, parasitics, corners, power 63.74 mW at TT on the workload, routing with no open, short or rule violation); ir and clocks failed only on their pending rows, since nothing under them fails any more: functional static drop VSS 0.530% and VDD 0.557% against 0.6% (slice-7 1.223% and 1.112%), clock-pin slew 58.5 ps at TT against 60 ps (slice-7 67.85 ps), port register skew 39.2 ps at SS against 50 ps; open: size (129,880 cells against 78,000), rtl (4 of 6: 24 of 21,215 registers differ from the RTL, 90 RTL registers without a partner, 6 of 434 macro inputs undecided; slice-7 had 1,938 failing registers), slack (setup -23.6 ps on 16 endpoints, hold -4.5 ps at FF on 5) and electrical (87 pins over 320 ps at SS, the scan enables of the cache's clock gate copies at 444.3 ps); antenna not applicable. The other checks were left out of this run

svc_slice_route.png, the README's picture, now shows this database (cells, macros and the M5 and M6 straps),
drawn by flow/image.tcl and flow/image.py.

Not run
-------

Slice-8's routed repair was restarted with the DRT-1231 handling and had reached its second pass of detailed
routing (3,055 violations at 40%) when the machine was replaced; neither it nor the top's route of top-13c ran to
the end, and none of their databases is left. In this pass no level has a final database of its current RTL and
flow: slice-9's routed repair had not finished, so it has no final database, GDS, views or sign-off run, and no
top of the RTL of 0e01aab is routed. Flat timing, the shift simulation and make signoff as a whole were not run.
