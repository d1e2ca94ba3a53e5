==================
SCL specification
==================

The static color limiter (SCL) sits between the scaler and the panel compensation block of the
8K WRGB OLED TV processor. It splits each linear RGB pixel into white and color drive, keeps a
stress count for each emitter of each 4x4-pixel cell of the panel, and moves luminance away from
an emitter of a cell once that emitter is stressed.

The panel is driven as four stripes of 1,920 pixels. Each stripe has its own partition, which
takes one pixel per cycle of the 1.1 GHz pixel clock. The block therefore handles 4.4 Gpixel/s,
the full 8K 120 Hz raster including blanking.

The stress map (8 bytes a cell, 16.6 MB at 8K) lives in DRAM. A partition keeps only two cell rows
of it in SRAM, the active row and the streaming row, and the top streams rows in and out over a
128-bit AXI4 master. Ports, beat formats and register fields are given in *SCL ports and
registers*.

Levels and units
================

We build two levels. The partition ``scl_stripe`` is hardened once and placed four times, as
``u_stripe0`` to ``u_stripe3`` from west to east. Stripe 0 is the left of the screen. The top
``scl_top`` holds everything else and connects each stripe's pixel ports straight to its
partition, with no logic between.

.. csv-table::
   :header: "Level", "Unit", "Clock", "Function"
   :widths: 12, 22, 12, 54

   partition, ``scl_pixel_in``, clk_pix, "Registers the 36-bit pixel with valid, sol and sof. Counts column and line, so the cell of each pixel is known when it arrives."
   , ``scl_decomp``, clk_pix, Constrained decomposition in three multiply levels.
   , ``scl_stress``, clk_pix, Drive-to-stress curve per emitter and the cell sum per line.
   , ``scl_cbank``, clk_pix, "Eight counter banks, counter reads, leaky update, and the streaming half."
   , ``scl_pixel_out``, clk_pix, "Registers the 48-bit WRGB pixel with valid, sol and sof."
   top, ``scl_reg_if``, clk_reg, Register port front end and its crossing to clk_pix.
   , ``scl_regfile``, clk_pix, "Top registers, partition register accesses, commit sequencing."
   , ``scl_stream_seq``, clk_pix, "Row sequencing for each stripe, writeback grants, loads."
   , ``scl_axi_master``, clk_fab, AXI4 master.
   , staging FIFOs, "clk_pix, clk_fab", "Read and write staging (two ``fakeregfile_128x64`` each), command FIFO pix to fab, completion FIFO fab to pix."
   , stripe port stages, clk_pix, Register stages of the stripe ports in the channels.
   , reset synchronizers, each clock, One per reset port.

SRAMs, clock gates and synchronizer chains are instantiated only inside the wrappers
``scl_sram_sp`` (``fakeram7_128x64``), ``scl_sram_2c`` (``fakeregfile_128x64``), ``scl_icg``
(``ICGx1_ASAP7_75t_R``) and ``scl_sync``. The kit ships no usable simulation model for either
SRAM, so the project keeps its own, with the kit's pin names.

Data flow
---------

A pixel enters ``scl_pixel_in`` and passes the three decomposition levels. When the first pixel
of a cell arrives, ``scl_cbank`` reads that cell's counters, which level 3 needs to decide whether
to move luminance. The result leaves through ``scl_pixel_out`` and also feeds ``scl_stress``,
which converts each emitter's drive into stress and sums it over the cell's pixels on the line.
``scl_cbank`` then applies the leaky update and writes the counters back to the same bank word.
Alongside, the streaming half of the banks exchanges cell rows with DRAM through the stripe port,
the top's staging FIFOs and the AXI master.

Curve segments
--------------

``SEGMENTS`` (curve segments per emitter) is the sizing parameter. It may be set from 4 to 16 in
``scl_pkg``, never at instantiation, and throughput does not depend on it. The plan had 8. We set
it to 4 after the first synthesis, which came out at 46,388 cells with 8 segments, about twice the
estimate. The double-buffered curves and their read-back were the largest single item, and 4
segments gave 39,805 cells (run record *Partition synthesis and the choice of SEGMENTS*). Every
accepted setting misses the estimate (see `Cells and area`_).

Pixel arithmetic
================

The arithmetic is integer and bit-exact. The RTL, the reference model and the testbench compute
the same values.

.. csv-table::
   :header: "Quantity", "Bits", "Format"
   :widths: 34, 12, 54

   "R, G, B input", 12, "unsigned, linear"
   "CR, CG, CB", 12, "unsigned Q2.10, the reciprocals of the white emitter's R, G and B content"
   "KR, KG, KB", 12, "unsigned Q1.11, used as k = min(K, 2048), so at most 1.0"
   "W, residues X_r, X_g, X_b, output drive", 12, unsigned
   TOL, 12, "drive units, the most luminance moved per pixel"
   "THRESH, counters, LEAK_W/R/G/B", 16, stress units
   breakpoint bp, 12, drive units
   base, 10, stress units
   slope, 8, unsigned Q4.4
   pixel stress p, 10, stress units
   cell sum per line, 12, "stress units, at most 4 x 1023"

Level 1 extracts white. For each channel c of R, G and B:

::

   w_c = min(4095, (C * CR_c + 512) >> 10)
   W   = min(w_r, w_g, w_b)

Level 2 forms the color residue:

::

   k_c = min(K_c, 2048)
   q_c = (W * k_c + 1024) >> 11
   X_c = max(0, C - q_c)

Level 3 moves luminance between the white and the color emitters. It uses the cell's counters
cw, cr, cg and cb as read for the cell (zero where `Counter loop`_ says so), with
cmax = max(cr, cg, cb):

::

   white stressed, if cw > cmax and cw > THRESH:
       d    = min(W, TOL, 4095 - max(X_r, X_g, X_b))
       W'   = W - d
       X'_c = min(4095, X_c + ((d * k_c + 1024) >> 11))

   color stressed, else if cmax > THRESH:
       d    = min(4095 - W, TOL, min(X_r, X_g, X_b))
       W'   = W + d
       X'_c = max(0, X_c - ((d * k_c + 1024) >> 11))

   otherwise:
       W' = W,  X'_c = X_c

The output pixel is ``vo_wrgb = {W', X'_r, X'_g, X'_b}``.

- The three levels round half up before each shift. The stress curve truncates.
- A tie between cw and cmax counts as color stressed.
- The first term of each d is the gamut headroom of the receiving emitters, and TOL is the
  luminance tolerance. Because k is at most 1.0, the amount moved into or out of a color channel
  is at most d. The saturations of X'_c therefore cannot act. They are kept to close each intermediate
  value over its width, and coverage will show them unreachable.
- Example: R = G = B = 2048, CR = CG = CB = 0x400 and KR = KG = KB = 0x800 give W = 2048 and
  X = 0. With cw = 5000, color counters 0, THRESH = 4000 and TOL = 256, the white emitter is
  stressed, d = 256 and the output is {1792, 256, 256, 256}.

Stress curves
-------------

Each emitter e (0 W, 1 R, 2 G, 3 B) has a piecewise-linear curve of ``SEGMENTS`` segments, each
with a breakpoint, a base and a slope. The drive x is W' for e = 0 and X'_r, X'_g, X'_b for the
colors.

::

   s = the highest i in 0 .. SEGMENTS-1 with bp[e][i] <= x
   p = 0                                                         if there is no such i
   p = min(1023, base[e][s] + (((x - bp[e][s]) * slope[e][s]) >> 4))   otherwise

The breakpoints need not be sorted, since the rule picks the highest index that qualifies. A
curve whose segment 0 starts above zero gives no stress below that breakpoint.

Leaky counters
--------------

For each emitter the partition sums p over the pixels of one cell on one line (at most four
pixels). Once per cell and line the counter is updated from the value that the cell read:

::

   c' = min(65535, max(0, c + sum_e - LEAK_e))

A line of a cell row thus adds its stress and removes one leak. The counter saturates at both
ends. A stressed cell cannot wrap, and an unstressed cell leaks down to zero. The LEAK of an update
is the one in force for the pixel that read the cell's counters, so a cell read before the sof that
applies a commit is updated with the old LEAK even when its update is formed after that sof.

Raster, cells and counter banks
===============================

WIDTH (pixels in a stripe line) and LINES (lines in a frame) are top registers, taken when video
is enabled. WIDTH is a multiple of 32 and LINES a multiple of 4, within the ranges given with the
registers in *SCL ports and registers*. A cell row has N = WIDTH/4 cells, and a frame has
R = LINES/4 cell rows.

- The column col counts valid pixels since the line start, from 0. The line counts line starts
  since sof, which is line 0. A valid pixel with sof is a line start whether or not sol is set.
- cell = col >> 2 and row = line >> 2.
- A pixel with col >= WIDTH or line >= LINES is outside the raster. It is decomposed with zero
  counters and updates nothing. Column and line tests compare with "at least" to avoid running
  a counter past its end after a wrong or changed size.
- Pixels before the first sof after enable, and all pixels while video is disabled, are
  decomposed with zero counters and update nothing.

A counter word is 64 bits, with W in [15:0], R in [31:16], G in [47:32] and B in [63:48]. DRAM
uses the same layout, little endian, with cell c of row r of stripe s at

::

   BASE + r * ROW_STRIDE + s * STRIPE_STRIDE + 8 * c

Each partition has eight ``fakeram7_128x64`` banks, and each bank holds both halves. Cell c of a
half lives in bank ``c mod 8`` at word ``half * 64 + (c >> 3)``. A full row of 480 cells uses 60
words of each bank half.

Counter loop
============

The counters of cell c are read from its bank when the cell's first pixel (col = 4c) is accepted
at the input register. The read completes before that pixel reaches level 3, and no prefetch is
needed. All pixels of the cell on that line use the counters of that read.

- The update of a cell is formed when its fourth pixel (col = 4c+3) has passed the stress curve.
  A partial last cell is updated when its line ends, at the next line start, sof or disable. The
  update is written to the same bank and word.
- A line with fewer than 32 valid pixels (a runt line) updates no counters. The partition holds
  the updates of a line's first eight cells until the line's pixel at col = 31 arrives, and drops
  them if the line ends first.
- A read of a cell whose update is held, or is still queued for its SRAM write, returns that
  update (forwarding).
- While the active half is invalid (see `Row streaming`_), counter reads return zero without an
  SRAM read, and no update is written into the half.

Together these rules make the counters independent of timing. Once runt lines drop out, two reads
of one cell are at least 32 valid pixels apart, and forwarding covers any update that has not
reached the SRAM by then. A read therefore sees all earlier updates of its cell.

Bank slots
----------

A bank takes one access a cycle. Pixel-loop reads have priority. Each bank has one update slot
(bank 0 has two), and a waiting update is written in the next cycle without a pixel read of its
bank. Streaming reads and writes take only cycles with no pixel read and no update for their bank,
and none in the 32 cycles after a swap. Because cells are interleaved over the eight banks and
WIDTH is a multiple of 32, full lines read each bank at most once in 32 cycles, across line ends
too. Short lines can bring two reads of one bank closer, down to consecutive cycles for lines of
one pixel, and the writes and streaming accesses of that bank wait meanwhile.

- An update waiting in its slot, or held while its line is known to reach col = 31, is forwarded
  to a read of its cell in the same cycle. At width 32 with no blanking, cell 0 is read again one cycle
  after the line's 32nd pixel, while its update still waits behind that read.
- The loop's write of a cell must land before that cell is read again. The counter-loop model
  holds the rules with updates formed up to 29 cycles after the cell's fourth pixel and fails at
  30. The RTL requests the write 19 cycles after the fourth pixel.
- When the streaming queue is full, the partition stops taking cell beats from its down receive
  buffer. With line starts on consecutive cycles bank 0 is read in every cycle, so streaming and
  the down port wait until such input stops. No wait is circular, but the rule that receive
  buffers always drain (see `Stripe port`_) holds only once the input leaves the bank free.

Cycle budget
------------

The stages follow from the pipelining rule for 909 ps at the slow corner: a 12x12 multiply takes
two stages, and a 16-bit add or compare takes one. The table counts register stages of the RTL,
with the input register as R0. The first pixel of cell c is in R0 at cycle 0, so its fourth pixel
is there at cycle 3 at full rate.

.. csv-table::
   :header: "Step", "Stages", "Cycle of the first pixel's result"
   :widths: 60, 12, 28

   "input register, then column, line and cell tags", "R0, R1", 1
   "level 1 (multiply, round, saturate and minimum)", R2 to R4, 4
   "level 2 (multiply, subtract and clamp)", R5 to R7, 7
   "bank read issued, counters registered", "R6, R7", 7
   "level 3 (mode from the counters at R8, d, multiply, add and saturate)", R8 to R12, 12
   output register (vo_*), R13, 13
   "stress curve (compare, select, multiply, add and saturate)", R13 to R16, 16
   cell line sum, R17, "20, for the fourth pixel"
   update register, R18, 21
   "SRAM write request of the update", slot, 22
   "next pixel read of the bank (cell c+8 in R6)", , 38

The write is requested 19 cycles after the fourth pixel, and the loop closes 16 cycles before the
bank's next pixel read. The SRAM read time behind R7 rests on the typical-only SRAM view and is an
estimate (218 ps clock to output, 50 ps setup and hold, with sign-off's 10% derate). The pixel
latency is 13 cycles (``PIXEL_LATENCY``).

Row streaming
=============

Each bank half carries a valid flag, a 12-bit row tag and a loading flag. Reset, disable and an
underrun clear the valid flag. A load sets it only when it completes without error. Only a valid
half is written back, which keeps a half that was not loaded from overwriting the map.

Swaps
-----

A row swap happens at the start of line l when l is a multiple of 4 and below LINES, provided
video is enabled and a sof has been seen since enable. The sof line (line 0) swaps too. The new
row is r = l/4.

- If the active half holds row r (tag r, valid), it stays active and nothing is released. This
  happens when a sof comes within the first cell row.
- Otherwise, if the other half holds row r and owes no writeback beats, it becomes active.
- In every other case the swap underruns. The other half becomes active anyway, marked invalid,
  and the loop writes nothing into it. A load still running into that half is abandoned, and a
  LOAD_END or cell beat taken in the cycle of the swap is discarded with it, as are its later
  beats until the next LOAD_START. A writeback that the half owes goes on with the cells as
  released.
- The half that leaves active is released to streaming. The first swap after enable releases
  nothing, and an underrun at that swap activates half 0.

A half owes writeback beats from its valid release until its last writeback beat has been sent up
the stripe port. The partition sees it free from the cycle after the port sender takes that beat.
A writeback therefore holds exactly one version of its row, the one at its release. A LOAD_START
for a half that owes is refused with its load. It can only belong to a load that a later release
cancelled, because the top starts a load after it has received every writeback beat of the half,
and holding it would block the grants that free the half. A half that owes never goes active valid,
so each half owes at most one writeback and a stripe at most two. The partition keeps one running
and one waiting.

At each swap the partition sends a SWAP event with the frame-start flag, whether a half was
released, its index, whether it was valid (wb_valid), its row tag (wb_row), and the new row.
The top takes DRAM row numbers from these events only. A frame restarted by an early sof
therefore stays aligned with the map.

Writeback and load
------------------

The sequencer takes each SWAP event as it arrives into the job list of its stripe (one job
worked on and three waiting), and never queues events behind the work that they cause. A SWAP
waiting behind writeback beats in the top's receive buffer would otherwise hold up the burst that
the sequencer waits for. For each release it does the following.

#. If the released half was valid, the top writes row wb_row back. It grants the partition
   WB_GRANT bursts of up to 64 port beats (one AXI burst of 16 beats). On each grant the partition
   sends the next beats of the released half in cell order from cell 0, two beats a cell. It
   starts reading the half no sooner than 32 cycles after the swap, by which time the updates
   still in the loop have landed. The writebacks of a stripe follow the order of its releases.
#. The top then loads row (new_row + 1) mod R into the released half, even when wb_valid was 0.
   It sends LOAD_START for that half only after it has received every writeback beat of the
   half. No cell is then overwritten before it has been read out. LOAD_START sets the tag, clears
   valid, sets loading and resets the cell pointer. The cell beats fill cells in order, and
   LOAD_END sets valid only if it reports no error, exactly 2N beats arrived, and the load is
   still open.
#. A read of a row is issued only once every write of the same row of that stripe has its B
   response back through the completion FIFO. In normal operation this rule does not wait. It
   binds at small rasters, where (new_row + 1) mod R can equal the row just released.

A release cancels the loads aimed at the half that it makes active, which the partition would
discard, and keeps every writeback. Waiting jobs left with neither a writeback nor a load are
dropped, and the new job is appended. Four entries thus hold the job worked on, the two writebacks
that a stripe can owe and the newest load. A load that has sent LOAD_START always runs to its
LOAD_END, so the partition never sees a load without an end.

At enable, the top sends the ENABLE beat to the four partitions and then loads row 0 into half 0
and row 1 into half 1 of each stripe. Eight rows of 2 x WIDTH bytes pass the read staging FIFO at
four bytes a cycle, which takes 4 x WIDTH clk_pix cycles (7.0 us at 8K) plus the fabric's read
latency. The first sof must come no sooner, or row 0 underruns.

Special cases
-------------

- **Underrun.** A row that is not loaded when its first line starts runs with zero counters. Its
  half is invalid, and the loop writes no update into it. The partition sets its sticky
  underrun bit and sends an UNDERRUN event with the row, which sets the stripe's STATUS bit.
  Late load data for that row is discarded rather than stored as the next row. At the first swap
  after enable no half is active yet, and an underrun then activates half 0.
- **Early sof.** A sof before line LINES restarts the frame at line 0 and swaps to row 0. The
  other half then normally holds the next row of the old frame, so row 0 underruns. If the other
  half still holds row 0 valid, because its reload has not started, it becomes active again once
  it owes no writeback beats, and otherwise row 0 underruns (see `Swaps`_). The row that was
  active is released and written back under its own tag. A sof within the first cell row keeps
  row 0 active and releases nothing.
- **Late sof (long frame).** Lines at and after LINES are outside the raster until the next sof.
  Row 0 of the next frame is already loaded, since the last row's swap requested it.
- **Short line.** A line start before col reaches WIDTH ends the line. The partial last cell is
  updated, unless the line is a runt line.
- **Long line.** Pixels at col >= WIDTH are outside until the next line start.
- **Valid gaps.** Gaps may fall anywhere, including inside a cell. A cell keeps the counters of
  its first pixel, and its update waits for its fourth pixel or the line end.
- **AXI read error.** A load that sees an error response ends with LOAD_END(error). Its half
  stays invalid, and the row underruns when it becomes due. STATUS records the read error.
- **AXI write error.** STATUS records the write error. The cells of the failed burst are then
  undefined in DRAM.
- **Disable.** Clearing ENABLE sends the ENABLE beat with enable 0. The partitions clear both
  valid flags and stop updates, and the updates of the two resident rows are not written back.
  A half released before the disable keeps its writeback state and is written back to its last
  beat. Only an ENABLE beat with enable 1 or a reset drops that state. Whether a load requested
  before the disable still runs is free, since its data is not used. STATUS shows streaming busy
  until the last transfer has ended, and video can then be enabled again. The raster run disables
  video in the middle of such a writeback.

Protocol models
---------------

The row streaming and the counter loop were model-checked in Murphi at the smallest sizes at which
requests collide. The row-streaming model has two stripes, two rows of two beats and one credit
each way, and the counter-loop model one partition at width 32 and 8 lines, cycle by cycle.
``make model`` runs six bounded configurations, and the results and what the models leave out are
recorded in *Protocol models*. Among what is left out: timing (the 32-cycle wait after a swap),
video disable, register writes during a commit, widths above 32, partial last cells, and a fabric
reset that leaves part of a write burst in DRAM. The rules above include every rule of the models,
and the models follow the RTL's swap, event, job-list and commit rules. Each counterexample
of the models is a check in a bench run (*SCL design review*, Protocol models).

Stripe port
===========

The stripe port links the top and each partition, 32 bits each way. Down (top to partition) it
carries cell data, partition register accesses and control beats (LOAD_START, LOAD_END, WB_GRANT,
COMMIT, ENABLE). Up it carries cell data, register read replies and events (SWAP, COMMIT_DONE,
UNDERRUN). Beats of one direction keep their order.

The partition sends events first, then register read replies, then writeback beats. Its event
queue has six entries and holds SWAP events only. A SWAP without a valid release (wb_valid 0)
merges into the newest queued SWAP that is not being sent in that cycle and also has wb_valid 0.
If the new SWAP releases a half, the entry takes the new SWAP's fields, and otherwise it keeps its
own. The frame-start flag is the OR of both. The release merged away only asked for a load that
the later release cancels. At most two valid releases can wait, one for each half, so at most five
entries are used. UNDERRUN and COMMIT_DONE are one pending flag each, sent after the queued SWAPs,
and UNDERRUN keeps the newest row. No event that the top needs is lost.

Flow control is by credits. A sender starts with ``PORT_CREDITS`` credits after reset and sends a
beat only with a credit. The receiver returns a credit as a one-cycle pulse when it frees an entry
of its buffer of ``PORT_BUFFER`` entries.

- Receive buffers drain. The top grants a writeback burst only when the write staging FIFO has
  room for all of it, and the event and reply sinks always accept. Credits used by replies and
  events therefore return, and a SWAP event does not wait for a grant. The partition's down
  buffer stops draining while its streaming queue is full (see `Bank slots`_).
- The top has at most one writeback grant open at a time. A burst in the write staging FIFO
  thus holds cells of one stripe only.
- The port receivers, their buffers and the credit counters are behind the always-enabled clock
  gate. No beat or credit is lost while another gate is shut.
- Between beats, kind and data hold the last beat at every register of the port, in both
  directions. Only valid beats are read.

The top registers the bus at each partition's edge and adds a stage for about every 120 um of
channel (``STRIPE_HOPS`` = 3, 2, 2, 1 for stripes 0 to 3). The buffer depth follows from the
round trip in `Credit depth`_.

Registers, commit and enable
============================

Registers come in two groups.

- The raster and address registers (WIDTH, LINES, BASE, ROW_STRIDE, STRIPE_STRIDE) are top
  registers, taken when ENABLE goes from 0 to 1. A write while video runs is stored and takes
  effect at the next enable. The rows loaded at enable therefore always use the values that the
  frame will use.
- The registers of the pixel arithmetic (decomposition coefficients, THRESH, TOL, leaks and
  curves) live in each partition in a shadow and an active copy. Writes are broadcast to the
  four shadows and reads return the shadow of the stripe selected by RD_STRIPE.

Setting CTRL.COMMIT copies the shadows into their active copies. While video is disabled the top
sends COMMIT at once, and each partition applies it on arrival, to every group in one cycle (see
*SCL ports and registers*, Where requests meet). While video runs the steps are these.

#. After the request the top waits until each of the four stripes has reported a frame start (a
   SWAP with the frame-start flag), and then sends COMMIT to all four.
#. Each partition marks its shadow pending and applies it at its next sof, each group as the sof
   pixel reaches the stage that uses it, so no frame runs with half a curve. It then sends
   COMMIT_DONE. The COMMIT_DONE events of all four partitions clear CTRL.COMMIT.
#. From the request until all four COMMIT_DONE events, a write to partition registers is
   refused. It is acknowledged, dropped and recorded in STATUS. A shadow can therefore not be
   changed between a commit and the sof that applies it.

All four stripes switch on the same frame when every frame is longer than 15 clk_pix cycles and no
beat waits ahead of the COMMIT in a partition's receive buffer. With shorter frames a stripe can
switch one frame later. A commit requested in the middle of frame N is sent once the four stripes
have reported the frame start of frame N+1, and it applies at the sof of frame N+2. The commit run
checks this. A commit still waiting for frame starts is sent at once when video is disabled, and
a partition that holds a COMMIT for its next sof applies it when it takes the disable. The
ENABLE beat follows a COMMIT beat on the same port, so a commit requested before enable is applied
before the first frame.

Commit trip
-----------

The bound on the frame length is the trip of the last frame-start SWAP up and of the COMMIT down.
We count it from the RTL for stripe 0, whose buses cross three channel stages each way. The sof
pixel is at vi in cycle 0, and every part runs on clk_pix.

.. csv-table::
   :header: "Step", "Cycle"
   :widths: 76, 24

   "sof pixel in the input register (R0)", 1
   "swap tag (R1), SWAP written into the partition's event queue", 2
   "SWAP at the head of the queue, taken by the up sender", 3
   "up sender's register, then three channel stages", 4 to 7
   "top's receive register, frame start seen by the register file", 8
   "commit register, COMMIT handed to the control beat slots", 9
   "control beat slot, COMMIT taken by the down sender", 10
   "down sender's register, then three channel stages", 11 to 14
   "partition's receive register", 15
   "COMMIT at the head of the receive buffer and taken", 16
   "COMMIT pending, applied to a sof in R0", 17

A sof that is at vi in cycle 16 or later takes the COMMIT, so a frame must be longer than 15
cycles. The other stripes cross fewer stages and take the COMMIT one or two cycles sooner. In
normal operation nothing waits on the way. The top takes every up beat in the cycle after it
arrives, so the up sender never runs out of credits (see `Credit depth`_). Events leave ahead of
replies and writeback beats, and a SWAP leaves the event queue in the cycle after it enters. The
COMMIT leaves the top ahead of every beat but a register write's data beat, and no such beat is
pending when COMMIT is set, because register accesses do not overlap. Beats sent ahead of the
COMMIT, up to 15, are taken by the partition first. Register and control beats take a cycle each,
but a load's cell beats, LOAD_START and LOAD_END wait for its bank writes, which stop for 32 cycles
after each swap (see `Bank slots`_). In normal operation no load runs across a frame start. One
does when the frame start underruns, and the abandoned load's remaining beats are then discarded
ahead of the COMMIT, or when a sof within the first cell row keeps row 0 active while the other
half loads.

``make measure`` confirms the bound (run on the RTL of commit 95da6d4). The four stripes run in
step, each frame one line of L valid pixels with a sof and no idle cycle, with 16 commits at
different phases for each L from 4 to 72. The stripes switched on different frames only for L = 5, 7, 13, 14 and 15.

Clocks, resets and modes
========================

.. csv-table::
   :header: "Clock", "Period", "Use"
   :widths: 12, 26, 62

   clk_pix, 0.909 ns (1.1 GHz), "partitions, register file, stream sequencer, pixel sides of the staging FIFOs"
   clk_fab, 1.25 ns (800 MHz), "AXI4 master, fabric sides of the staging FIFOs"
   clk_reg, 20 ns (50 MHz), register port front end

The three clocks are asynchronous to each other. They cross only at these points:

- pix to fab by the write staging FIFO and the command FIFO, with Gray pointers
- fab to pix by the read staging FIFO and the completion FIFO, with Gray pointers
- reg to pix and back by a four-phase request and acknowledge, with address and data held
  stable

No configuration crosses quasi-statically. The AXI master gets each address in its commands.

Modes are ``func`` and ``shift``. In ``shift`` each clock port carries the 100 MHz shift clock and
keeps its name, with a 10 ns period, and scan_en is 1. Capture uses the ``func`` timing.

Resets
------

Each domain has its own active-low reset port (rst_pix_n, rst_fab_n, rst_reg_n), synchronized at
the top by ``scl_sync`` chains. The kit has no scan flop with an asynchronous reset. All flops
therefore use a synchronous reset, and all clocks must run during a reset. The synchronized rst_pix_n
reaches the four partitions and the top's pixel logic on the same clock edge.

The minimum length of each reset, alone or together with the others, is 16 clk_reg cycles
(320 ns). It covers the slowest synchronizer (three clk_reg cycles), the one-cycle latency of the
clock gates, and the acknowledge round trip of each crossing.

.. csv-table::
   :header: "Reset", "What it does"
   :widths: 18, 82

   rst_pix_n alone, "Resets the partitions, the register file and the stream sequencer. Both halves of each partition become invalid, video is disabled and the registers take their reset values. The AXI master issues nothing new, sends every W beat owed for an issued AW, takes every outstanding R beat and B response, and only then clears its side of the crossings. Rows being written back may be left partly written, cell by cell. Register accesses wait."
   rst_fab_n alone, "Resets the AXI master and the fabric sides of the crossings. It is also the AXI interface reset, so transactions in flight are dropped on both sides of the interface. The pixel side freezes its pointers until the fabric side acknowledges and ends each load in flight with LOAD_END(error). The sequencer keeps granting the rest of a started writeback and drops its beats, so the row keeps its older DRAM copy, apart from any part of a burst that the fabric had already written. No STATUS bit records the dropped write or the failed load. Video and registers are unaffected."
   rst_reg_n alone, "Resets the register port front end and its side of the handshake. An access in progress may or may not have reached the register file, and it gets no acknowledge."
   together, All domains return to their reset state. The order in which the resets are released is free.

Crossings are reset as a unit. On a reset of either side, the pixel side freezes its FIFO
pointers and requests a stop. The fabric side completes what it owes, acknowledges, and then both
sides clear their pointers together. A Gray pointer thus cannot jump by several codes. A domain's
internal reset is held after its port reset ends until each crossing that it owns has been
acknowledged. When transactions are still outstanding at the end of the minimum length, the
pixel domain's internal reset lasts until they drain.

No port accepts a transfer while the logic behind it is in reset. The AXI valid and ready
outputs are 0, reg_ack is 0, and pixels are dropped. The register handshake's acknowledge and
read data hold until the request is seen low, so a pixel reset cannot change read data while
clk_reg samples it.

Clock gating
------------

The idle power target (clocks running, no valid pixels) is met by gating each partition's clock
at its root. Four ``scl_icg`` gates sit at the partition's clock root, and each flop of the
partition is behind one of them. Each enable includes the reset, which opens the gate during
reset and lets gated flops see the synchronous reset.

.. csv-table::
   :header: "Gate", "Flops", "Enable"
   :widths: 16, 42, 42

   GATE_ALWAYS, "input registers, port receivers and buffers, credit counters, the enable registers of the other gates, the reset register", "``~rst_pix_n | always_en_q``. rst_pix_n and scan_en (SE) come straight from the partition pins, and always_en_q is a flop behind this gate that reset sets to 1."
   GATE_PIPE, decomposition and stress pipeline, "a valid pixel in the input register or anywhere in the pipeline, or reset"
   GATE_BANK, "counter loop, banks (SRAM clocks), streaming", "any bank access, update or streaming work pending, or reset"
   GATE_REG, shadow and active register copies, "a register write, a commit being applied, or reset"

Except for GATE_ALWAYS, each enable is a register computed one cycle ahead of need. Each branch
of the tree thus starts with one gate and can be balanced. GATE_ALWAYS takes reset straight from
the pin because a gate that powers up shut would otherwise keep reset from its own enable
register. In shift mode scan_en opens all gates.

Behind the root gates, synthesis gates every group of eight or more registers that share an
enable (Yosys ``clockgate`` ahead of flip-flop mapping), which replaces a hold multiplexer a
flop with one ICG a group. The registers fold reset into their enables so that the groups
qualify. The partition had 45 such gates at run s4 of *Partition synthesis and the choice of
SEGMENTS*. Their test enables are tied low in synthesis and joined to scan_en at the scan swap.

The wide data registers on the always-on branches load only with a valid word, so that they get
such gates and the logic behind them sees no toggling input while the block is idle:

- The pixel register of R0 (rgb_q) loads only while vi_valid is 1, and that of R1 only while R0
  holds a valid pixel. Both hold the last valid pixel between valid pixels. The flags and tags
  load in every cycle.
- The stripe port's senders, receivers and channel stages, at both levels, load kind and data only
  with a valid beat. Valid and credit bits load in every cycle. The partition's up sender also
  clears its word in reset, because the partition's outputs are 0 in reset.

The top gates its clk_pix logic the same way, behind its own always-on, streaming and register
gates. Its clk_reg logic is not gated.

The top's clk_fab has one root gate, ``u_gate_axi``. Its branch carries the AXI master and the
fabric sides of the staging, command and completion FIFOs, with the fabric ports of the staging
SRAMs. The reset synchronizer, the fabric side of the crossing reset handshake, the fabric's Gray
pointer synchronizers and the gate's enable register axi_en_q stay on clk_fab without a gate, so a
command or a stop request from the pixel side is always seen. Reset (the synchronized port reset
or the internal reset) sets axi_en_q. Otherwise axi_en_q is 1 in the cycle after any of these:

- a stop requested or acknowledged by the crossing reset handshake
- an address, a write beat, a read beat or a response owed or outstanding on AXI, or a
  completion not yet pushed
- a command in the command FIFO
- a command pointer at the output of the synchronizer chain that differs from the read pointer,
  so the gate is open at the first edge at which the master can issue the command

The gate is therefore open in reset and in the first cycle after it, in which RREADY and BREADY
rise. While it is shut, no flop behind it would change in the next cycle, so the gate changes no
cycle at the AXI port or at the crossings. This rests on AXI4: with nothing outstanding the fabric sends no
R beat or B response, and AWREADY, WREADY and ARREADY have no effect while the matching valid is
0. Write data waiting in the write staging FIFO does not open the gate before its command arrives.

Reset sets always_en_q, and the register then holds its own value rather than loading a
constant. Synthesis had folded the constant register and tied the always-on gate's enable high.
OpenSTA passes no rising edge through a gate with a tied enable, and 735 endpoints of the top
were left untimed. With the hold the enable stays a live net (*scl_top flow notes*, Synthesis).

Scan
----

All flops are scan flops (``SDFH*``). The chains are stitched by location after placement. The
partition has eight chains, and its scan_out is tied to 0 in the RTL until stitching. The top
passes eight chains through each partition and adds chains of its own for each clock, numbered
as in *SCL ports and registers*. No chain mixes clock domains. The test enable of every clock
gate, root or synthesized, is scan_en. The first placed partition has 5,688 scan flops in eight
chains of 711 (*scl_stripe implementation notes*, First placement).

Floorplan
=========

The die is a 1.6:1 rectangle. The four partitions stand in a row from the west edge, and the
top region is a strip at the east edge. Two top channels, at most 12 um wide, run the
length of the die. The south channel carries the down buses of the stripe ports westward and the
pixel inputs across to the partitions. The north channel carries the up buses eastward and the
pixel outputs. ASAP7's M7 is vertical, and the top cannot route east-west over a partition.
All east-west top wires therefore run in the channels. The gaps between partitions hold only power and
spacing.

.. csv-table::
   :header: "Region", "Arrangement"
   :widths: 22, 78

   partition, "Four banks along the west edge and four along the east edge, stacked at mid-height, with a halo of 1.5 um beside and 1.08 um above and below each column. The SRAM pins are all on one edge of the macro, so the west column is mirrored (MY) and the east column is not, and both pin edges face the middle. The bank controller and the counter update sit between the columns. The input stage, the down port entry and levels 1 and 2 lie below them, and the stress unit, the output stage and the up port exit above. The clock pin is at the middle of the south edge."
   top region, "AXI and register ports on the east edge with the AXI master beside them. The four staging SRAMs form a column west of it, pins facing west. The stream sequencer and the register file lie nearest partition 3 and the channels. The fabric-side wires of the staging SRAMs cross the column on M5 to M7, and those tracks are kept free."
   channels, "Stripe port register stages at each partition's edge and then spread towards the top region, at most 120 um apart. Partition origins sit on a 0.432 um grid (site width and M5 pitch), so the partition's M5 pins stay on the top's tracks."

.. csv-table::
   :header: "Port group", "Die edge", "Position"
   :widths: 22, 20, 58

   vi<s>_*, south, under stripe s
   vo<s>_*, north, over stripe s
   "clk_pix, scan_en", south, "between partitions 1 and 2, at the mean x of the four partition clock pins"
   "scan_in, scan_out of stripe s", "south, north", "under and over the partition pins that they feed"
   "clk_fab, clk_reg, the three resets, m_axi_*, reg_*, the top's own scan bits", east, on M4

Partition pins are on M5. scan_in, vi_*, clk_pix (at the middle), rst_pix_n, scan_en and the down
port are on the south edge, and scan_out, vo_* and the up port on the north edge.

Routing and power
-----------------

Partitions route signals on M1 to M6, with power pins on M6. The top routes signals up to M7, and
M8 and M9 carry its power mesh. The partitions use M1 rails and the kit's grid on M2 to M6. The
top's mesh on M8 and M9 reaches the partition M6 pins through M7 vias, with M9 bumps as the IR
sources.

Cells and area
--------------

Utilization here is the area of placed standard cells (taps included, fill and decap not) over
the core area outside the macros, measured on the final layout. Sign-off's figure counts the
macros as used area and reads higher.

The plan's first cut sized the partition core from an estimate of 24,000 placed cells. It counted
the hold and repair buffers that synthesis does not show: each SRAM input needs 50 ps of hold (an
estimate from the typical-only view), about five buffers an input unless the SRAM clocks arrive
early by design, and scan adds about 0.3 hold buffers a flop.

.. csv-table::
   :header: "Item of the first cut", "Figure"
   :widths: 62, 38

   "placed cells in a partition, buffers included", "24,000"
   first synthesis of a partition, "20,000 to 21,000 cells"
   SRAM hold buffers in a partition (8 x 73 inputs x 5), "about 2,900 (estimate)"
   "placed cells in the top's logic", "13,000"
   "mean placed cell area, scan flops and buffers included", about 0.16 um2
   "standard-cell area of a partition, needed outside the macros at 53%", "3,840 um2, 7,245 um2"
   eight ``fakeram7_128x64`` at 16.72 x 21.6 um, "2,889 um2 (abstract view)"
   partition core, "63 x 160 um (10,080 um2)"
   "die (160 + 2 x 12 channels + 2 x 1 margin high, 1.6 times as wide)", "298 x 186 um, top region 37 um wide"

The cell counts came out well above this, and the floorplan was redone from measured area.

Size plan
~~~~~~~~~

The size plan is now the measured synthesis of the final RTL, not the first cut's estimate.

.. csv-table::
   :header: "Level", "First estimate", "Planned size (synthesized cells)", "Run"
   :widths: 14, 22, 34, 30

   "partition, ``SEGMENTS`` = 4", "24,000 placed", "29,520", "sign-off of run p8 (synth_cells)"
   top, "13,000 placed", "16,355", "sign-off of run t8-eco (synth_cells)"

The partition is above the estimate because every ASAP7 flop has only QN (an inverter wherever Q is
read), the nine pipelined 12x12 multipliers of the decomposition take about 10,000 cells with their
registers, and the counter loop keeps a held-update and forwarding store. The top is above it by the
flops of the staging FIFOs and of the stream sequencer. No function was cut to reach the estimate.

The locked ``cells`` values (48,000 for the partition, 26,000 for the top) are not this plan. They are
sign-off's size ceiling, set at twice the first estimate because synthesis settings alone move a count
by about half, and sign-off holds the synthesized count to 1.5 times them. Both levels are well inside
that ceiling.

.. csv-table::
   :header: "Level", "Planned", "Measured", "Run"
   :widths: 14, 26, 34, 26

   partition, "20,000 to 21,000 synthesized", "46,388 synthesized at 8 segments, 29,308 at 4 after the size pass", "s1 and s5, *Partition synthesis and the choice of SEGMENTS*"
   partition, "24,000 placed", "37,389 placed (RTL before the size pass)", "second placement, *scl_stripe implementation notes*"
   top, "13,000 placed", "18,555 synthesized, 18,972 placed, 22,477 after the tree with 3,094 hold buffers", "trial run, *scl_top flow notes* (estimates)"

- In the partition, every ASAP7 flop has only QN, so each flop whose Q is read brings an
  inverter. The nine pipelined 12x12 multipliers of the decomposition take about 10,000 cells
  with their pipeline registers, and the held-update and forwarding store of the counter loop adds
  more. At 8 segments the double-buffered curves were the largest single item. No function was
  cut, and the estimate is missed at every accepted ``SEGMENTS``.
- In the top, the flops of the staging FIFOs and of the sequencer are most of the excess. The
  3,094 hold buffers of the trial tree come from the partition-to-top paths, whose clock arrives
  about 780 ps apart (see `Clock skew`_).

Measured floorplan figures follow. Each core size was derived from the synthesis or placed area
before it, for 53% after the tree and hold repair (about 6% of area in the second placement).

.. csv-table::
   :header: "Item", "Figure", "Run"
   :widths: 36, 38, 26

   "partition core, first", "80.028 x 202.5 um, placed at 40.1%", "first placement"
   "partition core, second", "74.52 x 187.92 um (11,115 um2 outside the banks), placed at 48.0%", "second placement"
   "partition core, current", "69.66 x 175.5 um, for about 50% at placement with 29,306 cells", "sized from run s5, not yet placed"
   die, "365.472 x 228.420 um (1.6:1)", "top floorplan with the first placed partition (81.756 x 204.660 um)"
   "channels, south and north", "10.80 um each (40 rows)", same
   top region, "31.9 um at the east edge", same
   gaps between partitions, "1.620 um, no rows", same

The die follows the partition. Its height is the partition plus two channels of 40 rows and a
1.08 um margin, its width follows from the 1.6:1 aspect, and the top region takes what the
partitions leave (at least 28 um). It will be derived again from the current partition core.

Budgets
=======

The figures in this section are derived by hand from the targets and the floorplan above. The
layout runs measure them. Where a measured figure exists it is given with the run that made it.

Timing targets
--------------

.. csv-table::
   :header: "Budget", "Figure"
   :widths: 36, 64

   setup corner, "SS, 0.63 V, 100 C, with 5% OCV"
   setup uncertainty, "27 ps clk_pix, 38 ps clk_fab, 600 ps clk_reg"
   hold, "SS and FF, 8 ps uncertainty"
   "top port delays, from the mean clock arrival", "pixel in 360 ps, pixel out 410 ps, AXI 625 ps each way, register port 8 ns"
   "pixel latency, port to port", at most 18 cycles (``PIXEL_LATENCY`` = 13)
   idle standard-cell power, at most 15% of full load
   SLVT cells, at most 25%
   static IR drop, "2% a rail, split as in `IR drop`_"

A clk_pix path thus has 909 - 27 = 882 ps before derates.

Partition port budgets
----------------------

The partition is timed alone, from the mean clk_pix arrival at its own registers. That mean can
differ from the top's by up to 35 ps, which is the top's registers within 20 ps of the
partitions' mean plus one partition's mean within 15 ps of it (see `Clock skew`_). The top adds
about 25 ps of port buffer and channel wire between a pixel pin of the die and the partition pin
next to it. The stripe ports run from a top register at the partition's edge to a partition
register, and the 882 ps are shared out with the 35 ps offset charged to the top.

.. csv-table::
   :header: "Partition ports", "Delay at the partition (max)", "Min", "Left inside the partition", "Left to the top"
   :widths: 26, 18, 12, 22, 22

   vi_* (input), 420 ps (360 + 25 + 35), -35 ps, "462 ps, pin to register", "25 ps, pin to pin"
   vo_* (output), 470 ps (410 + 25 + 35), -35 ps, "412 ps, register to pin", "25 ps, pin to pin"
   "sd_valid, sd_kind, sd_data, su_credit (input)", 440 ps, -35 ps, "442 ps, pin to register", "405 ps, edge register to pin"
   "su_valid, su_kind, su_data, sd_credit (output)", 440 ps, -35 ps, "442 ps, register to pin", "405 ps, pin to edge register"

The minimum delays apply the 35 ps offset in the direction that hurts hold, at inputs and
outputs alike, and the partition fixes the hold of its port registers against them. Between two channel
stages of the top the whole 882 ps are the top's, for about 120 um of wire.

Clock skew
----------

The pixel-domain skew target is 100 ps through the hierarchy. Sign-off also holds each register
on a port path within 45 ps (5% of the period) of the mean clk_pix arrival at each corner. We
split the budget over the levels so that both hold.

.. csv-table::
   :header: "Item", "Budget"
   :widths: 66, 34

   "partition clock pins, spread", 20 ps
   one partition's mean from the four partitions' mean (3/4 of the spread), 15 ps
   port registers of a partition from its own mean, 15 ps
   port registers from the partitions' mean (15 + 15), "30 ps, against 45 ps"
   top's clk_pix registers from the partitions' mean, 20 ps
   any two registers inside a partition, 60 ps
   any two clk_pix registers of the block (20 + 15 + 60), "95 ps, against 100 ps"

The partition's first clock tree misses two of these. At global route of its second placement the
register skew is 129 ps and its port registers lie -26 to +40 ps from its mean (*scl_stripe
implementation notes*, Second placement). Most of the spread is inside the gated branches (the
always-on branch -41 to +43 ps, the bank branch -12 to +18 ps). In the top's trial run the tree
drives the partition clock pins about 780 ps before the top's own registers, which sit behind the
top's clock gates. The tree must be built with the partition pins delayed to the top registers'
mean less the partition's own insertion.

IR drop
-------

The drops of the two levels add, and the 2% limit is shared out. The top has the longer path from
the bumps and takes the larger share.

.. csv-table::
   :header: "Level", "Share", "At the 0.7 V typical supply"
   :widths: 50, 20, 30

   "top, M9 bumps to the partition M6 pins", 1.6%, 11.2 mV
   "partition, M6 pins to the cells", 0.4%, 2.8 mV

The analysis counts 1.5 mW for each ``fakeram7_128x64`` (12 mW a partition) and 1.2 mW for each
``fakeregfile_128x64`` (4.8 mW in the top). IR figures that include them are estimates, because
the SRAM views carry no usable power.

Bandwidth
---------

At 8K a frame is 9.17 M clk_pix cycles a stripe. With about 4,500 lines including vertical
blanking, a line is about 2,040 cycles and a cell row of four lines 8,160 cycles (7.42 us).

.. csv-table::
   :header: "Item", "Figure"
   :widths: 62, 38

   "one stripe row, each way (480 cells x 8 bytes)", "3,840 bytes"
   "one partition, each way", 0.52 GB/s
   "four partitions, both ways", 4.2 GB/s (2.1 GB/s each way)
   "AXI capacity, each way (16 bytes at 800 MHz)", 12.8 GB/s
   "stripe port, each way (4 bytes at 1.1 GHz)", 4.4 GB/s
   "read staging drain, in order over one port at a time", "4.4 GB/s, about twice the read need"
   "port cycles a row period, each way, four stripes", "3,840 of 8,160"
   "AXI bursts in flight, reads and writes together (16-entry completion FIFO)", "16 (4 KB)"
   "AXI read bursts in flight (read staging FIFO of 128 beats)", "8 (2 KB)"
   "AXI bursts a row period, four stripes", "60 writeback and 60 load bursts of 256 bytes"
   "largest fabric latency, derived", "about 720 ns (estimate)"
   "largest fabric latency without underrun, simulated", "670 ns"

The fabric latency L limits streaming because each burst holds its slot for about L. The
sequencer serves one writeback and one load at a time, and it loads a stripe's half only after
that stripe's writeback. The row period after a swap therefore holds these stretches in turn:

- the first writeback alone, 15 bursts paced by the stripe port and its grants at about 72 ns a
  burst (simulated), 1.08 us
- three stretches in which one stripe's writeback and the previous stripe's load share the 16
  slots, 30 bursts each, 3 x 30 / 16 = 5.6 latencies
- the last load, 15 bursts through the 8 read slots, two latencies and the drain of eight bursts
  at 64 cycles each (0.46 us)

Each burst holds its slot for L and about 50 ns of beats and crossings (from the simulated
stretches). The window needs 1.08 us + 0.46 us + 7.6 (L + 50 ns) to fit in 7.42 us, which gives the
derived figure. The count leaves out the slot waits where one stretch hands over to the next. The
simulation (``make measure``, run on the RTL of commit 95da6d4) has a fixed latency on reads and
write responses, 1,920-pixel lines of 2,040 cycles and 12-line frames with two lines of vertical
blanking. It runs without underrun at 670 ns, with 13 clk_pix cycles to spare at the tightest swap,
and stripe 2 underruns in the first frame at 675 ns. The 16 slots that writebacks and loads share, rather than
the read staging FIFO alone, set the figure.

Credit depth
------------

The credit round trip is longest for partition 0, whose buses cross three channel stages.

.. csv-table::
   :header: "Step", "Cycles"
   :widths: 70, 30

   sender register through three stages to the receiver's input register, 4
   buffer write and read, 2
   credit register through three stages to the sender's credit counter, 4
   round trip, 10
   buffer for one beat a cycle (round trip plus two), 12
   buffer provided (``PORT_BUFFER``), 16

Release
-------

Release 1.0 of the SCL is commit 302dd1f, laid out as runs p12 (``scl_stripe``) and t12 (``scl_top``) by one
``make signoff`` from an empty build folder. ``signoff run --release`` passes at both levels. The block is
not signed off, because two targets stay missed after at least three recorded attempts each: the pixel-clock
skew through the hierarchy (125.4 ps at SS against the 100 ps of `Clock skew`_) and the RC correlation of the
global-route estimate (*Production flow*, RC correlation). The run and its figures are given in the
*Release run* record.
