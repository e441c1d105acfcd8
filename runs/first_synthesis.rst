First synthesis of svc_slice
============================

The whole slice was synthesized at commit 47d7a4c with flow/synth.tcl (yosys with read_slang, ABC mapping for delay at 1000 ps, LVT and RVT cells, SS Liberty), with each unit kept whole until it was counted. This is the count that sets PIXEL_INTERVAL.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - secant loop
     - 90,711
     - 11,600
   * - projector (with seam select)
     - 43,917
     - 5,172
   * - cache
     - 15,179
     - 2,420
   * - filter
     - 6,600
     - 757
   * - slice config (parameter registers included)
     - 5,219
     - 868
   * - ray generator
     - 4,373
     - 564
   * - blend and packer
     - 4,015
     - 572
   * - svc_slice, flat
     - 169,971
     - 22,000

Cells by threshold voltage: 45,739 LVT (26.9%), 124,225 RVT (73.1%), no SLVT.

The plan's estimate was 26,000 cells per slice, with sixteen 20-bit multipliers of about 1,630 cells. The units as built carry 22 products in the secant loop and seven 24 x 24 multipliers in the projector, at about 3,200 cells each in this mapping, and every flop maps to a flop and an inverter. The slice is therefore 6.5 times the plan and 3.3 times the locked ceiling of 52,000 cells. The size check of the sign-off command allows 1.5 times the ceiling (78,000), so it fails, and the item stands in the pending list.

After this count the secant loop moved its pixel data out of the pass ring and shared two product pairs (commit d810993), which took the loop from 92,142 to 83,076 cells when synthesized alone.

PIXEL_INTERVAL
--------------

The rule is to take the value nearest 26,000 cells among the intervals from 6 to 12 that reach 333 pixels per 1000 cycles on the sustained workload with its misses.

.. list-table::
   :header-rows: 1

   * - interval
     - hardware
     - throughput
   * - 6
     - the secant loop runs at 6 (pass length 25), the projector's schedule needs 8 cycles
     - not built
   * - 8
     - as counted above
     - 428 pixels per 1000 cycles (bench run workload, commit 2437765)
   * - 9 to 12
     - the same units with idle slots; the secant loop pads its pass to 27 at 12
     - at most 4000/interval, 333.3 at 12, so any miss stall drops 12 under the goal

The units share their multipliers on a schedule made for an interval of 8. A longer interval leaves the count unchanged, because no schedule that shares more was built for it. All values from 8 to 12 therefore give the same count, none of them near 26,000, and PIXEL_INTERVAL stays at 8, which has the margin on throughput. A datapath rescheduled for 12 would need five multipliers in the projector in place of seven and about half the secant loop's products; that work is open.
