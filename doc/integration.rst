=====================
SCL integration notes
=====================

``scl_top`` is delivered as one hard block. It abuts the scaler on its south edge and the panel
compensation block on its north edge, and it reaches DRAM through the chip's AXI4 fabric on its
east edge. The stress map in DRAM belongs to the block while video is enabled. Software owns it
otherwise and fills it before the first enable, with zeros for a new panel or with a saved map.
Ports and registers are specified in *SCL ports and registers*, and sizes and budgets in *SCL
specification*.

The block is not signed off. Its open items and their figures are listed in `Open items`_, and
each layout figure below names the run that made it.

Outline and pins
================

The block is a rectangle of 1.6:1 with the four partitions in a row from the west edge, two
channels of the top along the south and north edges, and the top's own logic and staging SRAMs
in a strip at the east edge. The floorplan script derives the die from the partition's outline,
so the figures below hold for the partition of run p12 (release 1.0) and change with the next partition run. The
sign-off limits hold the die to at most 70,600 um2 and the partition to 13,930 um2.

.. csv-table::
   :header: "Item", "Figure", "Run"
   :widths: 40, 38, 22

   "die of ``scl_top``", "335.232 x 209.520 um (70,238 um2)", t12
   "outline of ``scl_stripe``", "71.388 x 185.760 um (13,261 um2)", p12
   "partition origins", "x = 0.864, 73.872, 146.880 and 219.888 um, y = 11.880 um", t12
   "channels, south and north", "10.80 um each (40 rows)", t12
   "top strip at the east edge", "from x = 291.276 um to the die edge, 43.96 um wide", t12

The flow after release 1.0 builds a smaller partition for release 1.1, which is not yet released. The floorplan
script gives the top's geometry from it (the placed partition of run p14):

.. csv-table::
   :header: "Item", "Figure", "Run"
   :widths: 40, 38, 22

   "die of ``scl_top``", "328.320 x 205.200 um (67,371 um2)", p14 (geometry only)
   "outline of ``scl_stripe``", "69.768 x 181.440 um (12,659 um2)", p14
   "partition origins", "x = 0.864, 72.144, 143.424 and 214.704 um", p14 (geometry only)
   "channels, south and north", "10.80 um each (40 rows)", p14 (geometry only)
   "top strip at the east edge", "43.0 um wide", p14 (geometry only)

The partition's pins keep their order and edges; their x positions scale with the outline, since the pin script
spreads each group over the edge. The partition's abstract now obstructs every layer over the whole die
outline.

Every signal pin is on the edge that faces its neighbour. The pins of the pixel and scan ports
that wire straight to a partition stand on the die edge under or over the partition pin that they
feed, on the same M5 track, so their x positions follow the partition's own pins.

.. csv-table::
   :header: "Edge", "Layer", "Pins", "Ports"
   :widths: 10, 8, 8, 74

   south, M5, 190, "``vi<s>_*`` and ``scan_in[8s+7:8s]`` under stripe s, stripes 0 to 3 from west to east. ``clk_pix`` and ``scan_en`` in the gap between partitions 1 and 2, at the mean x of the four partition clock pins."
   north, M5, 236, "``vo<s>_*`` and ``scan_out[8s+7:8s]`` over stripe s."
   east, M4, 510, "From north to south: ``clk_reg``, ``rst_reg_n`` and the register port, the top's scan chains 32 to 39, the AXI4 write address, data and response channels, ``clk_fab`` and ``rst_fab_n``, the read address and data channels, and ``rst_pix_n``. Evenly spread over the core height."

Pins are 0.024 x 0.240 um (0.240 x 0.024 um on M4), on the kit's tracks. The west edge has no
pins. The layout of run t8-eco has these 936 signal pins, with the power pins of `Power`_.

Layers
------

The partitions route signals up to M6, with their supply pins on M6. The top routes signals on
M2 to M7. M8 and M9 carry only the top's power mesh, and M9 carries the supply pins. The abstract
obstructs M1 to M9 over the whole outline, so no layer is left free for chip signals over the
block. Chip wires must go around it.

Clocks
======

.. csv-table::
   :header: "Port", "Frequency", "Source and relation"
   :widths: 14, 16, 70

   clk_pix, 1.1 GHz, "The pixel clock of the scaler and the panel compensation block. The pixel ports are timed against it at the south and north edges."
   clk_fab, 800 MHz, "The fabric clock of the AXI4 port, asynchronous to the others."
   clk_reg, 50 MHz, "The register bus clock, asynchronous to the others."

- No clock is generated, divided or forwarded inside the block.
- In shift mode each clock port carries the 100 MHz shift clock, and the clocks keep their names.
- The port budgets count from the mean arrival of the clock at the block's own registers, midway
  between early and late, at each corner. The timing views are written with the tree propagated,
  so their arcs count from the clock port and hold the block's insertion delay. In run t8 the top's
  clk_pix registers sat 471 to 589 ps behind the port at SS (mean 558 ps) after the tree's hold
  repair. The partitions' clock pins are fed so that their registers arrive at the top registers'
  mean, and the spread that remains is an open item.
- Sign-off holds every register on a port path within 45 ps of the mean clk_pix arrival. The
  worst is 33.6 ps at SS in the top (run t12) and 18.7 ps in the partition (run p12).

Clock-domain crossings
----------------------

Every crossing lies inside the block. The register port is synchronous to clk_reg and the AXI4
port to clk_fab, so the only asynchronous inputs are the three resets. The sign-off crossing check
holds each crossing of the top to one of the schemes below. It passes on run t12, where every
synchroniser's first stage is followed in its scan chain by its own second stage. The
partition has clk_pix alone, and its rst_pix_n comes from the top's synchronizer through a flop,
so it has no crossing.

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

Port budgets
============

Each budget is the external delay that the block allows its neighbour, from the mean clock
arrival. The minimum external delay is 0 everywhere. Inputs are timed as driven by
``BUFx2_ASAP7_75t_R`` and outputs with a 5 fF load.

.. csv-table::
   :header: "Ports", "Clock", "func", "shift"
   :widths: 32, 14, 27, 27

   "``vi<s>_*`` (input)", clk_pix, 360 ps, 360 ps
   "``vo<s>_*`` (output)", clk_pix, 410 ps, 410 ps
   "``m_axi_*``, each way", clk_fab, 625 ps, 625 ps
   "``reg_*``, each way", clk_reg, 8 ns, 8 ns
   "``scan_in``, ``scan_out``", "the chain's clock", 200 ps, "2,500 ps"
   "``scan_en``", clk_pix, "held at 0", "held at 1"
   "clock periods", , "0.909, 1.25 and 20 ns", "10 ns on every clock"

- In shift mode the functional ports keep their budgets, because the logic behind them shifts on
  the same clocks.
- The resets have no hold relation to any clock. A reset port reaches its synchronizer's first
  stage within one clk_pix period (909 ps). rst_fab_n also forces the AXI valid and ready outputs
  low through one gate each, within 1,250 ps, and rst_reg_n forces reg_ack low within 20 ns, so
  no transfer is accepted during a reset.
- The flow times scan_en with a 200 ps budget and a 10 ns bound on its own paths. Sign-off holds
  it constant in each mode.
- The pixel ports pass straight to the partitions. The partition's own share of the budget is
  given in *SCL specification*, Partition port budgets.

Resets
======

#. Start clk_pix, clk_fab and clk_reg.
#. Assert rst_pix_n, rst_fab_n and rst_reg_n for at least 16 clk_reg cycles (320 ns). They may be
   asserted and released in any order and may overlap.
#. Release them. A register access may start at once. It is acknowledged when the pixel domain
   has left reset.
#. Read ID to check the block.

- The three resets are asynchronous at the ports, active low, and synchronized inside. The flops
  use synchronous resets, so all clocks must run while any reset is asserted and until the block
  leaves reset.
- The minimum length holds for each reset alone and for all together. It covers the slowest
  synchronizer (three clk_reg cycles), the clock gates' latency and the acknowledge round trip of
  each crossing. A domain's internal reset is held past its port reset until each crossing that
  it owns has been acknowledged, and a pixel reset lasts until every outstanding AXI transfer has
  drained.
- No port accepts a transfer while the logic behind it is in reset. The AXI valid and ready
  outputs are 0, reg_ack is 0, and pixels are dropped.
- rst_fab_n is also the AXI interface reset. The fabric port facing the block must be reset with
  it, because transactions in flight are dropped on both sides.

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
   the second after a request made in mid-frame, provided the frames are longer than the bound
   in *SCL specification*, Registers, commit and enable.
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
- In-order completion for each direction, since the block uses one ID each way. The block keeps
  at most 16 bursts outstanding, reads and writes together, and at most eight of them reads,
  which the read staging FIFO of 128 beats bounds.
- About 2.1 GB/s each way, averaged over a cell row (7.4 us at 8K), with a latency on reads and
  write responses no longer than the largest fabric latency without underrun given in *SCL
  specification*, Bandwidth. A fabric that falls behind causes underruns, which the block reports
  and survives.
- Error responses are reported in STATUS and never retried. After a read error the cell row runs
  its four lines with zero counters, and its updates are lost.

Scan
====

The block has 40 scan chains on scan_in[39:0] and scan_out[39:0] with one scan_en. There is no
compression and no test-mode pin, and the chip's scan controller drives the chains directly.

.. csv-table::
   :header: "Chains", "Clock", "Where", "Pins"
   :widths: 14, 12, 44, 30

   "8s to 8s+7", clk_pix, "through partition ``u_stripe<s>``, 709 to 710 flops each (run p8)", "south under and north over stripe s"
   32 to 36, clk_pix, the top's own clk_pix flops, east
   37 and 38, clk_fab, the top's own clk_fab flops, east
   39, clk_reg, the top's own clk_reg flops, east

- No chain mixes clock domains, and each scan port is timed against its chain's clock.
- In shift mode scan_en is 1, and each clock port carries the 100 MHz shift clock. Capture uses
  the functional timing.
- All flops are mux-D scan flops, including the reset synchronizers. scan_en opens every clock
  gate during shift, the root gates of each partition and of the top as well as the gates that
  synthesis adds for register groups.
- Where a chain crosses from one root clock branch to another, the hop has a lockup latch on the
  launching flop's clock (22 in the partition of run p8, 17 in the top's chains of run t8).
- Every chain shifts through in the project's scan simulation on the final netlists of runs p8
  and t8-eco.

Power
=====

The block has one supply pair, VDD and VSS, at 0.7 V typical (0.63 V at the slow corner and
0.77 V at the fast corner). Its pins are the M9 straps of the top's mesh, 1.6 um wide, which run
the whole height of the die and alternate between the nets at a pitch of 10.8 um for each net
(VSS centred at x = 4.864 + 10.8k um and VDD at 8.064 + 10.8k um in run t8-eco). M8 carries a
mesh of the same width and pitch, and M7 straps tie the mesh down to each partition's M6 straps
every 10.8 um.

On the workload run of sign-off the block draws 184.4 mW at TT (run t12), most of it in the
partitions' and SRAMs' views. The analysis counts 1.5 mW for each of the 32 ``fakeram7_128x64``
banks and 1.2 mW for each of the four ``fakeregfile_128x64`` staging memories, 52.8 mW for all
SRAMs. Figures that include them are estimates, because the SRAM views are abstract and carry no
usable power. With the clocks running and no valid pixels the standard cells draw 5.38 mW, 12.9%
of the 41.88 mW that they draw at full load (runs t12 and p12; t8-eco with p8: 24.5%).

Supply points
-------------

The chip's bump map is not known yet, so the sign-off IR check of the top feeds the grid at an
assumed flip-chip map. We assume 16 um pads on a staggered lattice, with each rail's bumps 43.2 um
apart in x (every fourth M9 strap of the rail) and 50.4 um apart in y. VDD bumps sit on the M9 straps
at x = 8.064 + 43.2m um and y = 12.6 + 50.4n um. VSS bumps are shifted by about half a step each way,
onto the nearest VSS strap (x = 26.464 + 43.2m um, y = 37.8 + 50.4n um). The east edge, where the top
strip's logic and staging SRAMs draw their current, has one more VSS column on the strap at
x = 307.264 um, 25.2 um in y from the VDD bumps beside it.

.. csv-table::
   :header: "Rail", "Bumps", "Columns x (um)", "Rows y (um)"
   :widths: 10, 10, 40, 40

   VDD, 32, "8.064 + 43.2m, m = 0 to 7", "12.6, 63.0, 113.4, 163.8"
   VSS, 32, "26.464 + 43.2m, m = 0 to 6, and 307.264", "37.8, 88.2, 138.6, 189.0"

Each bump feeds the M9 strap of its own net at eight points 2 um apart under the pad, as its via
array would, which gives 256 source points a rail. ``scripts/bump_sources.py`` derives the points
from the die and the M9 straps of the top's grid into ``signoff/scl_top.sources.toml``.

IR drop
-------

The static IR limit of 2% a rail is used up inside the block, from its M9 pins to the cells, and
the chip's drop to the bumps is budgeted separately. The drops of the two levels add, so the 2%
is shared out: 1.6% (11.2 mV) at the top, from the bumps to the partitions' pins and the top's
own cells, and 0.4% (2.8 mV) inside a partition, from its M6 pins. The sign-off tool feeds a
hardened block over its pins on their highest layer, so the partition's check has no sources of
its own.

.. csv-table::
   :header: "Level", "Share", "VDD", "VSS", "Run"
   :widths: 30, 12, 16, 16, 26

   top, 1.6%, 1.04%, 1.04%, t12
   partition, 0.4%, 0.271%, 0.269%, p12
   both added, 2%, 1.31%, 1.31%, t12 and p12

Both levels miss their share. The top's worst drop lies inside partitions 1 and 2, halfway between
bump rows, and the partition's at a clock leaf buffer between its bank columns. The chip's own
map over the block must be at least as dense as the assumed one, with each bump on a strap of its
own net, or the IR figure must be taken again with it.

Timing models and hand-off views
================================

``make views`` builds the hand-off views of both levels into ``build/views/scl_stripe/`` and
``build/views/scl_top/``, from the layout that each level signed off. It refuses a layout that
changed after its sign-off run, and writes ``build/views/MANIFEST`` with each file's source and
checksum.

.. csv-table::
   :header: "View", "Content"
   :widths: 18, 82

   GDS, "The full layout with the partitions merged. The SRAM cells are empty, since the kit ships no GDS for them."
   LEF, "Outline, pins, and routing obstructions on M1 to M9 over the whole outline"
   Liberty, "One timing model a corner: SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C"
   netlist, "The final Verilog netlist, the top's with the partitions as instances"
   SPEF, "Sign-off's extraction of the level at SS, TT and FF, the top's with the partitions as instances"
   SDC, "The constraints by mode, func and shift"

- Each Liberty view is written in its own session from the final database and its SPEF, in func
  mode, with the tree propagated and no driving cell on the inputs.
- The views carry no general derate, so the chip's timing must apply its own. Sign-off used 5% OCV
  on cells and nets, early and late.
- Both SRAMs have a typical-only Liberty, which the flow and sign-off load at every corner with
  their cell arcs derated by 10% each way. The top's SDC keeps that derate on the staging SRAMs
  when the views are written. Every figure that rests on an SRAM arc, such as the counter loop's
  bank read (218 ps clock to output) and the staging SRAM paths, is an estimate at every corner.
- The SDC files source the sign-off tool's ``sdc.tcl`` for the mean clock arrival, which is
  installed with the ``signoff`` command.
- The partition's Liberty views are optimistic at its boundary against flat timing, by 13.9 ps of
  setup at SS and 39 ps of hold at FF (runs t8-eco and p8, *Hand-off views read back*). Their checks
  carry no derate, so the chip's timing must derate the checks as well as the delays, and keep a
  hold margin at the partition inputs.
- The views' clock inputs have no driving cell. With the SDC's driver the top's clock-to-output
  figures come within 5 ps of flat timing.
- The Liberty views declare VDD and VSS as plain inputs. The LEF has them as supply pins.

Open items
==========

Release 1.0 (commit 302dd1f, runs p12 and t12) passes ``signoff run --release`` at both levels, but the
block is not signed off. The items below are open, each with its figure.

.. csv-table::
   :header: "Item", "Figure", "Limit"
   :widths: 26, 52, 22

   "pixel-domain skew through the hierarchy", "125.4 ps at SS, from partition 0's ``u_stress/g_emitter[1].s3_sum_q[16]`` at 568.2 ps to partition 2's ``u_regs/cb_q[6]`` at 693.6 ps; 76.5 ps at FF", 100 ps
   "RC correlation, nets over 20 um", "partition 12.4% median and 36.3% at p90 (p12), top 13.0% and 49.1% (t12)", "5% and 15%"

Setup and hold at every corner of both levels (partition +12.4 ps at SS and +19.2 ps at FF, top +62.2 ps and
+8.1 ps), clock-pin slew (43.6 and 50.5 ps at TT), the port registers' skew, IR drop at each level and added
(1.314%), idle power (12.9% of full load), crossings, DRC, LVS, equivalence and flat timing (+12.4 ps, +2.2 ps)
pass on these runs.
