Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases through it. A second reading of the plan and the requirements added the cases SR-1 to SR-6, the four-state simulation of the top added SR-7, and tests at the ports added SR-8 to SR-10. DR-12 to DR-15 came from the top's timing after its clock tree, and DR-16 and DR-17 from its timing at global route. Each row gives the failing case, its severity, the fix taken into the specification, and the test or run in this repository that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A projection needs 21 parameter words at once, and the single-port parameter store gives 8 words in an interval of 8 cycles (42 are needed at a seam).
     - high
     - The 63 words are copied into parameter registers at view start (1,764 flops). The store stays the configuration target.
     - bench run params; per-unit count of the first synthesis
   * - DR-2
     - With a 24-cycle pass at an interval of 8, four pixels enter the loop in one cycle and later slots stay empty.
     - medium
     - The pass length is set from PIXEL_INTERVAL so that 0, L, 2L and 3L fall in different slots (26 at 8).
     - assertion in the secant loop; bench run workload (throughput figure); placed timing of the loop
   * - DR-3
     - Four passes give three secant steps when both start residuals need a pass, and a ray just below the horizon hits the floor 10 km out.
     - medium
     - The first step's second residual comes without a pass, and the floor hit is clamped to FAR_T.
     - model accuracy check (make model); bench run horizon
   * - DR-4
     - With two alternating grids, a sector sampled in views n and n+3 shows an old radius on alternate views.
     - high
     - The grid copy also writes each word into the new next grid.
     - bench run range
   * - DR-5
     - A 64-bit fill flit of pairs 0 and 1 would overwrite pairs 2 and 3 of a bank word, since the banks have no write mask.
     - medium
     - Each fill flit is one whole bank word, {pair q+2, pair q} of one row.
     - bench runs workload and misses; cache unit bench
   * - DR-6
     - Tags survive a view start, so a block cached in one view hits in the next against a new frame base.
     - medium
     - A view start clears every line's valid bit.
     - bench run rebase; cache unit bench
   * - DR-7
     - A reset of one domain alone leaves the range FIFO with a false count on the other side.
     - high
     - Each reset is synchronized into both domains and either one clears both pointers. range_tready stays low until both sides are out of reset.
     - bench runs reset_core and reset_range
   * - DR-8
     - A phase counter cleared only when scan_en falls counts the capture pulses, so the next load fires the wrong group first. Before the first fall it is unknown.
     - medium
     - The counter is held at state 0 whenever scan_en is low or the core is in reset.
     - shift simulation of the final netlist (load, two capture pulses, unload)
   * - DR-9
     - With VDD and VSS bumps alternating on one 50 um array, each rail gets 11 bumps and the drop reaches about 3%.
     - high
     - Each rail has its own 50 um array, VSS offset by 25 um, and the IR share is 0.75% in the slice and 2.25% in the top.
     - early IR estimate at placement; sign-off ir at both levels; shift IR script
   * - DR-10
     - At an interval of 8 a pixel needs about 122 wide products, 26,000 cells before any state.
     - medium
     - The first synthesis counts each unit and PIXEL_INTERVAL is chosen by the rule of DR-11.
     - per-unit count of the first synthesis
   * - DR-11
     - At an interval of 12 the peak rate is 333.3 pixels per 1000 cycles, so one miss stall per tile drops it under the goal.
     - medium
     - PIXEL_INTERVAL is the value nearest 26,000 cells among those that meet the goal with the workload's misses, and the miss queue covers a 120-cycle read latency.
     - bench run workload (FIGURE px_per_kcycle)
   * - DR-12
     - After the clock tree of top-8, cmd_tdata[62] misses setup at u_command_parser.cmd_tready by 242.5 ps. The top's registers sit about 900 ps down the tree, balanced to the slices' own latency, so 5% OCV takes about 90 ps from the 500 ps input budget that no reconvergence credit returns. Hold repair then puts up to nine buffers (about 300 ps at SS) on each input, ahead of the opcode decode (OR4, OR4, NOR2, OA21, AO21, AND3). cmd_tvalid, m_axi_arready and m_axi_awready miss by 61 to 66 ps in the same way.
     - high
     - Every clk_core input of the command and AXI ports goes straight into a register. The command parser decodes from its input register and a registered copy of cmd_tready, and the read address, write address and write data ports have register slices whose ready input only enables the output register.
     - bench runs workload, misses, axi_errors, malformed, reset_core and reset_short; top timing after the tree
   * - DR-13
     - After the clock tree of top-9, u_write_engine.stage1_partial[2][14] misses setup by 178.2 ps from header_y[10], and six more bits of the partial products miss by 42.7 ps or more. Each partial product of the 12 pitch bits and 4 line bits was formed in one stage from the header registers, which sit behind a clock gate that synthesis inserted and were clocked 131 ps after the capturing register. Each line bit fans out to every bit of its product, and 398 ps of the path are buffers between header_y[10] and the first gate of the multiply.
     - high
     - The multiply takes two stages. The first forms eight products of the pitch with two line bits each, and the second adds them in pairs into the four partial products. A beat's address reaches m_axi_awvalid one cycle later, 9 cycles after its read starts. The rate is unchanged, because the engine starts at most one beat every five cycles and counts each address against its queue from the start of its beat.
     - write engine unit bench; bench runs workload, misses and rebase (output rows 264 to 9,367); top timing after the tree
   * - DR-14
     - After the clock tree of top-9, the clock gates that synthesis put on the AXI output registers miss setup at their enables: u_write_engine.clock_gate_7 by 34.0 ps from m_axi_wready, clock_gate_2 by 13.6 ps from m_axi_awready and u_fill_engine.clock_gate_16 by 8.0 ps from m_axi_arready. The enable is the port's ready or an empty output register. The top's tree clocks these gates at about 710 ps, 265 ps ahead of the balanced registers, whose mean arrival the 400 ps input budget counts from.
     - medium
     - Synthesis puts no clock gate on the 200 output register flops of the three channels, so the ready reaches them through a multiplexer at their data inputs, on the balanced clock. The ready cannot be registered instead, because a transfer taken in one cycle decides what the channel shows in the next.
     - top timing after the tree; bench runs workload, misses and axi_errors
   * - DR-15
     - After the clock tree of top-9, u_fill_engine.stage3_high[11] misses setup by 11.6 ps. Stage 3 added the upper bits of all three partial products of the read address in one step.
     - medium
     - Stage 2 adds the upper bits of the first two partial products, so stage 3 adds two numbers. A block request still gives its first m_axi_arvalid 8 cycles later.
     - fill engine unit bench; bench run misses; top timing after the tree
   * - DR-16
     - At global route of top-13b, u_stage2.request_out_valid misses setup at u_slice1's request_ready pin by 49.4 ps. A channel stage gave its slice request_ready = rst_n && !request_in_valid, so the eastern stage's register, one slice width (about 240 um) away, reached the slice's port through one gate, and the slice's own logic behind request_ready needs 305.8 ps before its clock (slice timing view at SS).
     - medium
     - Each stage registers the flit from the east before it meets the slice's flit, and request_ready comes from that register at the slice's own mouth. The registered flit still owns the slot. A flit of slice k reaches the top after 2k + 1 cycles instead of k + 1; credits and the miss queue cover the three more cycles of slice 3.
     - channel unit bench (tb_channel); bench runs workload and misses; top timing at global route
   * - DR-17
     - At global route of top-14, the root register in the west missed setup at slice 3's mouth stage by 59.1 ps, across about 800 um through eight wire buffers, and m_axi_arvalid, m_axi_awvalid and m_axi_wvalid missed by 53.3, 44.8 and 30.0 ps. Each AXI valid was gated by the root twice, in its engine and at the top's port gate, from the far end of the root's fanout tree.
     - medium
     - Each mouth's reset starts at a feed stage, a copy of the root on the mouth's clock that takes the synchronizer's output, so the placer can put it between the top's region and the mouth; the mouth and slice stages keep their edges. The port gate is a unit of its own with its own copy of the root, which takes the synchronizer's output as the root does and so changes on the same edges; the engines' valids are their output registers alone, cleared from the first edge of their reset, since the port gate closes the port a cycle earlier.
     - fill and write engine unit benches (valids clear from the first reset edge); bench runs reset_core and reset_short; four-state check; top timing at global route
   * - SR-1
     - cmd_irq carries both an AXI error and view completion, and the host cannot read which. A clear after an error also removes a completion that arrived in between, and the host waits forever.
     - high
     - cmd_status shows the sticky causes, an interrupt clear takes a mask, cmd_irq stays high while an enabled cause remains, and a new event wins over a simultaneous clear.
     - bench run axi_errors
   * - SR-2
     - The range grids are never initialized, so a sector that gets no sample keeps a random radius in every view.
     - high
     - After each core reset both grids are filled with the far radius before range samples and view starts are taken.
     - bench runs reset_core and range
   * - SR-3
     - A core reset in mid-traffic leaves AXI reads and a write address open, and their late beats corrupt the next view.
     - high
     - core_rst_n must also reset the attached NoC port, which discards the open transactions (interface manual, Integration).
     - bench run reset_core, whose memory model discards open transactions at the reset
   * - SR-4
     - Rejecting a ray by its residual at t4 needs a fifth grid read that the loop does not have, so model and RTL would disagree.
     - medium
     - A ray is accepted when the pass-four residual and the last step are both within their configured bounds, in the specification, the model and the RTL alike.
     - secant unit bench; bench run horizon
   * - SR-5
     - The range domain's test clock multiplexer selected by scan_mode alone keeps the range flops on the 1 GHz top-group clock during capture.
     - high
     - The multiplexer selects the test clock only while scan_mode and scan_en are both high, and the tester stops both clocks low whenever scan_en changes.
     - capture-mode constraints; shift simulation of the final netlist
   * - SR-6
     - A core reset shorter than a clk_range period clears the read pointer long before the write pointer, and the core reads 16 false samples.
     - high
     - Each synchronized reset is stretched until the other domain acknowledges that its pointer is cleared, and both FIFO sides stay in reset until then.
     - bench run reset_short; range FIFO unit bench
   * - SR-7
     - A core reset pulse that covers one clk_core edge held the root, the mouth stages and the slice stages low for one cycle each, one cycle apart. The write and fill engines left reset while stage 0 was not yet reset and took its stale request flit. In a four-state run cmd_status[5:4] and cmd_irq stayed unknown, and the fill engine's block count took the unknown flit, so the view issued no AXI read. The core ports also stayed open for two cycles after the covered edge.
     - high
     - Both synchronizer stages take the pin, so every stage of the reset pipeline is held for two cycles and each unit is reset before a unit that it feeds leaves reset. The core ports close at the first covered edge. A copy of the core reset held 16 cycles longer resets both sides of the range FIFO, and each FIFO side's own reset holds its acknowledge low and moves its handshake to pending unless a request is raised.
     - four-state check (tests/xcheck/run.sh) on the RTL and on the synthesized top, with a one-edge and a 40-cycle reset; bench runs reset_core and reset_short
   * - SR-8
     - A range_rst_n pulse that covers one clk_range edge and no clk_core edge, after N samples have drained: the write side cleared its pointer at once, the read side saw it fall from N to 0 before it was held, took the FIFO for non-empty and applied the slots from the write pointer on to the grid again.
     - high
     - A side's own reset holds it but leaves its pointer alone. A pointer is cleared only while the other side is held, a raised request stays up through a further reset, and a side stays held one cycle after the other side's request falls.
     - range FIFO unit bench (write reset alone for N = 1 to 8, read reset alone, 40 rounds of random resets, the Gray step check); tb_range_grid with +range_pulse
   * - SR-9
     - Wall rays from a FAR_T start 100 m out on a constant 6 m bowl: the first Newton step on G = H/(b + c) landed near c, so the hits were up to 30 mm off at c = 1 m and 205 mm at 63.75 m, and with both bounds at 8 every ray was rejected at c = 1, 2, 16, 32 and 63.75 m.
     - medium
     - The step runs on H/(ρ̂ + ρ̂*), from the point's radius and the radius at which H vanishes, and G stays the residual of the acceptance rule.
     - secant unit bench, cases scale_1 to scale_63.75
   * - SR-10
     - On a grid of 5.8 and 6.2 m in turn, radial wall hits were up to 1.3 to 1.6 mm off, 0.10 to 0.12 pixel at the ports for a camera of f = 300 pixels 4 m away, because the azimuth was off by −3.8 to +2.8 units of 2⁻¹⁸ turn and R was read at the wrong angle.
     - medium
     - The azimuth takes the point in 2⁻¹⁴ m with two's complement magnitudes, rounds its ratio and output, and its tables are centred; R is rounded.
     - secant unit bench, cases azimuth and alternating_0.5 to alternating_3.5
