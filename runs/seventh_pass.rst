Seventh pass
============

This pass judged slice-9 in a complete sign-off run, built the top against slice-9's routed views and started its
detailed route, ran the shift simulation on the netlists of both levels, and split the routed repair into a
placement stage and a detailed route from the guides. The repair then ended on slice-9 for the first time (slice-9r),
whose complete sign-off run was recorded in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - commit
   * - the routed repair is two stages: eco-place (repair, legalization, every signal and clock wire destroyed, incremental global route, saved as 5_eco_place) and eco (detailed route from the guides)
     - rerouting only the nets on changed cells stopped with DRT-1231 in the second or third pass on slice-8 and slice-9 in every attempt, each time on the scan input of a flop that the repair had not touched
     - ef5a220
   * - the misses case gains a lone-slice view in which only slice 2 reads, with read and write data held at its start and then one write beat in every 17 cycles
     - the blend packer's send_data inverted in the row transfer condition (mutant 103 of svc_slice) survived, because no run held a beat's first data flit while a full row waited behind it
     - 9d4197d

Slice-9 in a complete sign-off run
----------------------------------

Slice-9's final database written from its detailed route without the routed repair (the sixth pass) was judged by
``signoff run signoff/svc_slice.toml -j 4`` (signoff 1.6d) in a copy of the checkout at 6f8d66c, outside the
project's folder, beside the top's detailed route. It took 85 minutes:

::

    OPEN  size         1 of 2 items passed, 54 s
    PASS  lvs          7 of 7 items passed, 606 s
    OPEN  electrical   10 of 19 items passed, 2561 s
    OPEN  slack        49 of 54 items passed, 2573 s
    PASS  ir           2 of 2 items passed, 3718 s
    PASS  clocks       15 of 15 items passed, 3936 s
    PASS  gatesim      24 of 24 items passed, 3939 s
    OPEN  rtl          4 of 6 items passed, 4214 s
    PASS  routing      6 of 6 items passed, 4628 s
    PASS  drc          3 of 3 items passed, 4684 s
    PASS  mutants      2 of 2 items passed, 5093 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL svc_slice (not signed off): 22 passed; failed: record; open: size, rtl, slack, electrical;
      not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The 22 checks that pass include structure, design, grid, placement, coverage, equiv, bench, crossings,
parasitics, corners, macros, power (63.74 mW), exceptions, constrained and sdc. Lock reads nothing in a copy outside
the project's folder. Slack (setup -23.6 ps on 16 endpoints, hold -4.5 ps at FF on 5) and electrical (87 pins over
320 ps at SS) are the figures that the routed repair starts from. The record check fails because runs/signoff.csv
does not exist.

The rtl check reads 1,129 of 21,039 registers against the RTL (1 differing, 1,128 unmatched, 113 undecided), 314
registers of the RTL without a partner and 1 undecided macro input. The subset run of the sixth pass, on the same
database, RTL and configuration, read 24 differing registers, 90 without a partner and 6 undecided macro inputs.
The complete run's list of points names registers such as u_cache.u_lines.use_count[17][0] both as only in the RTL
and as only in the final netlist, so the two runs pair registers differently. The cause was not traced.

Top-16
------

Top-16 is the RTL of 0e01aab (unchanged at 6f8d66c) built against slice-9's final views, written from its final
database without the routed repair, one corner a session (slice latency 304.9 ps at SS and 176.8 ps at FF). Synthesis
gave 16,341 cells. It placed at +12.4 ps, read -15.4 ps setup (TNS -150.7 ps) and +4.8 ps hold after its tree with
3,691 hold buffers, and -14.1 ps setup (TNS -90.9 ps) and +0.7 ps hold at global route with no overflow. Its repaired
database routed globally again reads -38.8 ps at u_test_control.u_gate_top_mouth3 (the phase counter into a top
mouth gate's enable, which every sign-off mode holds constant) and -14.0 ps at u_command_parser.data[28] from
cmd_tdata[28], whose path carries ten hold buffers.

Its detailed route at ten threads was stopped by hand in its 19th pass, after 2 h 45 min. The passes had come down
from 11,798 violations to 255 after the 16th, rose to 1,566 in the 17th and stood at 741 after the 18th, which took
36 minutes with one worker busy (processor time equal to elapsed time). At that rate the 36 passes could not end in
this pass.

The hot spot was found in the global-route database. In bins of 5 um, the cells fill 93% and 97% of the two bins at
x = 45 to 55 um, y = 5 to 10 um, with about 1,000 pins each, at the west edge of the corridor and over the AXI
pins on the south edge. The area from x = 40 um to the corridor's edge at 58.08 um and y below 16 um holds 1,861
cells, of which 1,090 are hold buffers, 119 input and 156 output buffers and 345 cells of the fill engine; the top
holds 4,153 hold buffers in all. The hold buffers sit on the AXI and command inputs, and the clock tree puts them there. The port budgets count from
the clock pin nearest the mean arrival of the top's registers at both corners, which is scan_lockup_42/CLK at slice
3's mouth, at the far end of the trunk. The west region's registers hang on the top west gate behind chains
of balancing buffers. At SS the reference pin's clock arrives at 1,057.3 ps and u_command_parser.data[28]'s at 948.0
ps, but at FF they arrive at 614.7 ps and 720.1 ps, because the trunk's delay is mostly wire, which one set of RC
rules gives both corners, while the balancing buffers are cells, whose delay changes far more between the corners. So at FF
the zero minimum of the input budget arrives 105 ps before the register's clock, the hold repair adds ten buffers
(120 ps) to cmd_tdata[28], and at SS the same buffers cost the setup that misses by 14.0 ps:

::

    Startpoint: cmd_tdata[28] (input port clocked by clk_core)      Corner: fast, min
      614.7 ^ scan_lockup_42/CLK                                    reference pin
      616.4 v cmd_tdata[28] (in)
      764.5 v u_command_parser.data[28]$_DFF_P_/D                   after ten hold buffers
      720.1 ^ u_command_parser.data[28]$_DFF_P_/CLK
       29.5   slack (MET)

Top-8's last three violations stood at the same place (55.4, 7.5 um and 55.5, 6.7 um). The cure belongs to the
top's clock tree: the west region's registers need the same share of wire and cell delay as the mouths, so that
their arrival follows the reference pin at both corners; with that, the inputs need no hold chains, and the
corner's cells spread again. It was not tried in this pass.

Slice-9r: the routed repair, routed again from its guides
---------------------------------------------------------

Slice-9r is slice-9 (built at bcdd7ac) with the routed repair of ef5a220, run by make in the project's folder:
eco-place, eco, final, gds and views, at eight threads and twelve for the detailed route. The placement stage
repeated the sixth pass's repair in 8 minutes. Its detailed route from the guides, with all 151,220 nets' wires
destroyed, ended with no violations after 1 h 02 min (peak 34.4 GB) and did not stop on pin access:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 43,955
     - 6,920
     - 5,001
     - 162
     - 4
     - 1
     - 1
     - 0

.. list-table::
   :header-rows: 1

   * - figure
     - slice-9, detailed route
     - routed repair, before routing
     - slice-9r, final database
   * - setup at SS (flow's extraction)
     - -23.6 ps, TNS -139.5 ps
     - -2.7 ps (sizing)
     - -18.2 ps, TNS -86.7 ps
   * - hold at FF (flow's extraction)
     - -6.7 ps
     - met by 1,663 buffers
     - -14.4 ps
   * - data slew over the limit (sign-off)
     - 87 pins
     - 0 (353 buffers)
     - 0
   * - utilization (tests/checks/targets.tcl)
     - 57.8%
     -
     - 58.1% (fails 54 +- 2%)
   * - hold buffers, share of cell area
     - 2.57%
     -
     - 3.10% (9,380 buffers)
   * - SLVT cells
     - 2.0%
     -
     - 2.1%
   * - shift IR (tests/ir/run.sh)
     - VDD 0.361%, VSS 0.353%
     -
     - VDD 0.367%, VSS 0.348% (passes 0.75%)

The repair's gain was largely lost in the new route: every net was routed again, so the sizing made against the
old parasitics no longer fits them, and the hold buffers were sized against wires that changed. The sign-off
command's notes on closing report slack within 7 ps after such a route on a small block; on this slice the change was
15 ps of setup and 21 ps of hold. tests/checks/floorplan.tcl passes orientation, layers and all chain items (16
chains of 1,290 to 1,291 flops, 20,642 scan flops) and fails utilization. svc_slice_route.png, the README's
picture, now shows slice-9r.

.. image:: svc_slice_route.png

Slice-9r's complete sign-off run
--------------------------------

``signoff run signoff/svc_slice.toml -j 10 --record`` ran in the project's folder on slice-9r and took 52 minutes:

::

    FAIL  electrical   19 of 20 items passed, 1836 s
            fail pending/*: nothing fails under the pending row svc_slice:electrical: remove the row
    OPEN  slack        43 of 54 items passed, 1848 s
            fail setup/func/SS: -0.018184 ns, u_cache.lookup_pointer[3] to u_cache.check_tag[12]; 15 of 42785 endpoints miss
            fail hold/func/FF: -0.014619 ns, u_secant_loop.full_z[22] to u_config.diru_y[19]/SI; 54 of 42785 endpoints miss
    OPEN  rtl          4 of 6 items passed, 2049 s
    FAIL  clocks       12 of 15 items passed, 2720 s
            fail slew/func/TT: 75.191 ps (at most 60), u_projector.g_multiplier[5]...product[34]/CLK; 6 of 20642 pins over
    PASS  routing      6 of 6 items passed, 3105 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL svc_slice (not signed off): 22 passed; failed: clocks, electrical; open: size, rtl, slack

The electrical check passes every item, so its pending row was removed. The clock-pin slew fails on six pins,
because the repair sized the tree's buffers against the old route and then destroyed the clock nets' wires with the
others; it is listed (svc_slice:clocks). The rtl check reads 25 differing registers, 90 without a partner and 15
undecided macro inputs, as the sixth pass's subset run did, so the complete run in the copy stands alone with its
1,129. The run's figures are in runs/signoff.csv, which the command writes with --record.

Shift simulation
----------------

``tests/scan/shift.py`` ran on top-16's netlist, written from its global-route database, whose logic the detailed
route does not change, with slice-9's final netlist in each slice and the top's chain map:

::

    loaded 64 chains of 1357 to 1359 flops, 0 mismatches
    captured
    SCAN PASS: 64 chains, 260728 bits compared
    shift: compile 2700 s, run 13 s

The four-state check (tests/xcheck) passed on the RTL at 9d4197d and on top-16's synthesized netlist, in 84 s each.

Not run
-------

No top of the current RTL has a detailed route, so the top has no final database, GDS with the slices merged, views
or sign-off run in this pass, and flat timing of the strip (tests/flat/run.sh), the top's targets, floorplan and
shift IR checks and make signoff as a whole were not run. The shift simulation ran on top-16's global-route
netlist, not on a final one. Slice-9r's repair was not run a second time on its new route, and the top was not
built against slice-9r's views.
