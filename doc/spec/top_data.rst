Buses and memory traffic
------------------------

The top moves three kinds of traffic along the strip. Configuration and grid words go east to the slices on the control bus. Block requests and output pixels come west on the request bus to the fill engine and the write engine, which turn them into AXI reads and writes. Read data goes east again on the fill bus, and both engines return credits east on the credit bus. Every bus has one register stage (svc_channel_stage) at each slice mouth, so no combinational path crosses more than one mouth. All of this logic runs on clk_core with the synchronous reset rst_n.

Channel stages
~~~~~~~~~~~~~~

Stage k sits at the mouth of slice k. On the three eastward buses it registers the flit from the west (the engines for stage 0, stage k − 1 otherwise) and presents the registered flit both to slice k and to stage k + 1. Each slice takes only the fill and credit flits whose slice field equals its slice_id, and only the control flits whose mask has its bit set. A flit that leaves an engine register in cycle t is at the pins of slice k in cycle t + k + 1.

On the request bus, stage k registers either the flit of stage k + 1 or the flit of its own slice, never both. The flit from the east always wins, because the bus has no back-pressure. slice_request_ready is high when the stage is out of reset and no flit arrives from the east, so a slice holds its flit until a free slot passes its mouth. The stage adds the slice number to the flit it takes from its own slice. Flits of one slice stay in order. A flit taken from slice k in cycle c leaves stage 0 in cycle c + k + 1, and both engines see it in that cycle.

.. list-table::
   :header-rows: 1

   * - bus
     - direction
     - registered fields
     - bits
   * - fill
     - east
     - valid, slice, line, row, half, data
     - 76
   * - control
     - east
     - valid, mask, kind, address, data
     - 47
   * - credit
     - east
     - valid, slice, write, block
     - 5
   * - request
     - west
     - valid, slice, kind, data
     - 69

The westmost slot is shared by all four slices and slice 0 has the lowest priority. Traffic is far below one flit a cycle (three write flits per eight pixels of a slice, plus one block request per miss), so a slice waits only a few cycles for a slot. The unit bench drives the bus at full load to show that no flit is lost or reordered even when slice 0 waits thousands of cycles.

Fill engine
~~~~~~~~~~~

The fill engine (svc_fill_engine) takes the block requests (kind 2) from the west end of the request bus into a queue of eight blocks. Eight is enough, because every slice holds two block credits and a block keeps its place until its credit is returned. For each block it issues eight single-beat reads, one for each block row and in row order, at

   FRAME_BASE(c) + (8·by + row)·FRAME_PITCH(c) + 16·bx

with c, bx and by from the request. Bits 3:0 of FRAME_BASE and FRAME_PITCH are ignored, so every address is 16-byte aligned. A read is issued only when it can take a reservation in the read buffer. At most 64 reads hold a reservation, which is the interface's limit on outstanding reads.

The address is formed in units of 16 bytes over five stages. The product of the 12-bit row index and the 12-bit pitch is built from three partial products with four pitch bits each. The sum with the base and bx is cut at bits 12 and 24, and each part takes its own stage, because a 36-bit carry chain does not fit one cycle at the slow corner. Addresses then wait in an eight-entry queue in front of a register slice (svc_register_slice) at the m_axi_ar port. The slice's output register drives m_axi_arvalid and m_axi_araddr, and m_axi_arready only enables it. A spare entry takes the next address while the output waits, so the queue sees a registered ready and the slice holds up to two addresses. A block request at the engine's input in cycle c gives its first m_axi_arvalid in cycle c + 8, and with m_axi_arready high the engine issues one read per cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 0
     - row index {by, row}, the camera's pitch, bx
   * - 1
     - three partial products
   * - 2
     - address bits 11:0 of the offset plus bx, upper bits of the first two partial products summed, those of the third kept
   * - 3
     - base bits 11:0 added, upper partial products summed
   * - 4
     - base bits 23:12 and the carries added
   * - queue write
     - base bits 35:24 and the carry added

Read data returns in order with no IDs, so each beat belongs to the oldest block with rows still outstanding. m_axi_rready is high whenever rst_n is high. The beat is registered twice at the port. m_axi_rvalid, m_axi_rdata and m_axi_rresp go straight into the first stage, together with a copy of m_axi_rready, and the beat counts only if m_axi_rvalid and that copy were both high. Its even half, {pair 2, pair 0} with fill_half 0, goes straight to the fill bus, and its odd half, {pair 3, pair 1} with fill_half 1, is written into the read buffer (svc_regfile_128x64). The buffer takes one 64-bit word per cycle, and a beat can arrive every cycle, so a beat cannot be stored whole. Odd halves leave the buffer in order in every cycle in which no beat arrives. The first register stage tells the buffer one cycle ahead that the fill bus will be taken. A reservation is freed when its odd half leaves, so the buffer never holds more than 64 words. The even half of a beat that arrives in cycle t leaves the engine in cycle t + 3.

The flits of one block therefore do not alternate by half. Half 0 of each row leaves as its beat arrives, and half 1 of the rows follows in row order, interleaved with later beats. The last flit of every block is half 1 of row 7. The engine returns the block credit in the same cycle as that flit, and because the credit bus and the fill bus have the same stages, the credit never reaches the slice before the flit. A response other than OKAY gives a read_error pulse, and the data is forwarded all the same.

Write engine
~~~~~~~~~~~~

The write engine (svc_write_engine) takes write headers, write data and status flits from the west end of the request bus. Every slice owns one quarter of the write buffer (svc_regfile_128x64). A beat occupies three consecutive entries, so ten beats, the slice's ten write credits, fill 30 of the quarter's 32 entries.

.. list-table::
   :header-rows: 1

   * - entry
     - contents
   * - 32·s + 3·(n mod 10)
     - write header of beat n of slice s (x in 15:0, y in 31:16)
   * - 32·s + 3·(n mod 10) + 1
     - word0, pixels x to x + 3
   * - 32·s + 3·(n mod 10) + 2
     - word1, pixels x + 4 to x + 7
   * - 32·s + 30, 32·s + 31
     - unused

The engine counts the flits of each slice modulo 3. A beat is complete when its second data word is written, and only complete beats are read. The completion is registered before it reaches the beat counts, because the stage 0 register that drives the request flit is clocked later than the engine's own registers. The beat reader and the view completion test also see the registered completion, so a beat can be read in the cycle after its last flit reaches the engine. The slices with complete beats are served round robin from the one after the last served. A beat is read in three consecutive cycles (header, word0, word1), and its write credit is returned after the third read, when its entries are free. The engine then computes

   m_axi_awaddr = OUT_BASE + y·OUT_PITCH + 2·x

in the same way as the fill engine (four partial products of four y bits, the sum cut at bits 14 and 28 of the 16-byte address) and presents m_axi_wdata = {word1, word0} with all strobes set. The header registers feed every bit of the products, so the products take two stages: eight products of the pitch with two y bits each, and then their sums in pairs. A beat whose read starts in cycle t is offered on the W channel in cycle t + 4 and on the AW channel in cycle t + 9, when both channels are free. The address and data channels run independently, each through a register slice at its port, as in the fill engine. Up to four addresses wait in a queue in front of the m_axi_aw slice. A beat goes from the buffer straight into the m_axi_w slice, so a new beat is read only while the slice's spare entry is free, and nothing else can fill it before the beat arrives. Up to two beats then wait at the W port. The engine starts at most one beat every five cycles, which is more than twice the write rate of four slices at an interval of 6. It never has more than 40 writes without a response. m_axi_bready is high whenever rst_n is high. m_axi_bvalid and m_axi_bresp are registered at the port with a copy of m_axi_bready, like the read data, and a response other than OKAY gives a write_error pulse. A failed write still counts toward completion.

A view start (the view_start pulse with view_mask from the command parser) clears the drained flags and records the mask. A status flit marks its slice as drained and gives a no_camera pulse when data[0] is set and a rejected pulse when data[1] is set. The engine counts beats from the completion of their third flit until their write response. view_done is a one-cycle pulse in the cycle after the first one in which every slice of the mask has drained and that count is zero. Since a slice sends its status flit after its last data flit, every beat of the view is then written and answered.

Credit merge
~~~~~~~~~~~~

The fill engine's block credits and the write engine's write credits meet in svc_credit_merge, which keeps for each slice a count of pending write credits (0 to 10) and pending block credits (0 to 2). A turn counter gives each slice every fourth cycle. In its turn a slice with any pending credit gets one credit flit, with the write bit set if a write credit is pending and the block bit set if a block credit is pending. The write engine returns write credits at least five cycles apart and the fill engine returns block credits at least 16 cycles apart, so a credit waits at most four cycles in the merge. The counts cannot overflow, because a slice never has more than 10 write credits and 2 block credits out.

Because the slice resets its credits to 10 and 2 at view_clear, a credit still on the bus at that moment would be counted twice. None is in flight then. The last write credit of a view leaves the merge within four cycles of its beat's third read, which comes before that beat's write response and so before VIEW_DONE. The last block credit comes before the last footprint that needs it. The next view start reaches the slice only after its 256 grid words, and view_clear follows 68 cycles later.

Slice configuration
~~~~~~~~~~~~~~~~~~~

svc_slice_config is the slice's end of the control bus. It registers the bus at the slice pins, decodes the flit in a second register stage (mask bit slice_id and kind), and acts on it in the next cycle.

.. list-table::
   :header-rows: 1

   * - kind
     - action
   * - 0 register write
     - the slice register at *address* takes *data*; an address past 0x13 is ignored
   * - 1 parameter write
     - word *address*\ [5:0] of the parameter store (svc_ram_64x28) takes *data*\ [27:0]
   * - 2 grid word
     - grid_write, grid_address and grid_data are high for one cycle, for the secant loop's grid copy
   * - 3 view start
     - the parameter copy starts, followed by view_clear and view_go

The slice registers of the interface manual are held as plain outputs of 32 bits each (eye_x to source_size) and reset to zero. Each register sits behind its own clock gate (svc_clock_gate), which is opened by a write to it and by reset. The parameter registers share one gate, opened by each word of the copy. None of these 2,404 flops then needs an enable multiplexer, which brings the unit from about 9,000 to about 2,700 cells in a yosys mapping to ASAP7. scan_en opens every gate in shift. The parameter store is read into param_words[0:63] at every view start, one word per cycle in address order. The words shift in at param_words[63] and down by one place per read, so word 0 ends in param_words[0]. A parameter write in the middle of a copy takes the store's port first and the copy waits one cycle, but the command parser sends none while a view runs. The parameter registers and the store contents have no reset.

The view start runs as follows, counted from the cycle in which the view start flit is at the slice's control pins.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - view start flit at the pins
   * - 1
     - flit in the port register
   * - 2
     - view start decoded
   * - 3 to 66
     - store reads of words 0 to 63
   * - 4 to 67
     - words 0 to 63 shift into param_words
   * - 68
     - view_clear (cache valid bits cleared, credits back to 10 write and 2 block)
   * - 69
     - view_go (ray generator starts)

The secant loop reads its grid copy soon after view_go, so the top must send the 256 grid words of the view before the view start flit. They travel on the same bus and keep their order.

Slice shell
~~~~~~~~~~~

svc_slice has the ports of the interface manual (Slice ports) and no parameters. It registers the fill bus and the credit bus at its pins. The fill register keeps a flit only when fill_slice equals slice_id, so the cache sees only its own fill words, one cycle after they reach the pins. The credit register keeps every flit, and the cache and the packer each take the credits addressed to the slice. The control bus goes straight to svc_slice_config, which has its own port register. The request port is driven from the packer's registers, and request_ready reaches the packer without a register.

.. list-table::
   :header-rows: 1

   * - unit
     - takes
     - gives
   * - svc_slice_config
     - control bus
     - slice registers, param_words, grid words, view_clear, view_go
   * - svc_ray_gen
     - view_go, advance, directions, rectangle
     - rays (ray_valid is also the cache's ray_issue)
   * - svc_secant_loop
     - rays, eye, bowl registers, grid words
     - hit point, azimuth, accepted
   * - svc_projector
     - hits, param_words, SOURCE_SIZE
     - two projections per pixel with their side information
   * - svc_cache
     - projections, fill words, block credits, view_clear
     - footprints, block requests, advance
   * - svc_filter
     - footprints
     - samples
   * - svc_blend_pack
     - samples, row origins from the projector, block requests, write credits, view_clear
     - request flits

scan_out is tied to zero in the RTL, and the flow stitches the slice's 16 chain segments.

Verification
~~~~~~~~~~~~

The unit benches are in tests/unit/top_data and are run by tests/unit/top_data/run.sh, which builds each with Verilator under build/top_data/unit. Every register starts from a random value, so a missing reset shows. A bench passes when its log holds its PASS line and no FAIL line or failed assertion. The fill and write benches also reset the engine in mid traffic, with the memory port reset alongside, and offer a request in the first cycle after the reset ends.

.. list-table::
   :header-rows: 1

   * - bench
     - checks
   * - tb_credit_merge
     - random write and block credits for the four slices, each only for a credit the slice has spent; every credit reaches its own slice once and no flit is empty
   * - tb_channel
     - four stages in a row; every flit on the eastward buses reaches every mouth one cycle per stage later; four slices offer 2,000 numbered flits each, at random and then at full load, and every flit reaches the west end once, in order, with its slice number; a stage never takes its own slice's flit over one from the east
   * - tb_fill_engine
     - 160 blocks from four slices under their block credits, with bx and by up to 511, four cameras with different bases and pitches (0xfff0 included), memory answering after 120 cycles with random m_axi_arready and pauses that release beats back to back; every fill flit is compared with the memory word of its row, every block gets 16 flits and then its credit, at most 64 reads are outstanding, every non-OKAY response gives one read_error pulse, no valid or ready in reset
   * - tb_write_engine
     - two views (all four slices, then slices 0 and 2) with the flits of the slices interleaved at random under their write credits; every write's address and data, the credits returned, random m_axi_awready and m_axi_wready, write responses after 20 to 80 cycles, one view_done after the last response, the status flags, write_error pulses, no valid or ready in reset
   * - tb_slice
     - the whole slice on a view of two tiles, configured over the control bus, with block requests answered after 120 cycles, credits returned and request_ready low at random; every tile row gives one header and two data words, and one status flit ends the view
   * - tb_slice_config
     - register writes with other slices' writes in between, 256 grid words, two views with new parameter words in between (each view must use its own words), and the view start sequence cycle by cycle
