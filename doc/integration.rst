=====================
SCL integration notes
=====================

``scl_top`` is delivered as one hard block. It abuts the scaler on its south edge and the panel
compensation block on its north edge, and it reaches DRAM through the chip's AXI4 fabric on its
east edge. The stress map in DRAM belongs to the block while video is enabled. Software owns it
otherwise and fills it before the first enable, with zeros for a new panel or with a saved map.
Ports and registers are specified in *SCL ports and registers*, and sizes and budgets in *SCL
specification*.

Clocks and resets
=================

.. csv-table::
   :header: "Port", "Frequency", "Source and relation"
   :widths: 14, 16, 70

   clk_pix, 1.1 GHz, "The pixel clock of the scaler and the panel compensation block. The pixel ports are timed against it at the south and north edges."
   clk_fab, 800 MHz, "The fabric clock of the AXI4 port, asynchronous to the others."
   clk_reg, 50 MHz, "The register bus clock, asynchronous to the others."

- No clock is generated, divided or forwarded inside the block.
- In shift mode each clock port carries the 100 MHz shift clock.
- The three resets are asynchronous at the ports, active low, and synchronized inside. The flops
  use synchronous resets. All clocks must therefore run while any reset is asserted and until
  the block leaves reset.
- rst_fab_n is also the AXI interface reset. The fabric port facing the block must be reset with
  it, because transactions in flight are dropped on both sides.

Clock-domain crossings
----------------------

Every crossing lies inside the block. The register port is synchronous to clk_reg and the AXI4
port to clk_fab, so the only asynchronous inputs are the three resets. The sign-off crossing check
holds each crossing of the top to one of the schemes below. The partition has clk_pix alone, and
its rst_pix_n comes from the top's synchronizer through a flop, so it has no crossing.

.. csv-table::
   :header: "Crossing", "Clocks", "Scheme"
   :widths: 44, 20, 36

   "Port resets into their reset synchronizers", "each into its own", "reset, two-stage scl_sync"
   "rst_pix_n into the enable of the top's always-on clock gate", "into clk_pix", "listed with its reason, not verified by the tool"
   "Register request and acknowledge", "clk_reg, clk_pix", "two-stage synchronizer"
   "Register address, write data and read data", "clk_reg, clk_pix", "held, taken after the synchronized request or acknowledge"
   "Reset handshake: stop request, acknowledge, fabric port reset", "clk_pix, clk_fab", "two-stage synchronizer"
   "Gray pointers of the command, completion and staging FIFOs", "clk_pix, clk_fab", "two-stage synchronizer per bit, cleared while the crossings are frozen"
   "Command and completion FIFO entries", "clk_pix, clk_fab", "held, read after the synchronized write pointer"
   "Staging data inside the fakeregfile_128x64 memories", "clk_pix, clk_fab", "inside the macro, not seen by the tool"

The gate enable changes asynchronously only at power-up, while the reset is held, because the
enable register that the pin term backs up is set by the reset and never cleared. The check judges
structure only. Gray coding, the stability of held words and the staging memories are left to the
testbench's reset and crossing runs.

On the synthesized top netlist the check found 2,348 crossings in each mode, all listed, and it
passed. On an earlier placed top with its clock tree and scan chains it passed as well. That
database no longer has the read-pointer synchronizers of the completion and read staging FIFOs,
whose outputs nothing reads, and the pointer entries name each FIFO's pointers by pattern so that
both netlists match.

Reset sequence
--------------

#. Start clk_pix, clk_fab and clk_reg.
#. Assert rst_pix_n, rst_fab_n and rst_reg_n for at least the minimum length given in *SCL
   specification*, Resets. They may be asserted and released in any order and may overlap.
#. Release them. A register access may start at once. It is acknowledged when the pixel domain
   has left reset.
#. Read ID to check the block.

A reset of one domain alone is allowed at any time. Its effect on the others is given in *SCL
specification*, Resets. A pixel reset disables video and returns the registers to their reset
values, and software programs the block again afterwards. A fabric reset alone leaves video
running, but a row whose writeback it cuts keeps its older copy in DRAM, and a load that it cuts
shows only as an underrun when that row is due. No STATUS bit records either.

Register programming
====================

Start of video:

#. Write WIDTH, LINES, BASE_LO, BASE_HI, ROW_STRIDE and STRIPE_STRIDE.
#. Write the partition registers (coefficients, THRESH, TOL, leaks, curves). They reach all four
   partitions by broadcast.
#. Set CTRL.COMMIT and wait until it reads 0.
#. Set CTRL.ENABLE. The first sof must follow no sooner than the load time given in *SCL
   specification*, Row streaming.
#. Check STATUS from time to time for underruns and AXI errors, and clear the bits by writing 1.

Changing curves or coefficients during video:

#. Write the new values. They go to the shadow copies and do not disturb the running frame.
#. Set CTRL.COMMIT and wait until it reads 0. All four stripes switch at the same frame start,
   which is the second frame start after a request made in mid-frame.
#. Do not write partition registers while the commit is pending. Such writes are refused and set
   STATUS.REFUSED.

Changing the raster size or the map address:

#. Clear CTRL.ENABLE. The updates of the two resident rows are dropped.
#. Wait until STATUS.BUSY reads 0. A writeback that was running at the disable is completed
   first.
#. Write the new raster and address registers.
#. Set CTRL.ENABLE.

The map layout must keep rows and stripes apart. With a stripe row of 2 x WIDTH bytes, the packed
layout at 8K is STRIPE_STRIDE = 3,840 and ROW_STRIDE = 15,360, both multiples of 256, for a map of
16.6 MB.

AXI4 fabric
===========

The fabric port must provide the following.

- AXI4 with 40-bit addresses, 128-bit data and 4-bit IDs, taking INCR bursts of up to 16 beats of
  16 bytes. The block issues no narrow, wrapping or exclusive transfer.
- The port has no AxLOCK, AxCACHE, AxPROT, AxQOS or AxREGION signals. The fabric adapter ties them
  to the system's values for a normal, non-exclusive data access to DRAM.
- A write response only once a later read of the same address returns the written data. The
  block relies on this when it reads a row back after writing it.
- Up to eight read bursts and eight write bursts outstanding, in order for each direction, since
  the block uses one ID in each.
- About 2.1 GB/s each way, averaged over a cell row (7.4 us at 8K), with a latency low enough for
  each stripe's writeback and reload to finish within that row. A fabric that falls behind causes
  underruns, which the block reports and survives.
- Error responses are reported in STATUS and never retried. After a read error the cell row runs
  its four lines with zero counters, and its updates are lost.
- The port timing budget is 625 ps each way, from the mean clk_fab arrival.

Scan
====

The block has 40 scan chains on scan_in[39:0] and scan_out[39:0] with one scan_en. Eight chains
run through each partition and eight belong to the top, and no chain mixes clock domains. The
chain to domain assignment is listed with the ports in *SCL ports and registers*.

- In shift mode scan_en is 1, and each clock port carries the 100 MHz shift clock. Capture uses
  the functional timing.
- All flops are mux-D scan flops, including the reset synchronizers. scan_en opens every clock
  gate during shift, the four root gates of each partition as well as the gates that synthesis
  adds for register groups.
- There is no compression and no test-mode pin. The chip's scan controller drives the chains
  directly.

Floorplan and pins
==================

The outline, the partition arrangement and the pin side of each port are given in *SCL
specification*, Floorplan. For the chip floorplan this means:

- the four stripes of pixel inputs and their scan inputs on the south edge, each under its
  stripe, in stripe order from west to east, and clk_pix with scan_en between stripes 1 and 2,
- the pixel outputs and the stripes' scan outputs on the north edge, each over its stripe,
- AXI4, the register port, clk_fab, clk_reg, the three resets and the top's own scan chains on
  the east edge,
- signal routing inside the block up to M7, with M8 and M9 used for power.

The top floorplan with the current partition gives a die of 322.272 x 201.420 um (*scl_top flow
notes*, Floorplan). The die follows the partition's size and moves again if the partition does.

The block uses all layers up to M9, and chip signals cannot cross it.

Power
=====

The block has one supply pair, VDD and VSS, at 0.7 V typical (0.63 V at the slow corner and
0.77 V at the fast corner). Its mesh on M8 and M9 is fed at M9 bump positions, and the chip's
grid must reach those. The static IR limit of 2% a rail is used up inside the block, and the
chip's drop to the bumps is budgeted separately.

The power analysis counts 1.5 mW for each of the 32 ``fakeram7_128x64`` banks and 1.2 mW for each
of the four ``fakeregfile_128x64`` staging memories, 52.8 mW for all SRAMs. These are estimates,
because the SRAM views are abstract and typical only. The standard-cell power of the full load
and of idle is measured on the final netlist by the sign-off run.

Bumps and IR drop
-----------------

The chip's bump map is not known yet, so the sign-off IR check of the top feeds the grid at an
assumed flip-chip map. Bumps are 16 um pads on a staggered lattice. Each rail's bumps stand
43.2 um apart in x, over every second M9 strap pair, and 50.4 um apart in y. The other rail's
lattice is shifted by about half a step each way, so neighbouring bumps of opposite rails are 31 to
35 um apart.

.. csv-table::
   :header: "Rail", "Bumps", "Columns x (um)", "Rows y (um)"
   :widths: 10, 10, 40, 40

   VDD, 32, "8.064 + 43.2m, m = 0 to 7", "12.6, 63.0, 113.4, 163.8"
   VSS, 28, "26.464 + 43.2m, m = 0 to 6", "37.8, 88.2, 138.6, 189.0"

The columns are the centres of the M9 straps of the top's grid, VSS at 4.864 + 21.6k um and VDD
at 8.064 + 21.6k um, so each pad lands on one strap of its own net. M9 is thin, and a single feed
point a bump overstates the drop, so each bump feeds its strap at eight points 2 um apart under the
pad, as its via array would. The points are tied to the die and the grid above and must be derived
again if either changes.

The 2% limit a rail is shared between the levels: 1.6% at the top, from the bumps to the
partitions' pins and the top's own cells, and 0.4% inside a partition. A partition is fed over its
M6 pins, its 33 M6 straps of each net, which the top's M7 straps tie down every 10.8 um. The
sign-off tool feeds a hardened block over its pins on their highest layer, so the partition's
check has no sources of its own.

The check has not run, since neither level is routed. Each rail's lattice is somewhat denser than
the 50 um map for which the tool's notes give 1.3% at 1.6 W/mm2. The SRAMs alone draw 0.81 W/mm2
over the die, so the top may exceed that density. If the drop is over 1.6%, the next steps are a
denser map or wider M9 straps. The chip's own map over the block must be at least as dense, with
each bump on a strap of its own net, or the IR figure must be taken again with it.

Hand-off views
==============

``make views`` builds the hand-off views of ``scl_top`` from a clean checkout into
``build/views/``.

.. csv-table::
   :header: "View", "Content"
   :widths: 18, 82

   GDS, "The full layout with the partitions merged. The SRAM cells are empty, since the kit ships no GDS for them."
   LEF, "Outline, pins, and routing obstructions up to M9"
   Liberty, "One timing model a corner: SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C"
   netlist, "The final Verilog netlist with the partitions as instances"
   SPEF, "Extracted parasitics a corner, of the top and of each partition"
   SDC, "The constraints by mode, func and shift"

The partition views that the top was built with (LEF, Liberty, netlist and SPEF of
``scl_stripe``) come with them, for a flat timing run of the whole block.
