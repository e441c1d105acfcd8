Top control
-----------

The top control logic parses the command stream, keeps the top registers and the status, filters the range samples into the two grid macros, streams a grid to the slices at every view start, and generates the resets and the group clocks. Everything except the range ingress runs on the top group clock, which equals clk_core in func and capture modes. The units are listed below.

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - svc_command_parser
     - command words, top registers, status, cmd_irq, view sequencing
   * - svc_range_ingress, svc_async_fifo
     - range port in the clk_range domain, 8-entry FIFO into clk_core
   * - svc_range_filter
     - per-sector filter of the samples into the next grid
   * - svc_grid_copy
     - the two grid macros, their initialization and the grid copy
   * - svc_reset_control, svc_sync
     - reset synchronizers and the reset pipeline to the slice mouths
   * - svc_test_control, svc_clock_gate, svc_clock_mux
     - shift phase counter, group clock gates, range test clock multiplexer

Command handling
~~~~~~~~~~~~~~~~

cmd_tvalid, cmd_tdata and cmd_tlast go straight into the input register, which loads in every cycle, and a copy of cmd_tready is registered beside them. The word in the register was taken if cmd_tvalid and that copy were both high, and it is still offered at the port if cmd_tvalid was high and the copy low. A taken word takes effect in the next cycle. A slice write or a parameter write leaves on the control bus in the cycle after it takes effect, with control kind 0 or 1, its mask, its address and its data.

A view start does not go out at once. The parser asks for the grid copy, the copy waits until the range filter has no sample in flight, and the 256 grid words then leave in consecutive cycles. The view start word (kind 3, the view's mask, address and data zero) follows in the next cycle, together with the view_start pulse and view_mask to the write engine. The view runs from the view start word until view_done.

cmd_tready is low in reset and until the grid initialization is done, 260 cycles after core_rst_n is released. It is a register, and the parser sees a word only in the cycle after it is offered, so a view start taken in one cycle cannot close cmd_tready for the next. cmd_tready therefore stays high for a second cycle only when the word taken in the first is the one seen waiting in the input register and is not a view start. A stream of words offered without a gap is taken in two of every three cycles. While a view runs, including its grid copy, cmd_tready is low for every word except an interrupt clear seen waiting. Such a word is taken in the second cycle after it is offered, and every third cycle at most. A word that is not taken stays offered, as the AXI4-Stream rules require, and the parser relies on this.

A malformed word (see the interface manual) sets MALFORMED and is dropped with the rest of its packet. The words of the packet up to and including the one with cmd_tlast are dropped without being checked. Bits 3:0 of the base registers read as zero.

Status and interrupt
~~~~~~~~~~~~~~~~~~~~

The six causes are sticky bits in cmd_status. An event from the write engine, the fill engine or the parser sets its bit in the cycle after the event. An interrupt clear clears the named bits in the cycle after it takes effect, and an event in that same cycle keeps its bit set. cmd_irq is a register computed from the next status and the next IRQ_ENABLE, so it changes in the same cycle as cmd_status.

Range path and filter
~~~~~~~~~~~~~~~~~~~~~

range_tready is formed in the clk_range domain from the FIFO's write side. A sample is written when range_tvalid and range_tready are both high at a rising clk_range edge, and its bits 23:16 are dropped. The FIFO has 8 entries with Gray pointers crossing through two-flop synchronizers. On the clk_core side the filter holds one further sample in a head register.

The filter keeps the radius of each sector with 8 extra fraction bits. A stored grid word holds this 24-bit radius r in bits 23:0 (unsigned, 2^-16 m per unit) and zero in bits 31:24. A sample with radius s (unsigned 8.8 m) updates its sector as

.. math::

   r \leftarrow r + \left\lfloor \frac{256 s - r}{2^{\mathrm{RANGE\_SHIFT}}} \right\rfloor

where the floor is taken toward negative infinity (an arithmetic shift of the 25-bit signed difference). The result lies between r and 256 s, so it always fits in 24 bits. RANGE_SHIFT 0 replaces the radius by the sample.

A sample reads its grid word, forms the difference and the shifted step in two further register stages, and writes the word back 4 cycles after the read. The macro has one port, so a sample cannot start in a cycle in which an earlier one writes. A sample also waits while an earlier sample of the same sector is between its read and its write, because it would otherwise read the old radius. The filter therefore takes up to two samples in 4 cycles, twice the rate of the range port. It starts no sample while the grid copy is requested or running, and no sample before the grid initialization is done.

The bit-accurate model is model/range_filter.py (``initial_grid``, ``update``, ``copy_words`` and the class ``RangeGrids`` for the alternation).

Grid alternation
~~~~~~~~~~~~~~~~

The two macros take turns as the next grid, which the filter updates, and the current grid, which is sent to the slices. At a view start the roles swap, and the copy reads the new current grid word by word. Each word is written unchanged into the same address of the new next grid, so the filter goes on from the same history, and the grid word for the slices is formed from it.

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - control kind
     - 2
   * - control mask
     - 0b1111 (every slice)
   * - control address
     - sector s, 0 to 255 in order
   * - control data
     - {R(s + 1), R(s)}, with R = bits 23:8 of the stored word and R(256) = R(0)

A sample that arrives during the copy waits in the FIFO and then updates the new next grid, so it first appears in the grid words of the following view.

Initialization
~~~~~~~~~~~~~~

After every core reset, both grids are written at once with the far radius, 0xffff00 (255.996 m with 8 extra fraction bits), in all 256 words, which takes 256 cycles. Until it is done, the filter is held, range_tready and cmd_tready are low, and no view can start. A range reset alone does not repeat the initialization.

Resets
~~~~~~

Each reset pin is synchronized by two flops into the domain that it resets, and range_rst_n is also synchronized into clk_core. The second flop takes the pin as well as the first, so a reset is asserted one edge after the pin is sampled low and released two edges after it is sampled high. The top logic on clk_core takes its reset from one further register, and each slice mouth adds two register stages on the slice's reset. The latencies below are from the rising clock edge that samples the pin change first, to the first edge at which the logic is held or runs.

.. list-table::
   :header-rows: 1

   * - reset
     - assertion (cycles)
     - release (cycles)
   * - core_rst_n to the top logic
     - 2
     - 3
   * - core_rst_n to the channel stages
     - 3
     - 4
   * - core_rst_n to the slice port core_rst_n
     - 4
     - 5
   * - range_rst_n to the range FIFO write side
     - 1 (clk_range)
     - 2 (clk_range)

The two sides of the range FIFO are cleared together by a handshake. A side's own reset holds it, with its acknowledge low, but leaves its pointer unchanged, because the other side may still be reading it. When that reset ends, the side waits until the acknowledgement of its previous request has fallen, raises a request, and keeps it raised, through a further reset too, until the other side acknowledges. The other side is held and clears its pointer while it sees the request, and stays held until one cycle after it sees the request fall. The requesting side clears its own pointer in the edge that drops the request. A pointer therefore moves by more than one Gray step only while the side that reads it is held. A reset that only one domain sampled, such as a 2 ns pulse of range_rst_n that no clk_range edge sees low, therefore still clears both pointers before either side leaves reset. A core reset reaches both FIFO sides through a copy held 16 cycles longer than the core synchronizer, so the range side sees even a pulse that covers one clk_core edge. range_tready is low from the time the write side sees a reset or the request until both sides are out of reset and the grids are initialized.

.. list-table::
   :header-rows: 1

   * - event
     - cleared
     - kept
     - ports held
   * - core_rst_n alone
     - every clk_core register, the slices, the range FIFO on both sides, both grids (initialized again), the top registers and the status
     - the camera parameter store of each slice
     - cmd_tready and range_tready until the initialization is done, the AXI port (see the interface manual) while the reset lasts
   * - range_rst_n alone
     - the range FIFO on both sides
     - the grids, the filter and any sample already in its head register, all other clk_core state
     - range_tready until both FIFO sides are out of reset

A pin pulse that covers no rising edge of clk_core may be missed by every synchronizer. It then has no effect at all, and the FIFO pointers stay consistent. A range_rst_n pulse that covers a rising edge of clk_range but none of clk_core resets the write side alone and empties the FIFO as a longer range reset does.

Test control
~~~~~~~~~~~~

clk_core enters at the west. Nine clock gates (svc_clock_gate, the ASAP7 cell ICGx1_ASAP7_75t_R) feed the groups: u_gate_slice0 to u_gate_slice3 for the slices, and u_gate_top_west and u_gate_top_mouth0 to u_gate_top_mouth3 for the top group, whose clock feeds the west region and the channel stage at each slice mouth. Shift is scan_mode and scan_en both high. Outside shift every gate is open.

In shift a phase counter on the ungated clk_core opens one group for each test clock pulse. It is held at state 0 whenever shift is off or the core is in reset, so the first pulse of every load or unload goes to slice 0.

.. list-table::
   :header-rows: 1

   * - phase
     - group clock pulsed
     - time in a 10 ns shift cycle
   * - 0 to 3
     - shift_g0 to shift_g3 (slices 0 to 3)
     - 0, 2, 4 and 6 ns
   * - 4
     - shift_g4 (top)
     - 8 ns

The range domain is clocked through svc_clock_mux (AO22x1 and INVx1 cells, instance u_range_clock_mux), which selects the top group clock in shift and clk_range otherwise. In capture the range flops therefore run on clk_range, and the clk_core domain on clk_core at 1.0 GHz. The phase counter and the gate enables are not on a scan chain. While scan_mode is high, the reset synchronizers are bypassed and the pins drive the resets.

The tester must keep these rules:

- Stop clk_core and clk_range low whenever scan_en or scan_mode changes, because the gate enables and the range clock multiplexer switch on these pins.
- Hold core_rst_n and range_rst_n high during shift and capture. Asserting core_rst_n in shift stops the stagger at slice 0.
- Start every load and unload from phase 0, which holds after scan_en has been low for at least one clk_core pulse, or after a core reset.
- Give clk_range capture pulses separately from clk_core, since the range domain captures on its own clock.

Verification
~~~~~~~~~~~~

The unit testbenches in tests/unit/top_control/ are run by run.sh, which also builds each of them once on a copy of the RTL with a planted fault and requires that run to fail.

.. list-table::
   :header-rows: 1

   * - testbench
     - checks
     - planted fault
   * - tb_range_fifo
     - numbered samples through the FIFO at random rates, with each reset alone in mid-traffic (40 ns each, core_rst_n for 5 ns across clk_range edges at 3 and 7 ns, 2 ns pulses of each pin between clk_range edges) and both together; order, no stale or repeated sample, no loss after range_tready rises, range_tready low in reset, a sample taken in the first cycle of range_tready. On a FIFO of its own: N = 1 to 8 words written and drained, then a write reset of two write-clock cycles with the read side popping, which must hand on nothing; the same with a read reset alone; 40 rounds of resets at random phases and clock ratios, a second reset during a handshake among them; ready or valid low in the two cycles after a pointer step of more than one Gray bit crosses
     - both resets synchronized into both domains without the handshake; a side's own reset clears its pointer; a reset drops a request already raised; the extra cycle of hold removed
   * - tb_range_grid
     - random samples with runs of one sector, five views, RANGE_SHIFT 0, 2 and 7; every grid word compared with model/range_filter.py, the first view against the initialized grid. With +range_pulse: every sector at 6.0 m, N = 1 to 8 samples at RANGE_SHIFT 1, then a range_rst_n pulse of 800 ps that covers one clk_range edge and no clk_core edge; nothing popped, the grid unchanged and a later sample applied once
     - the copy does not write the new next grid; the same-sector wait removed; a side's own reset clears its pointer
   * - tb_command_parser
     - reset and initialization on cmd_tready, top registers, slice and parameter words, every malformed kind and the drop to cmd_tlast, view sequencing, a configuration word held during a view, interrupt clear during a view, an event against a simultaneous clear, IRQ_ENABLE
     - a clear wins over a simultaneous event
   * - tb_test_control
     - all gates open in func and capture, one group per shift pulse in phase order, the range clock source in each mode, phase 0 after capture, after a partial load and after reset (kit cell models from the ASAP7 Verilog library)
     - the phase counter held only in reset
