Fifth pass
==========

This pass routed slice-8, whose synthesis keeps the RTL's register names and whose tree sizes its buffers for
clock-pin slew, and changed the top's scan stitching, shift constraints, tree and power grid and its RTL for the
causes found in top-8's sign-off run. The top was judged at global route only. No layout of this pass has a final
database, a GDS or a sign-off run yet.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - commit
   * - a lockup latch at each change of clock branch inside a top segment, the branch's flops kept together, the range flops behind the core flops of the westmost segments
     - shift hold -607.7 ps from scan_in into the range FIFO and three unbounded scan links into clk_range (top-8 sign-off), -391 ps hold at channel-stage scan inputs before repair (top-9)
     - 425ade0, 40457be
   * - shift ports timed against the group clock that shifts their flops, shift_range on the range clock multiplexer's output
     - shift output setup -386.6 ps and port-to-D hold misses, all against the phase counter's clock
     - 425ade0
   * - M8 and M9 as a 10 um mesh
     - functional drop 5.21% on VSS against 1.8%; sign-off reads M8 and M9 at 0.401 ohm a square, as M7
     - 425ade0
   * - 2.16 um between the grid copy macros
     - top-8's M4 spacing violation at their abutment
     - 425ade0
   * - clock nets with slow sinks split after the tree, tree buffers sized to 62 ps at SS
     - 182.7 ps at the west gate's clock pin and 114 ps at a channel leaf on top-10 (SS, estimate)
     - 40457be
   * - write engine products in two stages, fill engine stage 2 adds two products, no clock gates on the AXI output registers
     - top-9 setup -178.2 ps after its tree (DR-13 to DR-15)
     - 66075b6
   * - bench reads answered after 24 cycles outside workload and misses, three new views
     - bench time 62.5 to 66.4 s in CI and four mutant survivors
     - cc3f26d

Results
-------

Slice-8's detailed route ended with no violations after 1 h 54 min at ten threads (peak 34.0 GB). A first
attempt was stopped by the kernel's out-of-memory killer at 33 GB while a mutants run and simulator builds shared
the machine. The routed repair read setup -30.3 ps and hold -4.5 ps at the extracted parasitics, found no bare
output port and 94 slew violations, cleared all of them, and brought setup to -12.1 ps by sizing. It rerouted 4,267
nets and had not finished when this record was written.

.. list-table::
   :header-rows: 1

   * - run
     - after the tree, setup / hold (ps)
     - hold buffers
     - global route, setup / TNS / hold (ps)
     - worst clock-pin slew, SS estimate
   * - top-9
     - -178.2 / +6.1
     - 3,211
     - not run
     - 115.2 ps
   * - top-10
     - -11.1 / +5.5
     - 3,251
     - -67.5 / -230.4 / +6.2
     - 182.7 ps
   * - top-11
     - 0.0 / +7.2
     - 3,408
     - -63.6 / -215.9 / +7.6
     - 70.1 ps
   * - top-12
     - -50.9 / +3.4
     - 3,565
     - -99.5 / -3,330.5 / +6.9
     - not read

All global routes had no overflow. The top's global route has no setup repair (the top's setup file gives the
reason), so its slack there is the tree stage's after the routed estimate. Top-12, the first to carry the RTL of
66075b6 with the new flow, reads worse than top-11 at both stages, although top-9r (the same RTL on the flow of
fbe8aa3) met setup after its tree. Its paths have not been read yet.

The new stitching gives 76 lockup latches (one ahead of each slice segment and 12 inside top segments) and chains
of 1,351 to 1,352 flops (0.07%). tests/checks/floorplan.tcl now wants a latch at each change of clock branch: it
fails top-8's final database and passes top-10's stitched database and slice-7's final database. On top-8's final
database the new shift SDC removes the shift output setup misses and every port-to-D hold miss; the remaining
shift hold misses, down to -93.5 ps, are the core-to-range scan links that the new stitching replaces.

tests/ir/run.sh, shift slot of slice 2 only, on placed databases: top-9's grid (straps under the bumps) drops VSS
5.039%; top-10's mesh drops VDD 2.430% and VSS 2.816%, against 2.25%.

Not run
-------

The slice's final database, GDS, views and sign-off run; any top route; flat timing and the shift simulation on
this pass's netlists. Flat timing on slice-7's and top-8's final netlists was started and stopped after its first
session (shift, SS: setup -397.3 ps, hold -607.7 ps, as sign-off read them), because two sessions of 8.6 GB beside
the slice's route risked its memory. The top's mutants have not been run on 66075b6 with the bench of cc3f26d.
