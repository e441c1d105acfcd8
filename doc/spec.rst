Schelde-SVC specification
=========================

Schelde-SVC composes a surround view of a vehicle from its four cameras. Every output pixel is a ray from a virtual eye. The ray is intersected with a bowl whose wall radius, per azimuth sector, follows the nearest obstacle that the range sensors report. The hit point is projected into the camera that sees it, and into the neighboring camera at a seam, with the camera model of "The Design of HD Image Rectification Architecture Using Floating Point IP" (sections 2 and 3). Source pixels come through a read-only cache, are filtered bilinearly, and the two samples at a seam are blended by azimuth.

The block is an east-west strip in ASAP7 with clk_core at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). It contains four identical hardened slices, one per camera, and a top that owns the ports, the range filter, the command parser, the AXI master and the buses along the strip. The ports and registers are given in the interface manual (Schelde-SVC interface).

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - macros
   * - svc_slice
     - u_slice0 to u_slice3
     - four fakeram_256x64 (cache banks), fakeram_32x46 (tags), fakeram7_256x32 (grid copy), fakeram7_64x28 (camera parameters)
   * - svc_top
     - one
     - two fakeram7_256x32 (grids), two fakeregfile_128x64 (read and write buffers)

The slice takes its index from its slice_id port, so the four copies are one hardened design with no parameter override.

Operation
---------

The host configures the block with command words, starts a view and waits for the VIEW_DONE interrupt. At a view start the top swaps its two range grids, copies the new current grid to every slice, and sends the view start over the control bus. Each slice then copies its camera parameters into registers, clears its cache and walks its output rectangle in 8x8 tiles. It starts one pixel every PIXEL_INTERVAL cycles. For each pixel it finds the bowl hit by four secant steps, picks the camera (and at a seam the neighbor) by the hit's azimuth, projects the hit into those cameras, reads the 2x2 source footprints through its cache, filters and blends them, and sends the result as 16-byte output beats over the request bus to the top's write engine. Cache misses go out as block requests, which the top's fill engine turns into AXI reads and returns over the fill bus. A view is complete when every slice has drained and every write response has returned.

PIXEL_INTERVAL
~~~~~~~~~~~~~~

PIXEL_INTERVAL is 8. It sets the rate (4/PIXEL_INTERVAL pixels per cycle for the block, 500 Mpx/s at 8) and the sharing of the multipliers. The rule is to take the value nearest 26,000 cells per slice among the values from 6 to 12 that reach at least 333 pixels per 1000 cycles on the sustained workload with its misses. The units share their multipliers on a schedule made for 8, and a longer interval runs the same hardware with idle slots, so every value from 8 to 12 gives the same count. The first synthesis counted 169,971 cells per slice, far above 26,000 at any interval, and 8 keeps the margin on throughput (428 pixels per 1000 cycles on the workload). The counts per unit are in the run records (First synthesis of svc_slice).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - job
     - rate
   * - ray generator
     - slice
     - tile walk, ray direction by increments
     - one ray per interval
   * - secant loop
     - slice
     - four secant passes against the bowl, final point and azimuth
     - one pass every interval/4 cycles
   * - seam select
     - slice
     - primary camera, neighbor and blend weight from the azimuth
     - one pixel per interval
   * - projector
     - slice
     - pose, divide, distortion, intrinsics
     - two projections per interval
   * - cache
     - slice
     - tags, misses, fills, footprint reads
     - two footprints per interval
   * - filter
     - slice
     - bilinear Y, U and V on the 2x2 footprint
     - two samples per interval
   * - blend and packer
     - slice
     - seam blend, 4:2:2 pairs, output beats, request flits
     - one pixel per interval
   * - command parser
     - top
     - command words, registers, status and interrupt
     -
   * - range ingress and filter
     - top
     - asynchronous FIFO from clk_range, per-sector filter into the next grid
     -
   * - grid copy
     - top
     - grid swap, copy to the slices, grid initialization
     -
   * - fill engine
     - top
     - block requests to AXI reads, read buffer, fill flits
     -
   * - write engine
     - top
     - write buffer, AXI writes, view completion
     -
   * - channel stages
     - top
     - one register stage per bus at each slice mouth
     -
   * - reset and test control
     - top
     - reset synchronizers, group clock gates, shift phase counter, test clock multiplexer
     -

.. include:: spec/secant.rst

.. include:: spec/projector.rst

.. include:: spec/cache.rst

.. include:: spec/top_control.rst

.. include:: spec/top_data.rst

.. include:: spec/model.rst

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - clk_core
     - 1.0 ns (func, capture), 2.0 ns test clock (shift)
     - every slice through its group gate, the top through top-group gates
   * - clk_range
     - 4.0 ns, asynchronous
     - the write side of the range FIFO and its reset synchronizer
   * - shift_g0 to shift_g3
     - 10 ns (shift only)
     - slices 0 to 3
   * - shift_g4
     - 10 ns (shift only)
     - the top's registers and, through the test clock multiplexer, the range domain

.. list-table::
   :header-rows: 1

   * - mode
     - scan_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - clk_core at 1.0 GHz and clk_range at 250 MHz, every group gate open
   * - shift
     - 1
     - 1
     - clk_core is the 500 MHz test clock, one group gate opens per pulse
   * - capture
     - 1
     - 0
     - both domains on their own clocks at speed, every group gate open

clk_core enters at the west edge and runs as one trunk along the channel. Each slice's clock pin is fed by its own group clock gate at its mouth, and the top's registers, the channel stages included, sit behind top-group gates. Port registers of a slice and the channel stage at its mouth must see the same clock arrival within 30 ps, so the top's tree is balanced against the slice's own insertion delay.

Resets
------

core_rst_n and range_rst_n are asynchronous at the pins and active low. Each is synchronized into both domains. Every register has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous one. The slices get a pipelined synchronous reset from the top. What each reset alone does at the ports is given in the interface manual (Resets). Inside the block, a core reset clears all clk_core state, both range FIFO pointers and the grid initialization state, and then writes the far radius into both grids. A range reset clears both FIFO pointers and keeps the grids and all clk_core state.

Test
----

Every flop except the shift phase counter and the gate enables is on a scan chain. There are 64 chains. Chain k starts at scan_in[k], passes through a top segment, a lockup latch, and segment k mod 16 of slice k/16, and ends at scan_out[k]. Every top segment has the same length within one flop, and every slice segment too, so the 64 chains are equal within 2%.

In shift mode a five-state phase counter, held at state 0 whenever scan_en is low or the core is in reset, opens one group gate per test clock pulse. Each group therefore shifts at 100 MHz, slice k at 2k ns and the top at 8 ns in every 10 ns cycle. Data always crosses from the top, the later group, into a slice, an earlier one. The slice's capturing edge comes 2k + 2 ns after the top's launching edge, and its previous edge lies 8 − 2k ns before it, so the crossing shifts correctly, and the lockup latch adds margin. The range domain shifts on the top-group clock through the test clock multiplexer, which selects it only while scan_mode and scan_en are both high. The tester must stop both clocks low whenever scan_en changes, so the multiplexer switches between stopped clocks.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - slice core
     - 228.1 x 207.1 um
     - standard cells (20,600 um2 after synthesis at 3d01cea, with the scan swap) and the seven macros (3,316 um2) at 54% utilization, at the plan's aspect of 119 to 108; the plan's 119 x 108 um rested on 26,000 cells
   * - strip
     - 981.2 x 223.3 um
     - a 50 um west region for the top, four slices 2 um apart, and a 12 um channel along the south edge; the aspect is 4.39:1 against the specification's 4.5:1, because the slice keeps the plan's aspect
   * - channel
     - 12 um
     - about 330 bus, clock and scan wires at the west end against 770 tracks of M2, M4 and M6 (43%, under the 60% bound)

In the slice the data flows west to east: ray generator, secant loop and projector, then into the cache cluster and down to the south-edge pins. The four cache banks form a 2x2 cluster against the north-east corner with their pin edges facing a 20 um channel between the two columns, which holds the bank ports and the filter. The tag array sits at the north end of that channel, the grid copy against the north edge at the west end with its pins facing east into the secant loop, and the parameter store on the north edge facing the projector. All slice pins are on the south edge on M5: fill and credit under the cache cluster, control under the west half, request between them, and scan spread along the edge.

In the top's west region the grid macros sit in the north-west, the two buffers in the south next to the AXI pins, and the command parser and range ingress by their pins. cmd_*, range_*, scan_*, the clocks and the resets are on the west edge, and m_axi_* on the south edge of the west region.

Power
-----

Slices use M1 to M6 for signals and power: M1 rails, M2 follow pins, M5 and M6 straps, M5 over the macros' M4 pins and block power pins on M6. The top routes signals on M1 to M7, with M7 straps over the slices' M6 and M8 and M9 for power only. Each rail has its own array of bumps at a 50 um pitch, VDD from (25, 25) um and VSS offset by 25 um in both axes, and each bump feeds the M9 strap under its pad.

The static drop limit of 3% per rail at 1.25 times the sustained workload's power is shared as 0.75% in the slice and 2.25% in the top, because the top's M8 and M9 carry the whole strip's current from the bumps. Static drop scales with current, so at the workload's own power the limits are 0.6% and 1.8%. SRAM power is taken as 2.0 mW for each 256x64 and 1.0 mW for every other macro. In shift, one group's current is averaged over its 2 ns slot with flops toggling at 50% and SRAMs at 0.1 mW, and held to the same shares.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - cells
     - slice 26,000 and top 14,000 of its own after synthesis
   * - setup at placement
     - slow-corner slack within 5% of the period, with scan, clock gates, 5% OCV and 30 ps uncertainty
   * - port budgets outside the block
     - command 500 ps, AXI 400 ps, range 1.8 ns, scan 1.0 ns
   * - threshold voltage
     - SLVT at most 25% of cells
   * - hold buffers
     - under 10% of cell area
   * - throughput
     - at least 333 pixels per 1000 cycles on the sustained workload

Verification
------------

The self-checking bench of svc_top (tb/) is written from this specification and the interface manual. Its twelve runs are workload, seam, misses, reset_core, reset_range, reset_short, malformed, axi_errors, range, params, rebase and horizon, on the cases that model/gen_cases.py generates in tests/cases. The slice is tested where it stands, in all four copies. Each unit also has a bench of its own in tests/unit that compares it with its model bit for bit.

These weaknesses of the tests are known:

- The reset_short run cannot see a false range sample in the output, because its case samples every sector at gain 1, so a stale sample applied after the grid initialization is overwritten.
- The secant loop's assertion that no two passes enter the loop in one cycle fires before reset has acted in an RTL run started from random register values. Netlist runs carry no assertions, and runs from zero are clean.
- The twelve runs take about 34 s together when the sign-off command runs four at a time, and 41 to 49 s were measured with more runs side by side on a loaded machine, against a bound of 40 s.
- No test catches the loss of the cache's look-through of pending use-count releases. It was seen only as a change in the misses run's cycle count.
- Among the surviving mutants of svc_top, two were found by reading the netlist to change no output, and three single carry-save bits in product trees reached no output in any case.
