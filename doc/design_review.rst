=================
SCL design review
=================

.. |workload| replace:: ``workload``
.. |idle| replace:: ``idle``
.. |reset_alone| replace:: ``reset_alone``
.. |reset_reg| replace:: ``reset_reg_sweep``
.. |reset_axi| replace:: ``reset_axi_sweep``
.. |commit| replace:: ``commit``
.. |raster| replace:: ``raster``
.. |timing| replace:: ``timing``
.. |axi_error| replace:: ``axi_error``
.. |ports| replace:: ``ports``
.. |model| replace:: ``model``
.. |murphi| replace:: ``make model``

The architecture was reviewed before any RTL was written, by working concrete cases through it and
recomputing its budgets. The first review found nine serious faults and eight minor ones. A second
review of the corrected architecture found six more faults, and one more came up while the
specification was written. The Murphi models of row streaming and of the counter loop then gave
eight counterexamples, and the synthesis and layout runs and the RTL itself gave the later
findings. Every fix is part of *SCL specification* and *SCL ports and
registers*, and the RTL follows each of them.

Each row gives the failing case, its severity, the fix and what covers it. Bench runs are named
as in the bench's run list (``+test=NAME``). A bench run in the covering column means that the
run checks the case. Whether the bench passes is reported by sign-off.

First review
============

.. csv-table::
   :header: "No.", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 5, 37, 8, 32, 18

   1, "After reset and enable the streaming half writes back the last row of the map from SRAM that was never loaded. Every start corrupts that row.", serious, "A valid flag per half, set only by a complete load without error. Only a valid half is written back. Rows 0 and 1 are loaded at enable.", "|ports| (map after the first frame, rows never written back), |model|, |axi_error|"
   2, "At a width of 32 a row is four beats, so a fixed 16-beat burst waits for beats that never come or writes into the next stripe. At 1,888 with packed strides a burst crosses 4 KB.", serious, "The last burst of a row carries the remaining 4 to 16 beats. WIDTH is a multiple of 32, BASE and the strides are multiples of 256 bytes.", "|raster| (32 x 8 and 160 x 12 with rows ending at 4 KB), with the AXI memory's checks on burst length and 4 KB"
   3, "A register write while video is stopped reaches a partition whose port receiver is behind a shut gate. Lost beats take their credits with them until the port stops for good.", serious, "Receivers, their buffers and the credit counters are behind the always-enabled gate.", "|ports| (register traffic with video stopped and between row transfers), |idle|"
   4, "The register gate opens only on a write, so curves and raster size never see reset, and random valid flops send pulses that no input caused.", serious, "Every gate enable includes the reset, and the minimum reset length counts the gate latency.", "four-state reset simulation, |reset_alone| and |reset_reg| from a random state"
   5, "A pixel reset clears the command FIFO write pointer from 6 to 0. The fabric side can sample Gray 0100 (7) and issue a stale AW, which AXI cannot withdraw.", serious, "Crossings are reset as a unit, with an acknowledge. An AW is issued only with its whole burst staged. Under a pixel reset the master drains R and B first.", "|reset_axi|, |reset_alone|, row-streaming model (|murphi|)"
   6, "LINES drops from 4,320 to 8 at row 250, past the wrap test, and the master runs past the map. A curve segment takes three writes, so cells are charged through a mixed curve.", serious, "Arithmetic registers are double-buffered and committed at sof. Column and line tests use ""at least"". Raster and address registers are taken at enable (row 22).", "|commit|, |timing| (long frame, long lines)"
   7, "The source restarts a frame at line 1,001. The sequencer counts swaps, loads DRAM row 251 as row 1 and writes it back there, and the offset persists.", serious, "SWAP events carry the new row and a frame-start flag, and the sequencer takes DRAM rows from events only.", "|timing| (early and late sof, map checked)"
   8, "With partition clock pins 30 ps apart and port flops at the late end of a 50 ps window, partition 3's output flops sit 47.5 ps from the mean, beyond sign-off's 45 ps, while the 100 ps target still passes.", serious, "Pins within 20 ps, port registers within 15 ps of their partition's mean, the top's registers within 20 ps of the partitions' mean.", "sign-off clocks check at both levels (port skew 34.2 ps in the partition, run p7); the hierarchical skew script reads 324 ps at SS on runs t5 and p7, which fails"
   9, "Hold buffers for the SRAM inputs (about 2,900 a partition) and for scan are missing from the cell budget. The die lands near 125,000 cells and a partition near 65% after repair.", serious, "Buffers are counted. The first synthesis aims at 20,000 to 21,000 cells, SEGMENTS follows the first count, and the core is sized for 53% after repair. The counts came out higher (row 35).", "partition placement with repair and clock tree, utilization script"
   10, "Reading cells 0 and 1 at the line end puts two reads of bank 1 only 28 cycles apart.", minor, "First reduced to a read of cell 0 only, then replaced by reads on each cell's first pixel (row 24).", "counter-loop model (|murphi|), |raster| at width 32 without blanking"
   11, "With partition 0's credit round trip of about 10 cycles, four credits give 0.4 beats a cycle and stall the in-order read staging FIFO for every stripe.", minor, "Each receiver buffers at least its round trip plus two beats (16 entries).", "|workload|"
   12, "The four partitions start writeback together, and with independent credits one burst carries cells of four stripes.", minor, "The top grants one partition's burst at a time.", "|workload|, |model|"
   13, "The register acknowledge and read data can clear under a pixel reset while clk_reg samples them.", minor, "Both hold until the request is seen low.", "|reset_reg|"
   14, "Sign-off counts the macros as used area and reads about two thirds where the standard-cell figure is 53%.", minor, "Utilization is defined as standard cells over the core outside the macros and measured by the project.", "utilization script"
   15, "A 172 um die with 145 um partitions left 13.5 um for each channel, above the 12 um limit.", minor, "The die is recomputed with 12 um channels and 1 um of margin. The top floorplan now has 10.80 um channels.", "floorplan and channel checks"
   16, "A two-clock SRAM has both ports' pins on one edge, so the wires of the other clock side cross the column.", minor, "M5 to M7 tracks over the column are kept free for them.", "top global route (not yet run)"
   17, "A 1.5% top share of the IR limit left the top, with its longer path from the bumps, the thinner margin.", minor, "1.6% at the top and 0.4% in a partition.", "sign-off IR check at both levels"

Second review
=============

.. csv-table::
   :header: "No.", "Failing case", "Severity", "Fix and outcome", "Covered by"
   :widths: 5, 37, 8, 32, 18

   18, "The always-enabled gate can power up shut. Its enable register and the reset register sit behind it, so reset never reaches them and the partition stays dead.", serious, "GATE_ALWAYS is enabled by rst_pix_n and scan_en straight from the pins. The RTL does this at both levels, and reset sets always_en_q, which then holds its value (row 33).", "|reset_alone| and |reset_reg| from a random state, four-state reset simulation"
   19, "Register replies and events spend the credits that a write burst needs. A partition without a grant then has no credit left for its SWAP event, and writeback hangs.", serious, "Receive buffers drain, a grant reserves staging room for its whole burst, and the event and reply sinks always accept. In the RTL the down buffer waits while the streaming queue is full (trace H), which is not circular.", "|workload|, |idle|, |ports|"
   20, "Load data that arrives late after an underrun is stored as the next row, shifted, and later written back as valid.", serious, "Loads are framed by LOAD_START and LOAD_END. An underrun abandons the load and its beats are discarded until the next LOAD_START. The RTL does this.", "|axi_error| (rows held in the fabric), |timing|"
   21, "A pixel reset clears FIFO pointers while the AXI master still uses them. W beats are never sent, a B response never arrives, or stale commands are issued, and several Gray bits change at once.", serious, "Freeze, stop, drain and acknowledge before both sides clear their pointers. The RTL does this, and keeps the write staging until every W beat of an issued AW is sent (trace E).", "|reset_axi|, row-streaming model (|murphi|)"
   22, "Map addresses and raster size committed at sof apply only after rows 0 and 1 were loaded with the old values.", serious, "Raster and address registers are taken at enable. The RTL does this.", "|commit| (raster written during video), |raster|"
   23, "A commit close to sof reaches the near and the far stripes on different frames. A shadow written after the commit but before the sof is applied half rewritten.", serious, "COMMIT is sent after the frame-start SWAPs that follow the request, and shadow writes are refused while a commit is pending. A mid-frame request applies at frame N+2. COMMIT carries no frame number, so a stripe can still apply it one frame late (trace D, open point).", "|commit|"

Specification
=============

.. csv-table::
   :header: "No.", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 5, 37, 8, 32, 18

   24, "The line-end prefetch of cell 0 cannot know the next line. A short line ends before the prefetch point, and an early sof starts row 0 in the other half, so the next line's first cell gets the wrong counters.", serious, "The line-end prefetch is dropped. Each cell's counters are read on its first pixel. Runt lines update nothing, and held or queued updates are forwarded to a later read.", "|timing|, |raster|, counter-loop model (|murphi|)"

Protocol models
===============

Each row is a counterexample of a model run with one rule switched back to the first decision or
broken (*Protocol models*, Rule variants and counterexamples). The letter is the one the bench
uses for its check.

.. csv-table::
   :header: "No.", "Trace and failing case", "Severity", "Fix and outcome", "Covered by"
   :widths: 5, 37, 8, 32, 18

   25, "A (row streaming, written swap rule). An underrun makes the other half active, and an early sof takes a released half back while its writeback runs. The writeback reads a half that the loop is updating.", serious, "A half goes active again only once it has sent every writeback beat that it owes, and otherwise the swap underruns. The loop writes no update into an invalid half, so every writeback holds its row as released (model and RTL).", "|axi_error| (early sof after an underrun: DRAM row 0 must hold one version), ``take_back``, |murphi|"
   26, "B (row streaming, written swap rule, events one at a time). Swaps on consecutive lines overflow the partition's event queue.", serious, "The queue holds SWAPs only, and a SWAP without a valid release merges into the newest unsent one without one. Six entries, at most five used, UNDERRUN and COMMIT_DONE as one flag each. The sequencer takes each event at once (model and RTL).", "|timing| (a sof on every line, one pixel a line), |murphi| (stream_bounds fills five entries)"
   27, "C (row streaming, load before writeback). A load overwrites a released half before it is written back.", serious, "LOAD_START only after every writeback beat of the half, and the partition holds it until then. The RTL does this.", "|timing| (early sofs with writeback and load in flight)"
   28, "D (row streaming, no frame assumption). COMMIT arrives after its frame has started in one stripe, so the stripes apply it on different frames.", serious, "COMMIT goes out once every stripe has reported a frame start after the request, and each stripe applies it at its next sof. Stripes in step switch on the same frame when frames are longer than 15 clk_pix cycles; the model shows stripes a frame apart switching at most one frame apart.", "|commit| (one stripe on one-line frames), ``commit_ahead``, |murphi|"
   29, "E (row streaming, pixel reset clears staging). A pixel reset clears the write staging after an AW was issued, its W beats are never sent, and the fabric deadlocks.", serious, "The write staging keeps its content and pointers until every W beat of each issued AW is sent. The RTL does this.", "|reset_axi| (pixel reset with a staged burst held at AW and at W)"
   30, "F (counter loop, no forwarding from the write queue). At width 32 without blanking, cell 0 is read again one cycle after the line's 32nd pixel and misses its update.", serious, "An update in its slot or held is forwarded to a read in the same cycle. The RTL does this.", "|raster| (32 x 8, rows without blanking)"
   31, "G (counter loop, runt lines update). A short line's update of cell 0 is still being formed when the next line reads cell 0.", serious, "Runt lines update nothing, and the first eight cells' updates are held until col = 31. The RTL does this.", "|timing| (4-pixel line and an immediate line start)"
   32, "H (counter loop, streaming queue not held). Line starts on consecutive cycles keep bank 0 busy, and the port overfills the streaming queue.", minor, "The streaming queue holds back the down receiver while full. The RTL does this.", "|timing| (line starts on consecutive cycles during a writeback)"

The models also show that the loop holds with updates formed up to 29 cycles after a cell's fourth
pixel and fails at 30. The RTL forms them at 19.

Synthesis and layout
====================

.. csv-table::
   :header: "No.", "Failing case", "Severity", "Fix and outcome", "Covered by"
   :widths: 5, 37, 8, 32, 18

   33, "The always-on gate's enable register was loaded with a constant 1, so synthesis tied the gate's enable high. OpenSTA passes no rising edge through it, and the top's trial run left 735 endpoints behind it untimed (channel stages, port transmitters and receivers, crossing handshakes).", serious, "At both levels reset sets the enable register and nothing clears it. Written as a hold, the enable stays a live net in synthesis. Flat timing still cuts an enable driven by a tie cell.", "four-state reset simulation, top synthesis, flat timing script"
   34, "The top's clock tree drives the four partition clock pins straight from the root, while the top's registers behind its clock gates sit about 780 ps later. Every partition pixel input fails by about 177 ps, and the partition-to-top paths take most of 3,094 hold buffers.", serious, "The top's tree feeds the partition pins at the top registers' mean less the partition's insertion: pins at 163 to 178 ps, partition registers within 12 ps of the top's mean at SS (run t5).", "top clock tree run, hierarchical skew script"
   35, "The partition synthesized to 46,388 cells at 8 segments and 29,308 at 4 after a size pass, against 20,000 to 21,000 planned. The plan's 63 x 160 um core would be about 80% full.", serious, "SEGMENTS set to 4, register groups clock-gated in synthesis, reset folded into enables, shared multiplier rows. The rest is the QN-only flops' inverters, the nine pipelined multipliers and the loop's forwarding store. The core is sized from measured area (69.66 x 175.5 um).", "partition synthesis runs s1 to s5, utilization script"
   36, "The top's own logic synthesized to 18,555 cells and placed at 18,972 in the trial run, against 13,000 placed planned. The staging FIFOs' and sequencer's flops are most of it.", minor, "None yet. The top region is sized from the placed count.", "top synthesis and placement, trial run (estimates)"
   38, "The top's clock tree centred each gated tree's upper buffers on sinks in the strip and both channels. They fell on the partitions, where no row lies, and legalization moved them by up to 90 um, so the latest top register sat 941 ps behind the port.", serious, "Root gates upsized to ICGx4 and cloned for each region, an own clk_pix trunk, root gates balanced before the leaves. Leaves at 530 to 579 ps, setup +40 ps after the tree (run t4).", "top clock tree runs t4, t5 (runs/top-clock-tree.rst)"
   39, "The tree hook moved the registers that start a root gate's enable onto the gate's own output. Behind its own gate such a register holds its state while the gate is off, so cfg_en_q and stream_en_q changed function.", serious, "The hook leaves them on their clock (commit 69186a9); the regional tree no longer needs the move.", "sign-off equiv and rtl at the top, run t5 fails and run t6 repeats"
   40, "The bench drove pixels on the clock edge. In the zero-delay gate-level simulation the final partition netlist's input flops, behind clock gates and swapped to scan flops, took them one edge later than the RTL did, and every run failed.", serious, "Pixels are driven 100 ps after the edge (commit 2a4c94c). Gate-level simulation of the final partition netlist then passed every run.", "sign-off gatesim of the partition, run p7"
   41, "Stacked banks abut, and rd_out[0] lies 0.048 um above a bank's lower edge, so its wire breaks M4 spacing to the bank below (six places).", minor, "Banks of a column stand one 2.16 um grid step apart, which the halos fill (commit 12c8bcf). The router ended at 0 violations after 8 passes (run p8).", "sign-off routing of the partition, runs p7 and p8"
   42, "Leaf buffers of the clock tree that drive 14 to 29 flops spread wide reach 156 ps of clock slew at TT against 60 ps (32 partition and 30 top clock pins, runs p7 and t6); in p8 the builder still clustered small gated nets by load alone, up to 174 um across (134.9 ps).", minor, "The partition's tree is built for the limit: leaves of 10 within 20 um, trunk buffers every 20 um with balanced levels, ICGx4 root gates, a buffer of its own for each bank clock pin and no clock wire over 50 um (commits 5f7d57b, 134e9b0). Sign-off clock slew passes at 46.2 ps with no ECO buffer (run p9a). The top keeps 2 pins at 61.1 ps (run t8-eco) and now buffers clock wires over 50 um before its balance, not yet in a routed top.", "sign-off clocks, runs p8, p9a and t8-eco"
   43, "Idle standard-cell power of the partition is 1.93 mW of 9.86 mW at full load, 19.6% against 15%; leakage alone is about 1 mW (run p7). The breakdown of t8-eco with p8 shows the idle power dynamic (standard-cell leakage is 0.1 mW, the 1 mW is the SRAM models): data toggling into the decomposition while no pixel is valid, channel-stage registers loading every cycle, and the ungated clk_fab tree.", serious, "The input stage and the stripe-port and channel-stage data registers load only with valid data, and clk_fab has a root gate (RTL after 884737c), tested by the bench run gating; estimated at about 14%. Not yet laid out.", "sign-off power on the workload and idle runs, runs p7 and t8-eco with p8; *Power by level, domain and kind*; bench run gating"
   44, "Repaired to 10 ps of hold after global route, the partition still missed hold by 21.9 ps at FF and the top by 20.7 ps in sign-off, on scan inputs, scan hops between clock branches and port receivers (runs p7, t6).", serious, "Hold is repaired to 30 ps (techsetup margins), and chains cross root clock branches through lockup latches. Sign-off hold passes at every corner of the partition (run p8) and of the top (runs t7 and t8-eco).", "sign-off slack, runs p7, p8 and t8-eco"
   45, "Scan chains cross from one root clock branch to another on plain flop-to-flop hops, whose clocks can arrive tens of ps apart.", serious, "A lockup latch (DLLx1, open while the clock is low) on the launching flop's clock at every such hop, and a strip's flops taken branch by branch: 22 latches in the partition, 17 at the top. Scan shift passes through them.", "check-scan, sign-off structure (latches listed), check_floorplan"
   46, "The scan outputs were driven by the chains' last flops with no port buffer, because stitching comes after the port buffers (partition scan_out[0..7], top scan_out[34..39]).", minor, "The stitch puts a BUFx2 at each scan output pin it drives. Sign-off electrical passes at the partition (run p8) and the top (run t8-eco).", "sign-off electrical, runs p8 and t8-eco"
   47, "Data pins and the always-on gate's enable net passed the flow's repair but reached up to 0.354 ns of slew after extraction against 0.32 ns (runs p7, t6).", minor, "Repair aims 20% under each slew limit (SLEW_MARGIN), in the ECO round too. Sign-off electrical passes at the partition (run p8) and at the top (run t8-eco).", "sign-off electrical, runs p8 and t8-eco"
   48, "A chain crossed clock branches right after the first stage of u_cmd_fifo's write-pointer synchronizer, so its lockup latch loaded that stage, and sign-off crossings failed (run t7).", serious, "The stitch swaps such a stage with the flop before it on its own branch (commit 57b9618). Sign-off crossings passes on the top placed again (run t8-eco).", "sign-off crossings, runs t7 and t8-eco"
   49, "The top's stream-sequencer paths into job_next_q had 21 to 29 ps of setup slack at global route and lost 40 to 50 ps in detailed routing, so 19 endpoints miss setup by up to 28.0 ps (run t7).", serious, "The ECO round now routes the whole level again along its global routes and repairs to 30 ps (commits 75ccb40, c892e7b). On t8 it took setup from -33.1 ps to +12.4 ps at sign-off, and its router reached 0 violations; the stage-margin check passes (run t8-eco).", "sign-off slack, check-stage-margin, runs t7 and t8-eco"
   50, "The staging SRAMs' clock pins (25 fF each) hung on the nearest leaf of their clock, up to 102.5 um from its driver, came 75 to 150 ps after that leaf's registers at FF; hold at the SRAMs started at -111.6 ps and the tree step stopped at the resizer's buffer limit (first t8 tree).", serious, "Each SRAM clock pin gets a buffer beside it, fed in front of the leaf's driver, and a hold repair stopped at the buffer limit hands the rest to the later repairs (commit 791b443). The tree step completed, and sign-off hold passes (run t8-eco).", "top tree, run t8; sign-off slack, run t8-eco"
   51, "The partition's rails reach M5 only through single-cut via stacks at the 5.4 um M5 pitch, and a clock leaf buffer between the bank columns drew 50 uA through one stack, 3.44 mV of drop against the partition's 2.8 mV share (run p8).", serious, "M5 at a 2.7 um pitch (commit 5f7d57b). The drop of the denser grid has not been judged yet: sign-off could not count the tree cells' current in run p9a (row 56).", "sign-off ir, runs p8 and p9a"
   52, "Sign-off feeds each partition's current into its M6 pins at one point, and at a 10.8 um M7 pitch half of the top's drop (6.2 of 12.7 mV) ran along those pins to the nearest M7 strap (run t8-eco, VDD 1.795%, VSS 1.976% against 1.6%).", serious, "M7 and M8 at 5.4 um (commit 1752b8c): 1.17% and 1.12% on the t8-eco database with sign-off's model. Not yet in a routed top.", "*Top power grid*, trial on the t8-eco database"
   53, "The setup repair after the top's tree swapped 12 trunk and delay buffers of clk_pix to SLVT, and the 432 north-channel registers came 132 ps early at SS: the largest part of the 230.7 ps skew through the hierarchy (runs t8-eco with p8).", serious, "Every tree buffer is kept from the resizer after the tree, at the top and in the partition, and partitions are fed at the top's mean less their own mean insertion from the views (commits dbc8cf0, 134e9b0). Not yet in a routed top.", "*Skew through the hierarchy*; check-skew on the next top"
   54, "The builder balances each gated net of the partition on its own, and its registers spread over 141 ps at SS, with the banks 54 ps after their gate's registers (run p8).", serious, "A gate and leaf balance to the 90% arrival in the partition's tree step (commit 134e9b0): 126.5 ps of spread in sign-off (run p9a), with the banks still 14 to 36 ps after the mean, since the balance only delays.", "sign-off clocks, run p9a; check-skew on the next pair"
   55, "The partition's Liberty views read 13.9 ps of setup at SS and 39 ps of hold at FF better than flat timing at its boundary, since their checks carry no derate and the port budgets count from another mean (runs t8-eco and p8).", minor, "The integration notes tell the chip's timing to derate the views' checks and keep a hold margin at the partition inputs; flat timing stays the project's check.", "*Hand-off views read back*"
   56, "Tree cells kept from the resizer (dont-touch) are skipped by global_connect, and 1,554 of them were left with their supply pins on no net: sign-off's grid check failed and its IR check could not count their current (run p9a).", serious, "The tree step ties supplies before it sets the flag, at both levels, and the ECO round lifts the flag while it ties them (commits 95fa8fc, 283b2aa, 787876a). Sign-off's grid check passes on p10 and on the top trial t9; the partition's drop with every tree cell counted is 0.27% against its 0.4% share (run p10).", "sign-off grid and ir, runs p10 and t9"
   57, "An endpoint that met the global-route margin by 4.7 ps lost 45 ps to sign-off on a register-read path with long coupled nets, and the balance had delayed its launch by 49 ps (u_ctrl/reply_q[2], -20.5 ps, run p9a).", serious, "Setup margins after the tree and at global route raised to 65 and 50 ps from the losses measured on that endpoint (commit fb4942c). On p10 the same register-read path is the worst at +1.7 ps at sign-off, and no partition endpoint that met a stage's margin fails (check-stage-margin, partition level).", "sign-off slack and check-stage-margin, run p10"
   58, "The partition's ECO round judges clock-pin slew at SS (60 ps), where sign-off judges 60 ps at TT. On p10 it found 32 pins over 60 ps at SS (worst 80.9 ps) where sign-off found one at 60.4 ps at TT, and it started a full reroute of 40,293 nets; its full reroute of p8 had stayed at 3 M2 spacing violations until its 3-hour time-out.", minor, "A round on a layout that needs nothing leaves it as it is (commit 3498cc7). The trigger now reads only the clock pins that sign-off judges (register, latch and macro pins; the clock gates' inputs had read up to 101 ps at SS on p10), and the partition's at 80 ps at SS, since its register pins read at most 0.70 of their SS slew at TT on p10 (commit e159298). A round that changes at most 200 cells routes only the changed nets. On the release run p11 the partition's round found nothing to repair (worst clock pin 50.0 ps at SS).", "ECO rounds p8-eco, on p9a, on p10 and on p11 (release run)"
   59, "With the idle-power RTL, synthesis puts the input stage's data registers behind clock gates whose enables come from ports. The partition's port-register alignment took those gates for port registers and delayed their clock pins in each pass, taking their registers from +29.1 to +125.9 ps of the mean (first try of run p10).", serious, "Clock gates are left out of the alignment (commit 787876a): the next tree read -7.3 to +29.1 ps with nothing to delay.", "partition tree step, run p10; sign-off clocks on run p10"
   60, "The top's clock nets with brackets in their names (the channel stages' new clock gates) reached the tree builder as a Tcl list with braces, and the builder stopped (CTS-0056, first try of run t9).", minor, "The names go as one string (commit 787876a); the trees of t9 and of the top in the p10 run were built.", "top tree step, runs t9 and t10"
   61, "The global_connect that ties the tree cells' supplies before they are kept from the resizer left the parasitics stale, and the setup repair after the tree stopped (EST-0104, first try of run p10).", minor, "Fresh parasitics after it (commit 787876a); the top ties its tree cells too.", "partition tree step, run p10; sign-off grid on runs p10 and t10"
   62, "The resizer's hold repair stalled on endpoints that it could not mend (an SRAM write-data pin at -17.9 ps after the tree, u_ctrl/reg_write_offset[0] at -3.3 ps at global route) and added thousands of buffers to its limit, which ended the stage (RSZ-0060, run p10).", serious, "After the tree the repair is bounded at 3% buffers and endpoints left in violation get a hold cell in front of their own pin; at global route hold cells alone take every endpoint to the 30 ps margin where setup allows (commits 450816f to 6b56af3). On p10 that was 372 cells after the tree and 7,457 at global route, against about 9,450 buffers in p9 (the 898 first read for p9 were the resizer's last pass only). Of 5,758 endpoints under the 30 ps margin at global route only 116 violate hold, and launch and capture share no driver, so every repair needs about a cell an endpoint; a 10 ps margin where launch and capture share a leaf, and taking out cells that break setup, needed 5,467 cells with setup +39.1 ps on the same base (offline, record Hold repair at global route; not yet in the flow).", "partition tree and global-route steps, run p10; sign-off slack on run p10"
   63, "With the clock gates of the idle-power RTL, two of the top's scan segments end on a synchroniser's first stage, whose scan output then feeds a lockup latch besides its second stage, and sign-off's crossing check fails (u_reg_if request acknowledge and write-pointer bit 3 of u_write_fifo, run t10).", serious, "The stitch's first-stage pattern never matched the netlist's escaped names (stage_q\\[0\\]), so its old rule never fired. The stitch now puts each synchroniser's second stage right behind its first stage at both levels (commit e159298); on run t11 every first stage is followed by its own second stage, and sign-off's crossings passes.", "sign-off crossings, runs t10 and t11"
   64, "The partition's ECO round took its trigger from 32 clock pins over 60 ps at SS, where sign-off's one pin over 60 ps at TT was 23 um from its leaf buffer; the tree step's clustering did not keep that register near its leaf (run p10).", minor, "The leaf was driven by the builder's smallest buffer (BUFx4f, 11 sinks, 51.6 ps at its own output). The tree step now gives every leaf buffer whose slowest register pin reads over 45 ps at SS the next size, up to two (17 buffers on run p11; commit e159298). Run p11 reads 43.6 ps at TT at sign-off.", "sign-off clocks, runs p10 and p11"
   65, "The top's global route stopped after its repair: the hold buffers left the incremental route with congestion (GRT-0116), where the stage's first route had none at 13% usage (first try of run t11).", serious, "The top's global-route hook runs the stage's repair and then a detailed placement and a full global route (commit 9dc4ab0). The second try of t11 and the release run t12 routed with no overflow (13.32% usage).", "top global route, runs t11 and t12"
   66, "The partition's latest clock pins (u_regs/cb_q[6], cb_q[11], cg_q[6], cg_q[11], 52 to 73 ps after their leaves) hang behind the repeaters that the long-wire clock repair adds, and the leaf balance delays their leaf's driver, and so the far branch, for the near registers (flat session of t10 with p10).", serious, "Open: feeding those repeaters from the net in front of their leaf's driver, so that the balance treats them as leaves of their own, read 90.9 ps at SS and 74.2 ps at FF against 119.3 and 84.2 in an offline trial (record Pixel-clock skew through the hierarchy, third attempt). The same feed inside the tree step, run on p11's placement (run p11-feed, fourth attempt), cut the partition's own spread from 71.4 to 40.9 ps at SS on placement parasitics; not routed, not yet in the flow.", "check-skew, offline trial on p10, tree step run p11-feed"
   67, "Hold margins taken from the FF errors alone: a one-leaf scan hop left at 10 ps at FF signs off at about +3.5 ps, and a D pin on different leaves left at 20 ps at SS with the FF margin (-17.7 ps) signs off near -10 ps, since p10's SS errors were -13.5 and -30.1 ps (review of the release 1.1 plan).", serious, "Errors measured on p12 endpoint by endpoint, by class, corner and mode, against sign-off's own tables (to 0.001 ps), with the flat session's loss added: one leaf 21/10 ps, scan inputs apart 42/17, other pins apart 47/23, SRAM inputs 30/20 at SS/FF (the SRAM figure from the calibration run p13, which lost 19.8 ps at FF), in the flow configuration (record Hold repair at global route, Margins by class). At global route the trials kept +1.1 to +6.2 ps at FF and +27 ps at SS; no route with them has been signed off yet.", "global-route trials p12-grt2, p12-grt3 and p14; run p15 (release 1.1 flow): 1,190 hold cells after the tree and 2,820 at global route against 1,316 and 7,566 in release 1.0, hold +6.98 ps at FF on the flow's own extraction; sign-off of the release 1.1 run not yet run"
   68, "The ECO round puts the cells back: one endpoint under zero starts it, it repairs hold to the flat 30 ps margin, and thousands of endpoints between the new margins and 30 ps each get a cell, so the whole partition is routed again (review of the release 1.1 plan).", serious, "The round repairs to its own margins, 10 ps at SS and 8 ps at FF (the flat session's loss and the round's own 1.6 ps distance from sign-off), with hold cells at the pins. On p12's routed layout 511 endpoints lie under 30 ps and none under 10/8 ps.", "the round's selection read on p12; run p15: the round changed 29 cells, and its route of the 68 changed nets stayed at 1,557, 622 and 597 violations and was stopped, so the round now routes the whole level at both levels (the top's round of t13 did so in 81 minutes)"
   69, "A tree-stage skew figure that would pass release 1.0: the released tree read 71.4 ps at the tree stage and 125.4 ps routed, and the tree step's own arrivals read 35 ps below a timing session (review of the release 1.1 plan).", serious, "Growth measured pin by pin on p12 (31.6 ps in the partition, feeds 22.3 ps apart), limit set at 45 ps at SS and checked by the tree step, which stops above it; the 35 ps is the midway arrival of the port budgets, which the balance compares like with like (record Pixel-clock skew through the hierarchy, fifth attempt). The calibration run p13 read 36.4 ps at the tree stage and 58.6 ps routed in the partition alone.", "tree step on every run; check-skew on the calibration run p13/t13: 101.9 ps at SS, now set by the top's own registers (record Pixel-clock skew through the hierarchy, sixth attempt); the release 1.1 run not yet run"
   70, "A shorter partition narrows the top strip: the 1.6:1 outline ties the strip to the partition's height (0.43 um a row), dropping 30 rows returns the 30 um strip where t7 lost 40 to 50 ps, and an outline at exactly 53% fails a later run with fewer cells (review of the release 1.1 plan).", serious, "16 rows and 30 sites less (69.768 x 181.440 um): each site less widens the strip by 0.22 um, so the strip stays at 43.0 um while the top's die shrinks from 70,238 to 67,371 um2. Run p14 reached 55.4% at global route with no overflow and M3 at 57.6%.", "floorplan geometry of p14; run p15 on the outline: no overflow at global route (30.95%), detailed route 0 after 7 passes in 93.3 minutes; utilization, channel and top sign-off on the release 1.1 run not yet run"
   71, "One layout cannot both measure and apply: the margins need the new tree's errors and the outline needs the new route's congestion, yet both are inputs to that layout (review of the release 1.1 plan).", minor, "A calibration pass (p13 with t13) routed and signed off with the new tree and release 1.0's hold margins; the margins came from p12 and are checked against p13's errors, the outline from p12's cell area less the measured hold cells and a global-route trial (p14).", "calibration record (runs p13 and t13)"
   72, "The top's enable and scan-enable of the always-on gate's north clone cross between two partitions in a 1.6 um gap without rows, where no repeater can stand: the router put them on M3 for 187 um, and sign-off read 0.411 and 0.382 ns against 0.32 ns at 1.32 times their global-route slew (run t13).", serious, "M2 and M3 closed in the partition gaps at the top's global route, so such wires take M5 and M7, and the top's repair aims 30% under each slew limit (commits a54ce6e, 0b567f5). On t13's tree the two read 194.1 and 244.3 ps at global route, and 194.2 and 186.1 ps on run t15.", "trial t13-gap; global route of run t15; top sign-off of the release 1.1 run (not yet run)"
   73, "With the 664-row outline 40 partition pins of one 84-load net read up to 341.1 ps after extraction where global route had 254.3 ps, inside the 20% slew margin, and a hold cell in front of an SRAM input took that pin's long wire onto a cell input with a slew limit (431.7 ps at global route, run p15).", serious, "The partition's repair aims 30% under each slew limit (commit 1051e87; on p15's tree its global-route repair mended 58 slews with 78 buffers). A design repair after the hold mend stopped on inconsistent parasitics (EST-0104) in two trials, so the mend itself puts a repeater halfway along a hold cell's input wire over 224 ps in each pass, and at its end moves the slow loads of every net over 224 ps onto a repeater halfway to them (commits df1dbea, b145f74). Run p16's global route ended with no slew violation (worst pin at 70% of its limit) after one repeater in the mend and four after it.", "global-route trials g2, g3, s2, s3 and p16a-rcg; global route of run p16; sign-off electrical not yet run on a layout with the fix"
   74, "signoff run --release --record stops with SIGNOFF ERROR: a release compares its figures with the record, which must be written in a run of its own, so make signoff SIGNOFF_FLAGS set to both flags signs nothing off (run p15/t15).", serious, "The record is to be written by a make signoff with --record on the release flow and committed, and the clean make signoff with --release then compares the same layouts (README, Release procedure). The record run p16 was stopped after the partition's global route (row 78); no record has been written yet.", "run p15/t15; record run p16 (stopped)"
   75, "A register that placement put 49 um from its leaf buffer, under the tree step's 50 um wire limit and on the largest buffer, read 32.6 ps at the placement estimate, but the router took the leaf over 141 um and sign-off read 100.6 ps at TT against 60 ps (u_regs/cr_q[11], run p15).", serious, "The tree step gives every register more than 40 um from its leaf buffer a buffer of its own, fed in front of that buffer (commit df1dbea): four registers on p15's placement and nine on p16's, the tree's spread unchanged by it (trials p15-c1 and p16a-rb).", "tree-step trials p15-c1, p16a-rb; tree of run p16; sign-off clocks not yet run on a layout with the fix"
   76, "The builder left a register on a tree net that also drove nine leaf buffers; the leaf balance delayed that net's driver for the one early register and took the nine leaves under it about 43 ps late, and the tree step stopped at 66.1 ps of spread against 45 (first record run p16a).", serious, "The registers of a net that also drives tree cells go behind a buffer of their own before the balance (commit f9261f3): 41.7 ps on the same placement (trial p16a-rc and run p16).", "tree step of runs p16a and p16, trial p16a-rc"
   77, "The partition's global route stopped in the setup repair's incremental route with GRT-0183 (heap underflow during 3D maze routing) on the clock root net clknet_0_clk_pix, on twelve threads and again on four (run p16).", serious, "The tree's non-default rules are taken off the clock nets before global route (commit a7eb78b, 192 nets); the route then passed. The root nets are routed at default spacing from then on; their effect on the routed clock is not yet measured.", "global route of run p16"
   78, "The bank clock pins come 21 to 26 ps after the registers' mean at SS, the tree step's macro step delays only early pins, and 24 SRAM inputs fed straight from early registers keep up to -10.2 ps of hold at FF at global route, where setup leaves no room for a hold cell (u_cbank/bank_slot_word[11] at 216.9 ps to bank 1 clocked at 288.4 ps at FF, against a 50 ps hold time; run p16).", serious, "Feeding late bank pins one stage earlier brought them within 9 ps of the mean and SRAM hold to +2.6 ps, but setup to -27.6 ps (trial p16-lf, not adopted). Read pin by pin (trial p16-dg), the eight address pins that miss hold have 43.7 to 91.5 ps of setup at SS: the mend took their BUFx2 hold cells out again under its 40 ps setup guard and never retried them, so the fix belongs in the mend. A cell at the pin costs up to 111.8 ps of setup at SS for 32 ps of hold at FF (trial p16-hc), so the mend now puts a cell that the pin cannot take further back on the hold path, where the short path does not share the long one, and takes a cell out again when it costs its driver's other loads setup (e300970). On p16-dg's global route the eight pins then read +20.8 to +31.5 ps of hold at FF and 36.9 ps or more of setup at SS, worst setup +2.9 ps (trial p16-hb2). Run p18 signed off with this mend: hold +9.6 ps at FF and +23.7 ps at SS over every endpoint, SRAM inputs included.", "global route of run p16; trials p16-lf, p16-dg, p16-hc, p16-hb and p16-hb2; sign-off of run p18"
   83, "With the six-entry event queue the partition's tree step read a clk_pix spread of 47.5 ps at SS against its 45 ps stage limit, from a u_ctrl event-queue register 10 ps before the leaves' target to the far registers of u_pixel_in (run p18, first attempt).", minor, "The leaf balance takes every leaf to within 5 ps of the 90% arrival instead of 10 ps (commit f1fc50a): 42.4 ps on the same placement.", "tree step of run p18"
   84, "On the partition placement of the RTL of 8c08e4b the tree step spread clk_pix 58.9 ps at SS against its 45 ps stage limit: the gates of u_regs sat behind the builder's delay buffers, 45 ps after the leaves' target, and the leaf balance only delays.", serious, "A register-group gate whose latest register lies later than the target by more than half the delay of the tree buffer in front of it is fed ahead of that buffer, up to two levels, before the leaf passes (commit 6be9f08): 38.0 ps on the same placement, and in runs p19 and p20.", "partition tree step of runs p19 and p20 (runs/relayout-run.rst)"
   85, "The top's u_link3/u_up_edge registers, which capture partition 3's up port, were clocked 41 ps after every other top register already at the tree step of t18 and 56.7 ps after at sign-off: skew through the hierarchy read 111.1 ps at SS against 100 ps, and flat hold -6.1 ps at FF where the top's sign-off against the partition's fast view read +7.9 ps.", serious, "The late-gate feed in the top's tree step (commit c02bfe5: u_link3 fed two levels up, u_link0 one) and 15 ps more hold uncertainty in the flow on the 144 registers that capture partition outputs (commit ee6a8b9). Run t21 with p20: skew 73.8 ps at SS, flat hold +4.3 ps at FF.", "check-skew and check-flat-timing on t21 with p20"
   86, "In run t19 the north always-on gate's scan-enable crossed between partitions 1 and 2 on 183 um of M5 and read 0.402 ns of slew at sign-off against 0.32 ns; the ECO round then left setup -37.3 ps and hold -25.0 ps at SS from +39.7 and +10.7 ps, and the flow adopted it.", serious, "M2, M3 and M5 closed in the partition gaps so that crossings take M7, in the top's global route and in its ECO round; a round that leaves a worst slack below zero and worse than before, or adds slew or capacitance violations, is not adopted (commit ecd6d53). Run t21: sign-off electrical and slack pass.", "top sign-off of run t21"

RTL
===

.. csv-table::
   :header: "No.", "Failing case", "Severity", "Fix and outcome", "Covered by"
   :widths: 5, 37, 8, 32, 18

   37, "Video is disabled while a partition sends the writeback of a released half. The ENABLE beat with enable 0 clears the partition's writeback state, the sequencer waits for the rest of the row, and STATUS.BUSY stays 1 until a pixel reset.", serious, "Only an ENABLE beat with enable 1 or a reset drops the writeback state. The released half is written back to its last beat, BUSY clears and video can be enabled again.", "|raster| (disable during a running writeback of a 1920-wide row with W held, then a new enable)"
   79, "A LOAD_END taken in the clk_pix cycle of the swap that underruns its row (WIDTH 32, LINES 16, R beats of row 2 held until 46 cycles before line 8) set the half valid: the row's first cell used zero counters, the rest loaded ones, and the row was written back without line 8's update of cell 0.", serious, "The underrun that abandons a load also discards a LOAD_END or cell beat taken in its cycle (commit 91e6f96).", "``load_end_underrun``"
   80, "With two cell rows and a swap every 128 cycles, halves were taken back while they owed writebacks, a third release overwrote the partition's waiting writeback and the top's job list kept a job the partition no longer had: row 1's counters were written at row 0's address on every stripe.", serious, "The take-back rule of row 25, which bounds a stripe at two owed writebacks, and a job list of four entries that drops emptied jobs (commit 91e6f96).", "``take_back``, |murphi|"
   81, "A commit requested while stripe 1, 2 or 3 ran one frame ahead was never sent while video ran, since the four frame-start counts never came equal; every partition register write was refused.", serious, "COMMIT waits for one frame start of every stripe after the request (row 28, commit 91e6f96).", "``commit_ahead``"
   82, "The row-streaming model with four swaps deadlocks: after a take-back at a sof, the row start of line 4 releases the same half valid while a cancelled load's LOAD_START for it waits in the down buffer. The partition held that LOAD_START until the half's writeback beats were sent, and the top granted them only after that load's end.", serious, "A LOAD_START for a half that owes is refused with its load like one for the active half, since only a cancelled load can send it (commit 95da6d4). The model passes with six swaps, and fails as before with HOLD_OWED_LOAD=1. Not in the layouts of runs p18 and t18.", "``owed_load`` (deadlocks on 91e6f96), |murphi| (stream_faults, stream_bounds)"

Runs
====

.. csv-table::
   :header: "Run", "What it exercises"
   :widths: 22, 78

   |workload|, "Sustained video at full rate with row streaming. Gives the throughput figure and the activity for power."
   |idle|, "Clocks running with no valid pixels after a frame. No AXI traffic is allowed. Gives idle power."
   |reset_alone|, "Each reset alone and all together in mid-traffic from a random state, with an access during the reset and in the first clk_reg cycle after it, then recovery."
   |reset_reg|, "Each reset over consecutive clk_reg cycles of one register access."
   |reset_axi|, "Pixel and fabric resets over consecutive clk_fab cycles of AW and AR bursts, pixel resets with a write burst staged but held at AW or W, and a pixel reset with a B response held past the port reset and an access raised at once."
   |commit|, "Shadow and raster writes during video, a mid-frame commit (applied at frame N+2) with refused writes, commits swept across a sof, one stripe on one-line frames."
   |raster|, "32 x 8 without blanking, 32 x 136 with six-bit row tags, 160 x 12 with rows at 4 KB boundaries and a 40-bit base, full width with 8K blanking. At full width, a disable during a running writeback with W held, then a new enable and a fabric reset that meets a writeback."
   |timing|, "Lines before the first sof, valid gaps, early and late sof, odd, runt and long lines, early sofs with row transfers in flight, a sof on every line, line starts on consecutive cycles."
   |axi_error|, "Slow and throttled memory, read and write error responses, starved reads with underruns, an early sof after an underrun."
   |ports|, "First frame after enable, register traffic with video stopped and between row transfers, read replies meeting writeback beats, writes of all ones to every kind of register address with video stopped."
   |model|, "Cases written by the reference model (basic, sat, wide), checked pixel by pixel and against the DRAM map."
   ``gating``, "Gaps with moving data and flags inside cells and lines, a commit waiting across gaps, long idle with moving AXI inputs then traffic, memory latencies swept, each reset alone while idle, all resets in mid-traffic released in each order, and resets swept across a command crossing into clk_fab."
   ``load_end_underrun``, "A LOAD_END in the cycle of its row's underrun, swept over the fabric's delay of the row's R beats (run after axi_error)."
   ``take_back``, "Two cell rows with a swap every 128 cycles and early sofs after row 1's first line: every write burst must carry its own row's counters (run after raster)."
   ``commit_ahead``, "A commit requested while one stripe runs a frame ahead, for each stripe in turn (run after commit)."
   ``owed_load``, "A cancelled load's LOAD_START reaching a half that owes writeback beats, after a take-back at a sof and a row start 16 cycles later (run after timing)."
   |murphi|, "Murphi models of the row-streaming protocol and of the counter loop, six bounded configurations."
