Own checks on bad inputs
========================

Each script that ``make signoff`` runs besides the sign-off command was run once on a damaged copy of design
data from this pass, with the scripts of commit 66ecfde, which are the same at 63c1a89. The damaged copies and
logs were kept outside the repository. The floorplan check is covered in "Continuous integration", section
"Bad inputs".

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - printed
     - exit
     - good input
   * - ``tests/xcheck/run.sh``
     - the RTL with the reset of ``cmd_status`` taken out of ``svc_command_parser.sv``
     - ``short: FAIL: svc_xcheck_tb, 2997 unknown samples``, after ``X: cmd_status = ...Xx at 4.000 ns``
     - 1
     - unchanged RTL, both resets ``PASS: svc_xcheck_tb``, exit 0
   * - ``tests/checks/targets.tcl``
     - the slice's clock tree database with 45163 cells swapped to their SLVT masters
     - ``target slvt_cells_pct 31.6 <=25 FAIL``
     - 1
     - the same database undamaged gave ``slvt_cells_pct 1.6 <=25 PASS``, but exit 1 (see below)
   * - ``tests/ir/run.sh``
     - the slice's clock tree database held to a limit of 0.01% (``IR_LIMIT_PCT``)
     - ``slice VDD 6.378 0.911 0.01 clkbuf_leaf_316_clk_core (185.7600, 153.6300) FAIL: over 0.01%``
     - 1
     - not run, because the same solve already misses the slice's share of 0.75% (see below)
   * - ``tests/ir/signoff_maps.sh``
     - a VDD voltage file cut off in the middle of a row
     - ``map: cannot read .../ir/VDD.voltage.csv: could not convert string to float: ''``
     - 1
     - the voltage files of the shift solve above, in place of a sign-off run, gave both pictures, exit 0
   * - ``tests/scan/shift.py``
     - the top's chain map of this pass with chain 63 removed
     - ``shift: the map does not hold chains 0 to 63``
     - 1
     - not run
   * - ``tests/scan/shift.py``
     - the top's chain map of the third full pass with ``output_inverted`` of chain 17 set from 1 to 0
     - ``shift: 64 chains, 86284 flops, 32 SRAMs filled``, then no verdict, because the build was stopped after
       1231 s
     - 143
     - the undamaged map, stopped the same way after 911 s, exit 143
   * - ``tests/scan/shift.py``
     - the same map with positions 99 and 100 of chain 40 (``u_slice2/u_blend_pack.origin[3][23]`` and
       ``origin[1][23]``) swapped
     - ``shift: 64 chains, 86284 flops, 32 SRAMs filled``, then no verdict, because the build was stopped after
       901 s
     - 143
     - as above
   * - ``tests/flat/run.sh``
     - a missing top netlist
     - ``FAIL: flat timing, .../top/4_cts.v is missing``
     - 1
     - not run

The clock tree database is ``4_cts.odb`` of the slice, and the chain map is the one written when the top was
stitched. The reset check was run from a copy of the checkout in which only ``svc_command_parser.sv`` differs.
Because ``cmd_status`` holds its own value, it stays unknown after either reset, and ``cmd_irq`` follows it.

Findings on the good inputs
---------------------------

The undamaged clock tree database of the slice fails the utilization target, so the targets check exits 1 on it.

.. code-block:: text

   target utilization_pct 58.0 54+-2 FAIL
   note: 2362 of 150545 cells are SLVT
   target hold_buffer_area_pct 2.88 <10 PASS

The shift-mode IR solve of the same database gives 0.911% on VDD and 0.855% on VSS. Both are over the slice's
share of 0.75%, so a run at the default limit would fail as well. These figures use parasitics estimated from
placement and must be read again on the routed slice.

Not run
-------

On the netlists of the third full pass the shift simulation gave no verdict on any map. The last two shift rows used the scripts of commit
63965bf (``tests/scan`` is the same as at 66ecfde) and netlists written with ``write_verilog`` from the stitched,
placed databases (``3_scan.odb``) of the slice and the top of the third full pass, the same netlists for every
map. Each map needs its own Verilator build of the whole strip, so the three builds were started together with
one compile job each. Verilator held 6.2 GB in each and had not yet written its C++ when the free memory fell
below 6 GB beside the routing and sign-off runs, and the builds were stopped. The missing chain is caught before
the build.

Note that a swap of two adjacent cells is seen only where the two cells' bits differ, in the first load, the
capture or the second load, so one seed can miss it. A first load of alternating ones and zeros would make every
adjacent swap fail the load check.

Flat timing was run only without its top netlist. No top SPEF exists until the top is routed, and a run
with ``--no-parasitics`` fails whatever the slack, so a path with a known negative slack could not be shown to
fail by its own figure. No good input was run for either script. The sign-off maps script draws pictures and
holds no limit, so a map over the limit passes it.
