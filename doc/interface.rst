=======================
SCL ports and registers
=======================

The block is seen through the ports of ``scl_top``: four pixel input and four pixel output
stripes, a 128-bit AXI4 master for the stress map, a request and acknowledge register port, and
scan. Inside, the top reaches each partition ``scl_stripe`` through its pixel ports and a 32-bit
stripe port each way. This page gives the ports, beats and registers, with the outcome wherever
two requests meet. The arithmetic, the counter loop and the streaming rules that stand behind
them are given in *SCL specification*.

Access types used below: RW (read and write), RO (read only, writes ignored), W1C (write 1 to
clear, writing 0 has no effect) and W1S (write 1 to request, cleared by the block). Unused bits
read 0 and are ignored on write.

Top ports
=========

The stripe number s runs from 0 to 3. Each port is sampled or driven on the rising edge of the
clock in its row.

.. csv-table::
   :header: "Port", "Dir", "Bits", "Clock", "In reset", "Description"
   :widths: 17, 6, 6, 10, 9, 52

   ``clk_pix``, in, 1, , , "Pixel clock, 1.1 GHz"
   ``clk_fab``, in, 1, , , "Fabric clock, 800 MHz, asynchronous"
   ``clk_reg``, in, 1, , , "Register clock, 50 MHz, asynchronous"
   ``rst_pix_n``, in, 1, async, , "Pixel-domain reset, active low, synchronized inside"
   ``rst_fab_n``, in, 1, async, , "Fabric-domain reset and AXI interface reset, active low"
   ``rst_reg_n``, in, 1, async, , "Register-domain reset, active low"
   ``vi<s>_valid``, in, 1, clk_pix, , "Pixel valid. There is no back-pressure."
   ``vi<s>_sol``, in, 1, clk_pix, , "First pixel of a line, qualified by valid"
   ``vi<s>_sof``, in, 1, clk_pix, , "First pixel of a frame, qualified by valid"
   ``vi<s>_rgb``, in, 36, clk_pix, , "[35:24] R, [23:12] G, [11:0] B, linear, unsigned"
   ``vo<s>_valid``, out, 1, clk_pix, 0, "Output valid"
   ``vo<s>_sol``, out, 1, clk_pix, 0, "Line start, delayed with the pixel"
   ``vo<s>_sof``, out, 1, clk_pix, 0, "Frame start, delayed with the pixel"
   ``vo<s>_wrgb``, out, 48, clk_pix, 0, "[47:36] W, [35:24] R, [23:12] G, [11:0] B"
   ``m_axi_*``, , , clk_fab, , "AXI4 master, see `AXI4 master`_"
   ``reg_req``, in, 1, clk_reg, , "Access request"
   ``reg_we``, in, 1, clk_reg, , "1 for a write"
   ``reg_addr``, in, 12, clk_reg, , "Byte address, bits 1:0 ignored"
   ``reg_wdata``, in, 32, clk_reg, , "Write data"
   ``reg_rdata``, out, 32, clk_reg, , "Read data, valid while reg_ack is 1 for a read"
   ``reg_ack``, out, 1, clk_reg, 0, "Acknowledge"
   ``scan_en``, in, 1, , , "Scan shift enable, 0 in func mode"
   ``scan_in``, in, 40, , , "Chain inputs. Bits 8s to 8s+7 feed ``u_stripe<s>``, 32 to 36 the top's clk_pix chains, 37 and 38 its clk_fab chains, 39 its clk_reg chain."
   ``scan_out``, out, 40, , , "Chain outputs, numbered as scan_in"

Pixel ports
-----------

- The input is sampled in every clk_pix cycle. A cycle with vi_valid at 0 is a gap, and gaps may
  fall anywhere, including inside a line or a cell.
- vi_sol and vi_sof count only with vi_valid. A valid pixel with vi_sof is a line start whether
  or not vi_sol is set.
- Each accepted pixel appears at the outputs exactly ``PIXEL_LATENCY`` = 13 clk_pix cycles later,
  with vo_valid, vo_sol and vo_sof equal to the input flags. A cycle with vo_valid at 0 carries
  vo_wrgb, vo_sol and vo_sof at 0.
- The output value follows the arithmetic of *SCL specification*. With all registers at their
  reset values, W is 0 and R, G and B pass unchanged.
- vi<s> drives ``u_stripe<s>`` directly, with no register of the top between.

Register port
-------------

An access is a four-phase handshake on clk_reg.

#. The host raises reg_req with reg_addr, reg_we and reg_wdata stable.
#. The block carries out the access and raises reg_ack, with reg_rdata valid for a read.
#. reg_ack and reg_rdata hold until the host lowers reg_req.
#. The block then lowers reg_ack. The host may raise reg_req again once it sees reg_ack low.

The host keeps address, direction and data stable while reg_req is high. Only one access is in
progress at a time, and register accesses cannot overlap. All accesses are acknowledged,
including those to reserved addresses and refused writes.

.. csv-table::
   :header: "Addresses", "Space"
   :widths: 20, 80

   "0x000 to 0x3FF", "Top registers, word offset addr[9:2]"
   "0x400 to 0x7FF", "Partition registers, word offset addr[9:2]. Writes go to all four partitions. Reads return the partition selected by RD_STRIPE."
   "0x800 to 0xFFF", "Reserved. Reads return 0 and writes are ignored."

AXI4 master
-----------

The master streams cell rows between DRAM and the staging FIFOs. It uses one ID for reads and
one for writes, and only INCR bursts of 16-byte beats.

.. csv-table::
   :header: "Signals", "Dir", "Bits", "Value or use"
   :widths: 30, 6, 6, 58

   "``m_axi_awid``, ``m_axi_arid``", out, 4, "0"
   "``m_axi_awaddr``, ``m_axi_araddr``", out, 40, "Burst address, a multiple of 256"
   "``m_axi_awlen``, ``m_axi_arlen``", out, 8, "Beats less one, 3 to 15"
   "``m_axi_awsize``, ``m_axi_arsize``", out, 3, "4 (16 bytes a beat)"
   "``m_axi_awburst``, ``m_axi_arburst``", out, 2, "1 (INCR)"
   "``m_axi_awvalid``, ``m_axi_awready``", "out, in", 1, "Write address handshake"
   "``m_axi_wdata``", out, 128, "Two cells, the even cell in [63:0] and the next one in [127:64]"
   "``m_axi_wstrb``", out, 16, "All ones"
   "``m_axi_wlast``, ``m_axi_wvalid``, ``m_axi_wready``", "out, out, in", 1, "Write data handshake"
   "``m_axi_bid``, ``m_axi_rid``", in, 4, "Not checked"
   "``m_axi_bresp``, ``m_axi_rresp``", in, 2, "OKAY or EXOKAY is success, SLVERR or DECERR an error"
   "``m_axi_bvalid``, ``m_axi_bready``", "in, out", 1, "Write response handshake, one response a burst"
   "``m_axi_arvalid``, ``m_axi_arready``", "out, in", 1, "Read address handshake"
   "``m_axi_rdata``", in, 128, "Two cells, as for wdata"
   "``m_axi_rlast``, ``m_axi_rvalid``", in, 1, "Read data"
   "``m_axi_rready``", out, 1, "1 outside reset"

- The row of stripe s for cell row r starts at ``BASE + r * ROW_STRIDE + s * STRIPE_STRIDE`` and
  holds N = WIDTH/4 cells of 8 bytes, little endian, in N/2 beats. The sum is taken modulo 2^40.
- A row is cut into bursts of 16 beats. The last burst carries the rest, 4 to 16 beats, since
  WIDTH is a multiple of 32.
- BASE and the strides are multiples of 256 bytes, and each burst starts 256-byte aligned and
  carries at most 256 bytes. No burst crosses a 4 KB boundary.
- A read burst is issued only when the read staging FIFO has room for all of its beats, so
  RREADY never throttles the fabric. An AW is issued only when its whole burst is in the write
  staging FIFO. W data may be presented before, with or after its AW, as AXI4 allows.
- A read of a row of a stripe is not issued while a write of the same row of that stripe is
  outstanding, from its first writeback grant until the B response of its last burst. Other
  reads and writes are not ordered against each other.
- An error response on any beat of a load ends that load with LOAD_END(error) and sets
  STATUS.READ_ERROR. Whether the remaining bursts of that row are still read is free. An error
  response to a write sets STATUS.WRITE_ERROR. No transfer is retried.
- The master issues nothing new while a stop is requested by a reset (see `Resets at the
  ports`_).

Partition ports
===============

.. csv-table::
   :header: "Port", "Dir", "Bits", "Description"
   :widths: 16, 6, 6, 72

   ``clk_pix``, in, 1, "Pixel clock"
   ``rst_pix_n``, in, 1, "Synchronous reset, active low, from the top's synchronizer"
   "``vi_valid``, ``vi_sol``, ``vi_sof``", in, 1, "As vi<s>_* of the top"
   ``vi_rgb``, in, 36, "As vi<s>_rgb"
   "``vo_valid``, ``vo_sol``, ``vo_sof``", out, 1, "As vo<s>_* of the top"
   ``vo_wrgb``, out, 48, "As vo<s>_wrgb"
   ``sd_valid``, in, 1, "Down beat valid"
   ``sd_kind``, in, 2, "Down beat kind"
   ``sd_data``, in, 32, "Down beat"
   ``sd_credit``, out, 1, "One-cycle pulse for each freed down receive entry"
   ``su_valid``, out, 1, "Up beat valid"
   ``su_kind``, out, 2, "Up beat kind"
   ``su_data``, out, 32, "Up beat"
   ``su_credit``, in, 1, "One-cycle pulse for each freed up receive entry at the top"
   ``scan_en``, in, 1, "Scan shift enable"
   ``scan_in``, in, 8, "Chain inputs"
   ``scan_out``, out, 8, "Chain outputs"

Each partition input goes first to a flop and each output comes from one. All ports are on
clk_pix, and the outputs are 0 in reset.

Stripe port beats
-----------------

A sender starts with ``PORT_CREDITS`` = 16 credits after reset, spends one for each beat, and
gets one back with each credit pulse. Each receiver has a ``PORT_BUFFER`` = 16-entry buffer,
which always drains. Beats of one direction arrive in the order sent. Bits not listed are 0 when
sent and ignored when received, and a control or event type not listed is ignored.

Down, top to partition:

.. csv-table::
   :header: "Kind", "Type [31:28]", "Beat", "Fields"
   :widths: 8, 12, 18, 62

   "0 (KIND_CELL)", , "cell data", "Two beats a cell in cell order, word[31:0] first, then word[63:32]"
   "1 (KIND_REG)", , "register header", "[31] write, [7:0] word offset. The top sends a write's data beat right after its header."
   "1 (KIND_REG)", , "register data", "[31:0] value written"
   "2 (KIND_CTRL)", 1, "LOAD_START", "[27] half, [11:0] row"
   "2 (KIND_CTRL)", 2, "LOAD_END", "[0] error"
   "2 (KIND_CTRL)", 3, "WB_GRANT", "[6:0] beats, 16 to 64 in steps of 16"
   "2 (KIND_CTRL)", 4, "COMMIT", ""
   "2 (KIND_CTRL)", 5, "ENABLE", "[27] enable, [23:11] LINES, [10:0] WIDTH"
   "3", , "reserved", "Ignored"

Up, partition to top:

.. csv-table::
   :header: "Kind", "Type [31:28]", "Beat", "Fields"
   :widths: 8, 12, 18, 62

   "0 (KIND_CELL)", , "cell data", "Writeback, two beats a cell as down"
   "1 (KIND_REG)", , "read reply", "[31:0] value, one reply for each read header"
   "2 (KIND_EVENT)", 1, "SWAP", "[27] frame_start, [26] released, [25] released half, [24] wb_valid, [23:12] wb_row, [11:0] new_row"
   "2 (KIND_EVENT)", 2, "COMMIT_DONE", ""
   "2 (KIND_EVENT)", 3, "UNDERRUN", "[11:0] row"
   "3", , "reserved", "Ignored"

Four consecutive cell beats make one AXI data beat, [31:0] first. The partition acts on the down
beats as follows.

- LOAD_START to a half that is not active opens a load into it. It sets the half's tag to the
  row, clears valid, sets loading and starts at cell 0. The top sends LOAD_START only while no
  load is open on that port, and only after it has received every writeback beat of that half.
  A LOAD_START for the active half, or for a half that still owes writeback beats, opens no load,
  and the beats of its load are discarded up to its LOAD_END. Such a LOAD_START belongs to a load
  that a later release cancelled.
- A cell beat with a load open fills the next 32 bits of the half, cell by cell, low word first.
  Beats past 2N are dropped.
- LOAD_END with a load open closes it and sets valid when error is 0, exactly 2N cell beats
  arrived and no underrun abandoned the load, before the LOAD_END or in its cycle.
- WB_GRANT makes the partition send the next n cell beats of the half being written back,
  starting from cell 0 of each writeback and no sooner than 32 cycles after the latest swap.
- COMMIT and ENABLE act as in *SCL specification*, Registers, commit and enable.
- A read header makes the partition send one read reply. A write header and its data beat write
  the shadow copy.

Top registers
=============

The top registers are reset by rst_pix_n only, since the register file runs on clk_pix.

.. csv-table::
   :header: "Address", "Name", "Bits", "Access", "Reset", "Description"
   :widths: 9, 15, 8, 8, 11, 49

   0x000, CTRL, [0], RW, 0, "ENABLE. A change from 0 to 1 takes the raster and address registers and starts video. A change to 0 disables it."
   , , [1], W1S, 0, "COMMIT. Writing 1 requests a commit. Reads 1 until all four partitions have applied it."
   0x004, STATUS, [3:0], W1C, 0, "UNDERRUN, one bit a stripe, set by its UNDERRUN event"
   , , [4], W1C, 0, "READ_ERROR, an AXI read error response"
   , , [5], W1C, 0, "WRITE_ERROR, an AXI write error response"
   , , [6], W1C, 0, "REFUSED, a partition register write was refused during a commit"
   , , [8], RO, 0, "COMMIT_PENDING, as CTRL.COMMIT"
   , , [9], RO, 0, "BUSY, a load, a writeback or an AXI transfer is in progress or waiting"
   0x008, WIDTH, [10:0], RW, 0, "Pixels a stripe line, a multiple of 32 from 32 to 1920. Taken at enable."
   0x00C, LINES, [12:0], RW, 0, "Lines a frame, a multiple of 4 from 8 to 4320. Taken at enable."
   0x010, BASE_LO, [31:8], RW, 0, "Map base address, bits 31:8. Taken at enable."
   0x014, BASE_HI, [7:0], RW, 0, "Map base address, bits 39:32. Taken at enable."
   0x018, ROW_STRIDE, [31:8], RW, 0, "Bytes between cell rows. Taken at enable."
   0x01C, STRIPE_STRIDE, [31:8], RW, 0, "Bytes between stripes of one row. Taken at enable."
   0x020, RD_STRIPE, [1:0], RW, 0, "Stripe whose partition registers are read"
   0x024, FRAME_COUNT, [31:0], RO, 0, "Frame starts of stripe 0 since the last enable, that is every valid sof while video is enabled. Two frame starts whose SWAP events merged count once. Wraps."
   0x028, ID, [31:0], RO, 0x53434C01, "Block identifier"
   0x02C to 0x3FC, reserved, , , 0, "Reads 0, writes ignored"

A bit that the block sets in the same cycle as software clears it stays set. WIDTH and LINES
values outside their ranges are not supported. The strides and BASE are chosen by software so
that rows and stripes do not overlap in DRAM.

Partition registers
===================

The partition registers exist in each partition as a shadow and an active copy, reset by
rst_pix_n to 0. Writes go to the shadow of all four partitions. Reads return the shadow of the
partition selected by RD_STRIPE. A commit copies the shadows to their active copies.

.. csv-table::
   :header: "Address", "Offset", "Name", "Bits", "Access", "Description"
   :widths: 10, 8, 13, 8, 8, 53

   0x400, 0, CR, [11:0], RW, "White reciprocal for R, Q2.10"
   0x404, 1, CG, [11:0], RW, "White reciprocal for G, Q2.10"
   0x408, 2, CB, [11:0], RW, "White reciprocal for B, Q2.10"
   0x40C, 3, KR, [11:0], RW, "White content in R, Q1.11"
   0x410, 4, KG, [11:0], RW, "White content in G, Q1.11"
   0x414, 5, KB, [11:0], RW, "White content in B, Q1.11"
   0x418, 6, THRESH, [15:0], RW, "Stress threshold"
   0x41C, 7, TOL, [11:0], RW, "Luminance tolerance, drive moved per pixel at most"
   0x420, 8, LEAK_W, [15:0], RW, "Leak a line, white"
   0x424, 9, LEAK_R, [15:0], RW, "Leak a line, red"
   0x428, 10, LEAK_G, [15:0], RW, "Leak a line, green"
   0x42C, 11, LEAK_B, [15:0], RW, "Leak a line, blue"
   0x430, 12, PSTATUS, [0], RO, "Underrun seen since the pixel reset (sticky)"
   , , , [1], RO, "Half 0 valid"
   , , , [2], RO, "Half 1 valid"
   , , , [27:16], RO, "Active row"
   "0x500 + 0x40e + 4i", "0x40 + 16e + i", "CURVE[e][i]", [11:0], RW, "bp, breakpoint of segment i of emitter e (0 W, 1 R, 2 G, 3 B)"
   , , , [21:12], RW, "base"
   , , , [29:22], RW, "slope, Q4.4"

PSTATUS is live and has no shadow. The offsets 13 to 63, the curve slots with i of ``SEGMENTS``
or more, and 0x80 to 0xFF are reserved. They read 0 and writes to them are ignored.

Where requests meet
===================

.. csv-table::
   :header: "Requests", "Outcome"
   :widths: 34, 66

   "Partition register write against a commit", "A write acknowledged before the COMMIT request is part of that commit. A write between the request and the last COMMIT_DONE is refused. It is acknowledged and dropped, and STATUS.REFUSED is set."
   "Shadow write while a commit is pending", "Refused as above. Reads are still served and return the shadow."
   "Top register write while a commit is pending", "Accepted as usual."
   "COMMIT written while video runs, in frame N", "COMMIT goes to the partitions once each stripe has reported a frame start after the request, and each partition applies it at its next sof. A request in the middle of frame N applies at the sof of frame N+2, within the frame-length bound of *SCL specification*, Registers, commit and enable."
   "COMMIT written while one is pending", "No further effect."
   "COMMIT and ENABLE set by one write while disabled", "The commit is sent first, at once, so it is applied before the first frame."
   "Disable while a commit waits for frame starts", "The COMMIT is sent at once and applied on arrival."
   "Disable while a partition holds a COMMIT for its next sof", "Applied when the partition takes the disable."
   "COMMIT applied on arrival against pixels in the pipeline", "The partition copies every register group in one cycle, at every stage. A pixel in the pipeline at that moment can use old values in its earlier levels and new ones in its later levels."
   "Write of WIDTH, LINES, BASE or a stride during video", "Stored and read back at once. It takes effect at the next change of ENABLE from 0 to 1."
   "ENABLE set while STATUS.BUSY is 1", "Not supported. Software waits for BUSY to read 0 before enabling again."
   "Register access against row streaming on one stripe port", "The kinds interleave on the port, and each keeps its order. A register write between cell beats of a load does not move the load's cell pointer. On the up port a read reply waits only for events and goes ahead of writeback beats (see *SCL specification*, Stripe port). On the down port each waits only for the beats queued ahead of it."
   "AXI read after a write of the same row", "The read waits for the B response of the write's last burst. Reads and writes of different rows or stripes are issued in any order."
   "LOAD_START to the active half", "Discarded. No load is then open, so its cell beats and LOAD_END are discarded too."
   "Cell data with no load open", "Discarded."
   "LOAD_END with no load open", "Discarded."
   "Load beats in the cycle of the underrun that abandons their load, or after it", "Discarded until the next LOAD_START, LOAD_END included. Late data is not stored as the next row."
   "SWAP and UNDERRUN events of one swap", "The SWAP comes first. Underruns that wait together are sent as one UNDERRUN with the newest row."
   "COMMIT_DONE and the SWAP of the sof that applied it", "The SWAP comes first."
   "Disable while a writeback is in progress", "A half released before the disable is still written back to its last beat, and STATUS.BUSY clears after it. The two resident rows are not written back."
   "Reset during a register access", "rst_pix_n: the access waits and completes after the pixel domain leaves reset. rst_reg_n: the access may or may not have been carried out, and it is not acknowledged."
   "Reset during an AXI transfer", "rst_pix_n: the master completes the W beats owed and takes all outstanding R beats and B responses before the crossing is cleared. rst_fab_n: every transfer in flight is dropped on both sides, and loads in flight end with LOAD_END(error). A writeback that has started is granted to its end and its beats are dropped, so the row keeps its older DRAM copy. No STATUS bit records the dropped write or the failed load."
   "Reset during a stripe port transfer", "Both ends are in the pixel domain and reset together, so beats and credits in flight are cleared on both sides."

Resets at the ports
===================

Each reset is asserted for at least the minimum length given in *SCL specification*, Resets,
alone or with the others, with all three clocks running. The order of release is free.

.. csv-table::
   :header: "Reset", "Outputs during the reset", "After the reset"
   :widths: 12, 44, 44

   rst_pix_n, "vo_* are 0 from the second clk_pix cycle of the internal reset. reg_ack stays 0 for an access that reaches the pixel domain. The AXI master finishes the transfers it owes and then stays idle.", "Pixels are dropped until the internal reset ends and every valid pixel is accepted from then on. The internal reset can outlast the port reset while AXI transfers drain."
   rst_fab_n, "All AXI valid and ready outputs are 0.", "The master issues new transfers as streaming needs them."
   rst_reg_n, "reg_ack is 0.", "A request raised in the first clk_reg cycle after the release, or held high across it, is served."
