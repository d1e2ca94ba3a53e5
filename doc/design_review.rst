=================
SCL design review
=================

.. |workload| replace:: ``+test=workload``
.. |idle| replace:: ``+test=idle``
.. |reset| replace:: ``+test=reset_*``
.. |commit| replace:: ``+test=commit``
.. |raster| replace:: ``+test=raster``
.. |sof_lines| replace:: ``+test=sof_lines``
.. |axi_err| replace:: ``+test=axi_err``
.. |underrun| replace:: ``+test=underrun``
.. |model| replace:: ``+test=model``
.. |murphi| replace:: ``make model``

The architecture was reviewed before any RTL was written, by working concrete cases through it and
recomputing its budgets. The first review found nine serious faults and eight minor ones. A second
review of the corrected architecture found six more faults, and one more came up while the
specification was written. Every fix is part of *SCL specification* and *SCL ports and
registers*.

Each row gives the failing case, its severity, the fix and the run that covers it. Bench runs are
named by their plusarg.

First review
============

.. csv-table::
   :header: "No.", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 5, 37, 8, 32, 18

   1, "After reset and enable the streaming half writes back the last row of the map from SRAM that was never loaded. Every start corrupts that row.", serious, "A valid flag per half, set only by a complete load without error. Only a valid half is written back. Rows 0 and 1 are loaded at enable.", "|model|, |axi_err|"
   2, "At a width of 32 a row is four beats, so a fixed 16-beat burst waits for beats that never come or writes into the next stripe. At 1,888 with packed strides a burst crosses 4 KB.", serious, "The last burst of a row carries the remaining 4 to 16 beats. WIDTH is a multiple of 32, BASE and the strides are multiples of 256 bytes.", "|raster| with AXI assertions on burst length and 4 KB"
   3, "A register write while video is stopped reaches a partition whose port receiver is behind a shut gate. Lost beats take their credits with them until the port stops for good.", serious, "Receivers, their buffers and the credit counters are behind the always-enabled gate.", "|idle|, |commit|"
   4, "The register gate opens only on a write, so curves and raster size never see reset, and random valid flops send pulses that no input caused.", serious, "Every gate enable includes the reset, and the minimum reset length counts the gate latency.", "four-state reset simulation, |reset|"
   5, "A pixel reset clears the command FIFO write pointer from 6 to 0. The fabric side can sample Gray 0100 (7) and issue a stale AW, which AXI cannot withdraw.", serious, "Crossings are reset as a unit, with an acknowledge. An AW is issued only with its whole burst staged. Under a pixel reset the master drains R and B first.", "|reset|, protocol model (|murphi|)"
   6, "LINES drops from 4,320 to 8 at row 250, past the wrap test, and the master runs past the map. A curve segment takes three writes, so cells are charged through a mixed curve.", serious, "Arithmetic registers are double-buffered and committed at sof. Column and line tests use ""at least"". Raster and address registers are taken at enable (second review, case 5).", "|commit|, |raster|"
   7, "The source restarts a frame at line 1,001. The sequencer counts swaps, loads DRAM row 251 as row 1 and writes it back there, and the offset persists.", serious, "SWAP events carry the new row and a frame-start flag, and the sequencer takes DRAM rows from events only.", "|sof_lines|"
   8, "With partition clock pins 30 ps apart and port flops at the late end of a 50 ps window, partition 3's output flops sit 47.5 ps from the mean, beyond sign-off's 45 ps, while the 100 ps target still passes.", serious, "Pins within 20 ps, port registers within 15 ps of their partition's mean, the top's registers within 20 ps of the partitions' mean.", "sign-off clocks check at both levels, the project's hierarchical skew script"
   9, "Hold buffers for the SRAM inputs (about 2,900 a partition) and for scan are missing from the cell budget. The die lands near 125,000 cells and a partition near 65% after repair.", serious, "Buffers are counted. The first synthesis aims at 20,000 to 21,000 cells, SEGMENTS follows the placed count, and the core is sized for 53% after repair.", "placement with repair and clock tree, utilization script"
   10, "Reading cells 0 and 1 at the line end puts two reads of bank 1 only 28 cycles apart.", minor, "First reduced to a read of cell 0 only, then replaced by reads on each cell's first pixel (row 24).", "counter-loop model (|murphi|), |raster| at width 32 without blanking"
   11, "With partition 0's credit round trip of about 10 cycles, four credits give 0.4 beats a cycle and stall the in-order read staging FIFO for every stripe.", minor, "Each receiver buffers at least its round trip plus two beats (16 entries).", "|workload|"
   12, "The four partitions start writeback together, and with independent credits one burst carries cells of four stripes.", minor, "The top grants one partition's burst at a time.", "|workload|, |model|"
   13, "The register acknowledge and read data can clear under a pixel reset while clk_reg samples them.", minor, "Both hold until the request is seen low.", "|reset|"
   14, "Sign-off counts the macros as used area and reads about two thirds where the standard-cell figure is 53%.", minor, "Utilization is defined as standard cells over the core outside the macros and measured by the project.", "utilization script"
   15, "A 172 um die with 145 um partitions left 13.5 um for each channel, above the 12 um limit.", minor, "The die is recomputed with 12 um channels and 1 um of margin.", "floorplan check in CI"
   16, "A two-clock SRAM has both ports' pins on one edge, so the wires of the other clock side cross the column.", minor, "M5 to M7 tracks over the column are kept free.", "top placement and global route"
   17, "A 1.5% top share of the IR limit left the top, with its longer path from the bumps, the thinner margin.", minor, "1.6% at the top and 0.4% in a partition.", "sign-off IR check at both levels"

Second review
=============

.. csv-table::
   :header: "No.", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 5, 37, 8, 32, 18

   18, "The always-enabled gate can power up shut. Its enable register and the reset register sit behind it, so reset never reaches them and the partition stays dead.", serious, "GATE_ALWAYS is enabled by rst_pix_n and scan_en straight from the pins (*SCL specification*, Clock gating).", "|reset| from a random state, four-state reset simulation"
   19, "Register replies and events spend the credits that a write burst needs. A partition without a grant then has no credit left for its SWAP event, and writeback hangs.", serious, "Receive buffers always drain. A grant reserves staging room for its whole burst, and the event and reply sinks always accept.", "|workload|, |idle|"
   20, "Load data that arrives late after an underrun is stored as the next row, shifted, and later written back as valid.", serious, "Loads are framed by LOAD_START and LOAD_END. An underrun abandons the load and its beats are discarded until the next LOAD_START.", "|underrun|"
   21, "A pixel reset clears FIFO pointers while the AXI master still uses them. W beats are never sent, a B response never arrives, or stale commands are issued, and several Gray bits change at once.", serious, "Freeze, stop, drain and acknowledge before both sides clear their pointers (*SCL specification*, Resets).", "|reset|, protocol model (|murphi|)"
   22, "Map addresses and raster size committed at sof apply only after rows 0 and 1 were loaded with the old values.", serious, "Raster and address registers are taken at enable.", "|raster|"
   23, "A commit close to sof reaches the near and the far stripes on different frames. A shadow written after the commit but before the sof is applied half rewritten.", serious, "COMMIT is sent after all four frame-start events, and shadow writes are refused while a commit is pending.", "|commit|"

Specification
=============

.. csv-table::
   :header: "No.", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 5, 37, 8, 32, 18

   24, "The line-end prefetch of cell 0 cannot know the next line. A short line ends before the prefetch point, and an early sof starts row 0 in the other half, so the next line's first cell gets the wrong counters.", serious, "Each cell's counters are read on its first pixel. Runt lines update nothing, and held or queued updates are forwarded to a later read.", "|sof_lines|, |raster|, counter-loop model (|murphi|)"

Runs
====

.. csv-table::
   :header: "Run", "What it exercises"
   :widths: 26, 74

   |workload|, "Sustained video at full rate with row streaming. Gives the throughput figure and the activity for power."
   |idle|, "Clocks running with no valid pixels, register accesses while video is stopped and between row transfers. Gives idle power."
   |reset|, "Each reset alone and all together at the minimum length, from a random state, in mid-traffic and in each cycle of a transfer between clocks, with an access in the first cycle after each reset."
   |commit|, "Curves and coefficients rewritten mid-frame, commits close to sof, shadow writes while a commit is pending."
   |raster|, "Width 32 without blanking, a width that is not a multiple of 128, raster and address registers written during video."
   |sof_lines|, "Early and late sof, short, long and runt lines, valid gaps."
   |axi_err|, "Read and write error responses."
   |underrun|, "Rows that arrive late, and load data after an underrun."
   |model|, "Cases written by the reference model, checked pixel by pixel and against the DRAM map."
   |murphi|, "Murphi models of the row-streaming protocol and of the counter loop."
