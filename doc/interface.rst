Schelde-SVC interface
=====================

This manual gives what is seen at the ports and registers of svc_top and at the ports of svc_slice, fully enough to verify the block from. Times are in clk_core cycles unless stated. All multi-byte fields are little-endian.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - bits
     - function
   * - clk_core
     - in
     - 1
     - core clock, 1.0 GHz; the 500 MHz test clock in shift mode
   * - core_rst_n
     - in
     - 1
     - core reset, active low, asynchronous assertion at the pin
   * - clk_range
     - in
     - 1
     - range clock, 250 MHz, asynchronous to clk_core
   * - range_rst_n
     - in
     - 1
     - range reset, active low, asynchronous assertion at the pin
   * - cmd_tvalid
     - in
     - 1
     - command stream valid
   * - cmd_tready
     - out
     - 1
     - command stream ready
   * - cmd_tdata
     - in
     - 64
     - command word
   * - cmd_tlast
     - in
     - 1
     - last word of a packet
   * - cmd_irq
     - out
     - 1
     - interrupt, high while any enabled cause is set
   * - cmd_status
     - out
     - 6
     - sticky cause bits (see Status and interrupt)
   * - range_tvalid
     - in
     - 1
     - range sample valid (clk_range)
   * - range_tready
     - out
     - 1
     - range sample ready (clk_range)
   * - range_tdata
     - in
     - 32
     - range sample (clk_range)
   * - m_axi_araddr
     - out
     - 40
     - read address
   * - m_axi_arvalid
     - out
     - 1
     - read address valid
   * - m_axi_arready
     - in
     - 1
     - read address ready
   * - m_axi_rdata
     - in
     - 128
     - read data
   * - m_axi_rresp
     - in
     - 2
     - read response
   * - m_axi_rvalid
     - in
     - 1
     - read data valid
   * - m_axi_rready
     - out
     - 1
     - read data ready
   * - m_axi_awaddr
     - out
     - 40
     - write address
   * - m_axi_awvalid
     - out
     - 1
     - write address valid
   * - m_axi_awready
     - in
     - 1
     - write address ready
   * - m_axi_wdata
     - out
     - 128
     - write data
   * - m_axi_wvalid
     - out
     - 1
     - write data valid
   * - m_axi_wready
     - in
     - 1
     - write data ready
   * - m_axi_bresp
     - in
     - 2
     - write response
   * - m_axi_bvalid
     - in
     - 1
     - write response valid
   * - m_axi_bready
     - out
     - 1
     - write response ready
   * - scan_in
     - in
     - 64
     - scan chain inputs
   * - scan_out
     - out
     - 64
     - scan chain outputs
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - scan_mode
     - in
     - 1
     - test mode; high for shift and capture

Every input except clk_range, range_rst_n and the range_* stream is sampled on clk_core. range_tvalid, range_tready and range_tdata are on clk_range.

Port registers
--------------

Every clk_core input of the command and AXI ports goes straight into a register, with no logic ahead of it. The ready inputs of the three channels that the block drives are the exception that their protocol needs, because a transfer taken in one cycle decides what the channel shows in the next: m_axi_arready, m_axi_awready and m_axi_wready each pass one gate into the enables of their channel's output register. The AXI addresses and write data come straight from registers. cmd_tready, cmd_irq, cmd_status, the AXI valid outputs, m_axi_rready and m_axi_bready come from registers through the reset gate (see Resets).

.. list-table::
   :header-rows: 1

   * - interface
     - registered at the pins
     - latency and rate
   * - command stream
     - cmd_tvalid, cmd_tdata, cmd_tlast
     - A word takes effect in the cycle after it is taken. cmd_tready is high in at most two cycles in a row, so words are taken in at most two of three cycles (see Command stream).
   * - read address
     - m_axi_arready, as an enable
     - One read in every cycle in which m_axi_arready is high and a read is queued. Up to two addresses wait at the port.
   * - read data
     - m_axi_rvalid, m_axi_rdata, m_axi_rresp
     - A beat in every cycle, since m_axi_rready is high whenever the block is out of reset.
   * - write address and write data
     - m_axi_awready and m_axi_wready, as enables
     - One transfer on each channel in every cycle in which its ready is high and an address or beat waits. Up to two addresses and two beats wait at the ports.
   * - write response
     - m_axi_bvalid, m_axi_bresp
     - A response in every cycle, since m_axi_bready is high whenever the block is out of reset.

Resets
------

Both resets are active low. Each is synchronized into both domains inside the block, so the pins may be asserted and released at any time. A core_rst_n pulse takes effect when it covers a rising edge of clk_core, and a range_rst_n pulse when it covers a rising edge of either clock. The block holds each synchronized reset until the other domain has seen it, so a pulse shorter than a clk_range period still clears both sides of the range FIFO.

The core ports close at the first rising edge of clk_core that a core reset covers. From that edge until the registers behind them leave reset, cmd_tready, m_axi_rready and m_axi_bready are low, no AXI valid is raised, and cmd_status and cmd_irq read zero. A transfer offered at the ports in that time is not taken.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - core_rst_n low
     - Every clk_core register is cleared, the slices included, and both sides of the range FIFO are emptied. The camera parameter store keeps its contents. The core ports are closed as above, and range_tready is held low until both domains are out of reset. Outstanding AXI transactions are abandoned, so the attached NoC port must be reset with core_rst_n (see Integration). After release the block writes the far radius, 0xffff (255.996 m), into all 256 words of both grids (256 cycles, both grids at once) before it accepts a command word or a range sample.
   * - range_rst_n low
     - The range FIFO is emptied on both sides and range_tready is low. The grids, the filter history and all clk_core state are kept. A sample in the first clk_range cycle after range_tready rises is taken.
   * - both released
     - cmd_tready is first high at the 260th rising edge of clk_core after the first edge that samples core_rst_n high, for a pulse that covers one edge as for a long reset. range_tready rises once both domains have left reset and the grid initialization is done.

clk_range may be stopped, because the core ports and views do not need it. Every start of clk_range must be followed by a range reset that covers one of its rising edges.

Command stream
--------------

Every command word stands alone. A packet is one or more words ended by cmd_tlast. Words take effect in order.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:56
     - opcode
   * - 55:52
     - slice mask (bit k selects slice k)
   * - 51:48
     - reserved, zero
   * - 47:40
     - address
   * - 39:32
     - reserved, zero
   * - 31:0
     - data

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - effect
   * - 0x01
     - top write
     - writes top register *address* with *data*; the mask is ignored
   * - 0x02
     - slice write
     - writes slice register *address* with *data* in every slice of the mask
   * - 0x03
     - parameter write
     - writes *data[27:0]* to word *address* (0 to 63) of the camera parameter store in every slice of the mask
   * - 0x04
     - view start
     - starts a view in the slices of the mask
   * - 0x05
     - interrupt clear
     - clears the cause bits set in *data[5:0]*

The mask, address and data[31:6] of an interrupt clear and the address and data of a view start are ignored.

A word is malformed when its opcode is not listed, a reserved field is not zero, the address holds no register of its kind, or the mask of a slice write, parameter write or view start is zero. A malformed word and the rest of its packet, up to and including the word with cmd_tlast, are dropped, and the cause MALFORMED is set. Words before it in the packet have taken effect.

While a view runs, cmd_tready stays low on every word but an interrupt clear, so configuration and a second view start wait until the running view is complete. An interrupt clear is always taken.

The block sees an offered word one cycle later, in its port register, and relies on a word that is not taken staying offered. cmd_tready stays high in the cycle after a word is taken only if that word had already been offered for a cycle and is not a view start. Otherwise cmd_tready is low in that cycle, also when nothing was offered, because the word taken could have been a view start. After a view start word that is malformed or dropped, cmd_tready is also low in the second cycle after it is taken. While a view runs, an interrupt clear is taken in the second cycle after the first cycle in which it is offered. From the cycle after the view sets VIEW_DONE, cmd_tready follows the rule for an idle block.

Top registers
-------------

All registers are write-only and reset to the values shown. Addresses 0x0f and 0x11 hold no register.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - function
   * - 0x00 + 2c
     - FRAME_BASE_LO (camera c)
     - 31:0
     - 0
     - source frame base address, bits 31:0; bits 3:0 are ignored
   * - 0x01 + 2c
     - FRAME_BASE_HI (camera c)
     - 7:0
     - 0
     - source frame base address, bits 39:32
   * - 0x08 + c
     - FRAME_PITCH (camera c)
     - 15:0
     - 0
     - source line pitch in bytes, a multiple of 16
   * - 0x0c
     - OUT_BASE_LO
     - 31:0
     - 0
     - output frame base, bits 31:0; bits 3:0 are ignored
   * - 0x0d
     - OUT_BASE_HI
     - 7:0
     - 0
     - output frame base, bits 39:32
   * - 0x0e
     - OUT_PITCH
     - 15:0
     - 0
     - output line pitch in bytes, a multiple of 16
   * - 0x10
     - RANGE_SHIFT
     - 2:0
     - 2
     - range filter gain as a right shift (see Range samples)
   * - 0x12
     - IRQ_ENABLE
     - 5:0
     - 0x3f
     - causes that raise cmd_irq

Slice registers
---------------

Each slice has its own copy. The formats of the geometry fields are given in the specification (Secant loop, Registers). Registers reset to zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - function
   * - 0x00 to 0x02
     - EYE_X, EYE_Y, EYE_Z
     - virtual eye position E
   * - 0x03 to 0x05
     - DIR0_X, DIR0_Y, DIR0_Z
     - ray direction D0 at the rectangle's first pixel
   * - 0x06 to 0x08
     - DIRU_X, DIRU_Y, DIRU_Z
     - direction step per output column, Du
   * - 0x09 to 0x0b
     - DIRV_X, DIRV_Y, DIRV_Z
     - direction step per output row, Dv
   * - 0x0c
     - RECT_ORIGIN
     - output pixel of the rectangle's first pixel: x in 15:0, y in 31:16, x and y multiples of 8
   * - 0x0d
     - RECT_TILES
     - rectangle size in 8x8 tiles: width in 9:0 and height in 25:16, each 1 to 1023
   * - 0x0e
     - BOWL_K
     - bowl wall constant, as 1/k in 23:0 and the residual scale c in 31:24
   * - 0x0f
     - FAR_T
     - largest ray parameter t; floor hits beyond it are clamped
   * - 0x10
     - RESIDUAL_BOUND
     - largest accepted final residual
   * - 0x11
     - STEP_BOUND
     - largest accepted last secant step
   * - 0x12
     - BACKGROUND
     - Y in 7:0, U in 15:8, V in 23:16, for a pixel that no camera serves
   * - 0x13
     - SOURCE_SIZE
     - source image width in 15:0 and height in 31:16, in pixels; the width is even

Camera parameter store
----------------------

Each slice serves three cameras, held in slots: slot 0 is its own camera (the slice's index), slot 1 the camera of the slice to its left (index − 1 modulo 4) and slot 2 the camera to its right (index + 1 modulo 4). Word 21·s + w holds parameter w of slot s, and word 63 holds the seam band. The parameter order and formats are in the specification (Projector, Parameter words). The store is read into the slice's parameter registers at each view start, so writes take effect at the next view.

Range samples
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - sector, 0 to 255, covering 360 degrees counter-clockwise from the +x axis
   * - 23:16
     - reserved, ignored
   * - 15:0
     - radius, unsigned 8.8 m

Each sample updates the sector's filtered radius r in the next grid as r ← r + (sample − r) / 2^RANGE_SHIFT, rounded toward negative infinity, on the radius with 8 extra fraction bits. While the grid copy runs (256 cycles after each view start) the filter waits and range_tready can fall.

AXI master
----------

The master has no ID signals, so every read returns in order and every write response in order. Every transaction is one beat of 16 bytes (AxLEN 0, AxSIZE 4, AxBURST INCR, all write strobes set), which the AXI defaults for absent signals give. Addresses are 16-byte aligned.

.. list-table::
   :header-rows: 1

   * - traffic
     - address
     - use
   * - fill read
     - FRAME_BASE(c) + (8·by + row)·FRAME_PITCH(c) + 16·bx
     - one row of the 8x8 block (bx, by) of camera c; eight reads per block
   * - output write
     - OUT_BASE + y·OUT_PITCH + 2·x
     - eight output pixels starting at (x, y), x a multiple of 8

A response other than OKAY sets READ_ERROR or WRITE_ERROR. The data of a failed read is still used, and a failed write still counts toward view completion. The master issues at most 64 reads and 40 writes at a time. It asserts m_axi_rready and m_axi_bready whenever it is out of reset.

Pixels are 16-bit YUV 4:2:2 in YUYV order: byte 0 holds Y of the even pixel, byte 1 U, byte 2 Y of the odd pixel and byte 3 V.

Status and interrupt
--------------------

cmd_status holds the sticky causes. cmd_irq is high while any cause that IRQ_ENABLE selects is set. When a cause is set in the same cycle as an interrupt clear names it, the new event wins and the bit stays set. READ_ERROR and WRITE_ERROR are set 3 cycles after the handshake of the failed response, and VIEW_DONE 4 cycles after the handshake of the view's last write response.

.. list-table::
   :header-rows: 1

   * - bit
     - cause
     - set when
   * - 0
     - VIEW_DONE
     - every slice of the view has sent its last pixel and every write response has returned
   * - 1
     - READ_ERROR
     - a read response was not OKAY
   * - 2
     - WRITE_ERROR
     - a write response was not OKAY
   * - 3
     - MALFORMED
     - a command word was malformed
   * - 4
     - NO_CAMERA
     - a pixel of the view got the background color
   * - 5
     - REJECTED
     - a ray of the view failed the residual or step bound

Slice ports
-----------

svc_slice takes its index from slice_id, tied at the top. All ports are on clk_core, which the top feeds from the slice's group clock gate.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - function
   * - clk_core
     - in
     - 1
     - slice clock
   * - core_rst_n
     - in
     - 1
     - synchronous reset, active low
   * - slice_id
     - in
     - 2
     - slice index
   * - fill_valid, fill_slice, fill_line, fill_row, fill_half, fill_data
     - in
     - 1, 2, 6, 3, 1, 64
     - fill bus
   * - control_valid, control_mask, control_kind, control_address, control_data
     - in
     - 1, 4, 2, 8, 32
     - control bus
   * - request_valid, request_kind, request_data
     - out
     - 1, 2, 64
     - request bus flit
   * - request_ready
     - in
     - 1
     - the mouth stage takes the flit in this cycle
   * - credit_valid, credit_slice, credit_write, credit_block
     - in
     - 1, 2, 1, 1
     - credit bus
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - scan segments
   * - scan_en, scan_mode
     - in
     - 1, 1
     - scan controls

Buses along the strip
---------------------

Every bus has one register stage in the channel at each slice's mouth, and the request bus has two. The fill, control and credit buses run east from the top's region past slices 0 to 3, and each slice takes the flits addressed to it. The request bus runs west: at each mouth the flit from the east is first registered, and then it or the slice's own flit is registered onto the bus, so a flit of slice k reaches the top after 2k + 1 cycles.

.. list-table::
   :header-rows: 1

   * - bus
     - fields
     - meaning
   * - fill
     - valid, slice, line, row, half, data
     - one cache bank word: pairs half and half + 2 of row *row* of line *line*, as {pair half + 2, pair half}
   * - control
     - valid, mask, kind, address, data
     - kind 0 register write, 1 parameter write, 2 grid word (address = sector s, data = {R(s + 1), R(s)}), 3 view start
   * - request
     - valid, slice, kind, data
     - kind 0 write header (data[15:0] = x, data[31:16] = y), 1 write data (four pixels), 2 block request, 3 status
   * - credit
     - valid, slice, write, block
     - one write credit and/or one block credit for the slice

A block request holds the camera in data[1:0], the line in data[7:2], bx in data[16:8] and by in data[25:17]. A status flit holds the slice's sticky NO_CAMERA and REJECTED flags in data[1:0] and marks the slice's view as drained, sent after its last write data flit.

A slice starts with 10 write credits and 2 block credits after reset and at each view start. A write credit covers one beat: a header and the two data flits that follow it. A block credit covers one block request.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - a fill and a footprint read at one cache bank
     - the fill is written, and the read waits one cycle
   * - flits of two slices at one request stage
     - the flit from upstream (east), held in the stage's first register, is forwarded, and the stage's own slice keeps its flit for a later cycle; request_ready is low in every cycle in which that register holds a flit, and flits of one slice stay in order
   * - a configuration word and a running view
     - the word waits at cmd_tready until the view is complete
   * - a view start and a running view
     - the view start waits until the running view is complete
   * - the grid copy and a range sample
     - the sample waits until the copy is done, and then updates the new next grid
   * - a range sample and the grid initialization after a core reset
     - the sample waits at the port, because range_tready stays low until the initialization is done
   * - a RANGE_SHIFT write and range samples, at the filter
     - a sample taken at the range port in the last 47 clk_core cycles before the write takes effect is filtered with either value, earlier samples with the old value and later ones with the new
   * - a write response and view completion
     - the view is complete only after the last write response; responses after that are not possible, since none are outstanding
   * - an interrupt clear and a new event of the same cause
     - the event wins and the cause stays set
   * - two block requests for one block in one slice
     - cannot happen; a slice's second miss on an allocated line waits for that line's fill
   * - writes of two slices to one output address
     - both are written, in either order
   * - an AXI read of one slice and a write of another to one address
     - the order is free; the block never reads the output frame, and the host must keep the frames apart

Integration
-----------

core_rst_n must also reset the attached NoC port, so that read data and write responses of transactions abandoned by a core reset are discarded and never reach the block. The NoC port is held idle until then. The NoC port must take core_rst_n on rising edges of clk_core, as the block does, so that a pulse that covers no edge resets neither. Scan, clocks and the shift stagger are described in the specification (Test).
