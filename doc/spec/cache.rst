Cache
-----

The back end of a slice turns source coordinates into output beats. It has three units: the cache (svc_cache), which looks up tags, requests missing blocks, takes fills and reads each 2x2 footprint from four banks in one cycle; the filter (svc_filter), which interpolates Y, U and V bilinearly; and the blend and packer (svc_blend_pack), which blends the two samples of a pixel, assembles 4:2:2 output words and drives the slice's request port. The bit-accurate model of the arithmetic is model/sample.py.

Structure
~~~~~~~~~

The cache holds 64 lines of one 8x8 block each, in 32 sets of two ways. A source pixel (x, y) lies in block (bx, by) = (x >> 3, y >> 3), 9 bits each. The set index is {by[2:0], bx[1:0]}, so the up to four blocks of one footprint always fall in four different sets. Line number l is {set, way}. This is the number that a block request carries and that the fill bus returns.

.. list-table:: Line state
   :header-rows: 1

   * - item
     - storage
     - content
   * - tag word of a set
     - fakeram_32x46, word = set
     - way 0 tag in bits 14:0, way 1 tag in bits 37:23, other bits zero; tag = {camera[1:0], bx[8:2], by[8:3]}
   * - valid
     - one flop per line
     - set when the line is allocated, cleared for every line by view_clear
   * - ready
     - one flop per line
     - cleared when the line is allocated, set when its 16th fill word is written
   * - use count
     - 7 bits per line
     - queued projections that still need the line; the line can only be replaced at zero. A claim or release is added to the count one cycle late, and the zero test includes the one still pending.
   * - recent way
     - one flop per set
     - way of the last hit or allocation, used to pick a victim when both ways are free

The four banks are fakeram_256x64 macros. Bank b = {row parity, pair parity} holds, at word {l, row[2:1]}, the two pixel pairs of one block row with that pair parity, as {pair q + 2, pair q} (q = pair parity, pairs counted inside the block). A footprint covers two rows of opposite parity and at most two pairs of opposite parity, so it needs at most one word of each bank, and all four are read in the same cycle.

Queue
~~~~~

Every projection enters the queue in arrival order, and leaves it in the same order, so samples reach the filter in order. The queue has QUEUE_DEPTH = 64 entries of 47 bits plus four way bits. The two projections of a pixel take two consecutive entries (sample a at an even index). Three pointers walk the queue behind the write pointer: the lookup pointer, the done pointer (entries whose blocks have all been looked up) and the head pointer (the next entry to be read from the banks).

.. list-table:: Queue entry
   :header-rows: 1

   * - bits
     - field
   * - 0
     - empty: proj_skip, not proj_inside, or not proj_accepted; the entry needs no lookup and no bank read
   * - 5:1
     - x0[4:0]
   * - 11:6
     - y0[5:0]
   * - 17:12
     - fx = u[5:0]
   * - 23:18
     - fy = v[5:0]
   * - 31:24
     - side: the weight of sample a in entry a, {accepted, ray_last} in bits 1:0 of entry b
   * - 33:32
     - camera
   * - 40:34
     - x0[11:5]
   * - 46:41
     - y0[11:6]
   * - way bits
     - way of block k (k = {dy, dx}), written one cycle after block k is looked up. A head read in that cycle takes the pending way.

Lookup
~~~~~~

A footprint at (x0, y0) = (u >> 6, v >> 6) needs block 0 = (x0, y0) and, when x0[2:0] = 7, block 1 = (x0 + 1, y0), when y0[2:0] = 7, block 2 = (x0, y0 + 1), and when both are 7, block 3. The blocks are looked up one per cycle in the order 0, 1, 2, 3. When no older entry waits for its lookup, the tag read of block 0 is issued in the cycle in which the projection arrives, directly from the slice's projection inputs.

The tag word is compared in the cycle after the read. The result is one of:

.. list-table::
   :header-rows: 1

   * - result
     - condition
     - action
   * - hit
     - a valid way holds the tag (the line may still be waiting for its fill)
     - the use count of the line is raised, and its way is written into the entry
   * - allocate
     - no hit, a way with a zero use count, a block credit and a free fill slot
     - the victim is an invalid free way, else the free way that was not used last; the line becomes valid and not ready, its use count is raised, the block request is queued, and the new tag word is written in the next cycle
   * - wait
     - no hit and no allocation possible
     - the block is read and compared again from the lookup pointer, two cycles later

A tag write takes the single port of the tag array, so the read of the next block waits one cycle. A read issued in the same cycle as the compare that caused the write still sees the old word. The compare therefore takes the word from the pending write instead of the array when both name the same set. Without that bypass a second miss on the same block would allocate it a second time.

A miss does not stop later lookups. Every later footprint queues behind the missing one, and its own misses are requested at once, so block fills overlap up to the two block credits. A second footprint that needs an allocated line before its fill has ended hits, and waits in the queue for the fill.

Fills
~~~~~

The fill engine returns a block as 16 bank words, rows in order and two halves per row. A fill word of row r and half h is written to bank {r[0], h} at word {fill_line, r[2:1]} in the cycle it arrives. The cache counts the words of each requested line in a table of four pending lines, and marks the line ready at the 16th. A fill has priority at the banks. A footprint read waits for every cycle with a fill word, because the read needs all four banks.

Footprint read
~~~~~~~~~~~~~~

The entry at the head is read when its lookup is done, every line that it needs is ready, no fill word arrives in that cycle, and, for sample a, the back end has a free pixel slot. An empty entry only needs its lookup to be done. When the head entry's last block is being compared in the same cycle and hits, its way is taken straight from the compare, so a footprint that hits is read in the cycle of its last compare. The read lowers the use count of each line of the footprint.

The banks are enabled in every cycle in which the head entry is not empty, whether it is issued or not. The decision to issue therefore reaches only the footprint register, the pointers and the counts, and not the bank enables. A bank read that is not issued is never captured. The readiness of each block is looked up for both ways, and the way from the compare or the queue only selects between the two.

Bank {r, p} is addressed with the row of parity r among y0 and y0 + 1 and the pair of parity p among the pairs x0 >> 1 and (x0 >> 1) + 1. The line is that of the block holding this row and pair. When x0 is even the pair of the other parity is not needed, and its bank reads a word of block 0 that the filter ignores.

Hit latency
~~~~~~~~~~~

The latency of a hit is counted from the cycle in which proj_valid is high to the cycle in which sample_valid is high, with the queue idle.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - first tag read, issued from the projection inputs
     - 1
   * - further tag reads, one for each further block
     - 0 to 3
   * - last compare, way select, bank address
     - 1
   * - bank read into the footprint register
     - 1
   * - pair select, chroma alignment and differences
     - 1
   * - horizontal and vertical interpolation
     - 2
   * - coordinate to filtered sample
     - 6 to 9 (5 plus the number of blocks)

An empty projection takes 6 cycles. A hit waits longer when older entries are still queued, when a fill word takes the banks, or when a tag write takes the tag port.

Miss queue and advance
~~~~~~~~~~~~~~~~~~~~~~

The memory answers a read after 120 cycles. A block costs eight reads issued one a cycle and 16 fill words, and the request and fill buses add a register stage at each slice mouth, so a block is back about 150 cycles after its request. At PIXEL_INTERVAL 8 about 19 pixels arrive meanwhile. The secant loop and the projector cannot stall and hold about 20 pixels between the ray generator and the cache. The queue must take every pixel in flight, and should cover a fill as well, so it holds 32 pixels (64 projections): the 20 in flight and 12 more (96 cycles). A miss that blocks the head therefore holds the ray generator for about 50 cycles.

The cache reserves a pixel slot when ray_issue is high and returns it when sample b of that pixel leaves the queue. advance is high while fewer than 32 slots are reserved; it is the inverted top bit of the registered slot count, so it leaves the cache straight from a register. The ray generator must issue a pixel only in a cycle in which advance is high and pulse ray_issue in that cycle. advance falls in the cycle after the issue that takes the last slot, so every pixel that has been issued fits.

A second count limits the pixels between the queue and the packer to 16, the two rows that the packer can hold. It is lowered when sample a leaves the queue and raised by 8 when the packer sends the last data flit of a row.

Filter
~~~~~~

Pixels are 16-bit YUYV 4:2:2: pair p of a row holds Y(2p), U, Y(2p + 1) and V in bytes 0 to 3. Every pixel of the footprint takes Y from its own byte and U and V from its own pair. Chroma is therefore replicated within a pair and then filtered like luma. With fx = u[5:0], fy = v[5:0] and the four pixels p00 = (x0, y0), p10 = (x0 + 1, y0), p01 = (x0, y0 + 1), p11 = (x0 + 1, y0 + 1), each channel is

.. code-block:: text

   top    = (64 - fx) * p00 + fx * p10
   bottom = (64 - fx) * p01 + fx * p11
   sample = ((64 - fy) * top + fy * bottom + 2048) >> 12

The result is exact with one rounding, half up, at the end. The RTL forms top = 64 p00 + fx (p10 - p00) and bottom - top = 64 (p01 - p00) + fx (p11 - p01 - p10 + p00), and then 64 top + fy (bottom - top). This gives the same integer.

Blend
~~~~~

Sample a is invalid when its projection is empty, and both samples are invalid when the ray was not accepted. The weight w (0 to 255) is the share of sample a in units of 1/256.

.. list-table::
   :header-rows: 1

   * - valid samples
     - output per channel
     - flags
   * - a and b
     - (w a + (256 - w) b + 128) >> 8
     -
   * - a only
     - a
     -
   * - b only
     - b
     -
   * - neither
     - BACKGROUND (Y in 7:0, U in 15:8, V in 23:16)
     - NO_CAMERA
   * - ray not accepted
     - BACKGROUND
     - NO_CAMERA and REJECTED

The RTL computes 256 b + w' (a - b) + 128 with w' = w, 256 or 0. The two flags are sticky over the view and cleared by view_clear.

Packer
~~~~~~

Pixels arrive in tile order, so every eight consecutive pixels form one tile row. A pair of pixels becomes {V, Y odd, U, Y even}, where U and V are the averages of the two pixels' chroma rounded half up, (c0 + c1 + 1) >> 1. A tile row becomes three request flits:

.. list-table::
   :header-rows: 1

   * - flit
     - request_kind
     - request_data
   * - write header
     - 0
     - x of the row's first pixel in 15:0, y in 31:16
   * - write data 0
     - 1
     - pairs 0 and 1 (pixels x to x + 3), pixel x in bytes 0 and 1
   * - write data 1
     - 1
     - pairs 2 and 3 (pixels x + 4 to x + 7)
   * - block request
     - 2
     - camera in 1:0, line in 7:2, bx in 16:8, by in 25:17
   * - status
     - 3
     - NO_CAMERA in bit 0, REJECTED in bit 1

The two words form the 16-byte beat at OUT_BASE + y OUT_PITCH + 2 x, word 0 in bytes 0 to 7. The packer takes the row's origin from a FIFO of eight entries, which is filled from proj_ray_x and proj_ray_y at sample a of every pixel with ray_x[2:0] = 0. After the row that holds the last pixel of the view and its two data flits, the packer sends one status flit.

One flit is loaded into the request register at a time and held until request_ready. A block request goes first, except between a write header and its two data flits, which are always consecutive among the slice's flits. A write header needs a write credit. The slice has 10 write credits after reset and after view_clear, and gets one back for every credit flit with credit_valid, credit_slice equal to slice_id and credit_write. Block requests use block credits in the same way (2 credits, credit_block), taken when a line is allocated. A block request waits in a queue of two entries, which the credits keep from overflowing.

Unit ports
~~~~~~~~~~

All three units run on clk_core with the synchronous reset rst_n. Ports that only connect the three units to each other (footprint_*, sample_*, block_*, row_release) are not listed.

.. list-table:: svc_cache
   :header-rows: 1

   * - port
     - dir
     - bits
     - function
   * - slice_id
     - in
     - 2
     - slice index, for the credit bus
   * - view_clear
     - in
     - 1
     - view start pulse, clears every valid bit and the block credits
   * - ray_issue
     - in
     - 1
     - the ray generator issues a pixel in this cycle
   * - advance
     - out
     - 1
     - the ray generator may issue a pixel
   * - proj_valid, proj_second
     - in
     - 1, 1
     - a projection, sample b when proj_second is high; sample a and b of every pixel arrive in that order
   * - proj_camera, proj_u, proj_v
     - in
     - 2, 18, 18
     - absolute camera and unsigned 12.6 source coordinates
   * - proj_inside, proj_skip, proj_accepted
     - in
     - 1, 1, 1
     - the sample is valid only with inside, not skip, and accepted
   * - proj_weight, proj_ray_last
     - in
     - 8, 1
     - weight of sample a (taken at sample a), last pixel of the view (taken at sample b)
   * - fill_valid, fill_line, fill_row, fill_half, fill_data
     - in
     - 1, 6, 3, 1, 64
     - a fill word for this slice, after the slice's own decode of fill_slice
   * - credit_valid, credit_slice, credit_block
     - in
     - 1, 2, 1
     - credit bus

.. list-table:: svc_blend_pack
   :header-rows: 1

   * - port
     - dir
     - bits
     - function
   * - slice_id, view_clear
     - in
     - 2, 1
     - as for svc_cache; view_clear also resets the write credits and the sticky flags
   * - background
     - in
     - 24
     - the BACKGROUND register
   * - proj_valid, proj_second, proj_ray_x, proj_ray_y
     - in
     - 1, 1, 16, 16
     - the same projection inputs as svc_cache, for the row origins
   * - credit_valid, credit_slice, credit_write
     - in
     - 1, 2, 1
     - credit bus
   * - request_valid, request_kind, request_data, request_ready
     - out, out, out, in
     - 1, 2, 64, 1
     - the slice's request port

Verification
~~~~~~~~~~~~

tests/unit/cache/run.sh lints the three units with verilator -Wall and runs a Verilator testbench of the three units together. The testbench holds each issued pixel for 160 cycles before it reaches the cache, answers block requests after 120 to 140 cycles from a fill stand-in, and returns credits after random delays with credit flits for another slice mixed in. request_ready is low in one cycle of five. Source pixels are a hash of the view, camera, row and pair, which the testbench and tests/unit/cache/gen_vectors.py compute alike. Every write header, data and status flit is compared with model/sample.py. Three views are run:

.. list-table::
   :header-rows: 1

   * - view
     - content
     - result
   * - 0
     - 4,608 pixels of smooth mappings with seams, random far footprints, four-block footprints, invalid samples and rejected rays; coordinates above 2048 in both axes
     - 643 block requests, 64,446 cycles
   * - 1
     - the source coordinates of the last 512 pixels of view 0 with different source data
     - 73 block requests, 7,085 cycles
   * - 2
     - 768 pixels at one pixel every 64 cycles in a region of 18 blocks
     - 1,409 projections checked for a latency of exactly 5 plus their number of blocks

View 1 fails when view_clear is withheld from the cache (option +keep_lines of the testbench). View 0 is bound by the two block credits, about 80 cycles per block at this miss rate, and is not a throughput figure.
