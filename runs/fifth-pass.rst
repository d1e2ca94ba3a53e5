Fifth pass: the idle-power RTL laid out, the tree steps mended (runs p10, t9, t10)
===================================================================================

The fourth pass left the partition (p9a) 20.5 ps short of setup on one endpoint with its tree cells on no
supply net, and the top (t8-eco) against the p8 views. This pass lays out the RTL of the idle-power change at
both levels with ``make signoff``, in a clean clone of the repository with an empty build folder, and a top
trial (``t9``) against the p9a views to try the top's new grid and tree steps first.

Changes before the run
----------------------

- Setup margins (technology set-up, margin table): after the tree 40 to 65 ps, at global route 20 to 50 ps.
  The p9a endpoint ``u_ctrl/reply_q[2]`` had 41.8 ps after the tree and 24.7 ps at global route and failed
  sign-off by 20.5 ps: 62 and 45 ps lost from those stages. The RC correlation record gives the cause of the
  global-route part (neighbour coupling that only the detailed router sets).
- ``make signoff`` runs the partition's sign-off beside the top's flow, pins the thread counts (partition
  detailed route 12, top flow 8, sign-off 6 and 12), and takes ``SIGNOFF_FLAGS`` for ``--record``.

First try of the partition (stopped in the tree step)
-----------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at fb4942c stopped in the partition's tree step, and the top trial
``t9`` in its own, on three faults of the tree steps that no run had reached before:

- ``[ERROR EST-0104] inconsistent parasitics state`` at the setup repair after the tree: the ``global_connect``
  that ties the tree cells' supplies (added after p9a) leaves the parasitics stale. An ``estimate_parasitics``
  now follows it (787876a).
- The partition's port-register alignment delayed the same two clock pins in each of its six passes, and the
  port registers went from -142.4/+29.1 ps to -8.9/+125.9 ps of the mean::

      cts: pass 0, port registers -142.4 to +29.1 ps of the mean late arrival 951.4 ps, 2 delayed
      cts: pass 5, port registers -8.9 to +125.9 ps of the mean late arrival 953.0 ps, 0 delayed

  With the new RTL the input stage's data registers load only with valid data, so synthesis puts them behind
  clock gates whose enables come from ports. The alignment took those gates for port registers, and each
  buffer in front of a gate's clock pin delayed all of its registers. Clock gates are now left out (787876a):
  the next tree read -7.3 to +29.1 ps with nothing to delay.
- At the top, ``[ERROR CTS-0056] Error when finding -clk_nets in DB``: the channel stages now have clock gates
  whose net names hold brackets, and the list of nets reached the builder as a Tcl list with braces, while the
  builder splits its argument at spaces. The names now go as one string (787876a). The top trial's tree then
  completed.

Second try: the hold repair after the tree stalled
--------------------------------------------------

The second try (787876a, from an empty build folder) stopped in the same step::

    [INFO RSZ-0046] Found 6054 endpoints with hold violations.
         580 |       0 |     241 |  ... | -17.869 | -1467.354 | u_cbank/g_bank[1].u_sram/u_ram/wd_in[37]
        5980 |       0 |    5857 |  ... | -15.813 | -1087.129 | u_cbank/g_bank[1].u_sram/u_ram/wd_in[46]
    [INFO RSZ-0032] Inserted 6520 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The resizer stayed at -17.9 ps on one SRAM write-data pin from iteration 580 to 5,980 and added a buffer in
each, with the total hold slack unmoved. The path (FF, placement parasitics) launches from
``u_cbank/bank_slot_data[101]`` behind a clock gate at 210.6 ps and reaches the bank's clock pin at 261.9 ps
through its own buffer; with the SRAM's 50 ps hold time the data needs about 97 ps and had 79.

Two trials of the tree step on the same placement, four threads each, separated the causes:

.. list-table::
   :header-rows: 1

   * - trial
     - setup margin after the tree
     - hold repair
     - outcome
   * - A
     - 40 ps (the old value)
     - unbounded
     - the same stall at -17.869 ps (1,532 buffers by iteration 1,920, stopped): the margin is not the cause
   * - B
     - 65 ps
     - bounded at 3% buffers, caught
     - 979 buffers, -9,743 to -2,610 ps of total hold slack, worst -17.9 ps left

On B's database a hold cell in front of each endpoint's own pin took the worst from -17.7 ps to above the
30 ps margin in five passes, but 5,846 endpoints lay under the margin at placement parasitics (run p9: 6,107
after the tree and 458 at global route, whose wires add hold slack), so the cells are placed only where the
repair leaves a violation. The partition's tree step now bounds the repair at 3% buffers and puts a hold cell in
front of each endpoint still under 0 ps whose setup slack is at least 40 ps; global route does the same to the
30 ps margin, in place of the flow's unbounded repair (450816f, ``flow/common/hold_mend.tcl``). The second try
was resumed from its placement with this fix (run ``p10``)::

    hold: the repair stopped at its bound of 3% buffers
    hold: mend pass 0: 288 endpoints under 0 ps (worst -17.9), 288 delayed, 0 left for their setup slack
    hold: mend pass 1: 84 endpoints under 0 ps (worst -6.2), 84 delayed, 0 left for their setup slack
    hold: 372 hold cells in front of endpoints

Global route of p10: three more stops
-------------------------------------

The global-route stage of ORFS repairs setup and hold in one resizer call with no bound. The partition's hook
now replaces that call for the stage (``flow/scl_stripe/pre_global_route.tcl``). It took three more tries, each
resumed from the tree's database:

- 060cea6 and earlier: the resizer's hold repair at global route stalled from its first iteration at -3.3 ps
  on ``u_ctrl/reg_write_offset[0]`` (1,020 buffers to its bound), and the hold cells after it stopped on a
  name that the tree step had already given (``invalid command name "NULL"`` from a failed dbInst_create): the
  names now skip those taken.
- 811d7e6: hold cells for the 89 endpoints in violation (worst -23.6 ps) first, between incremental global
  routes, then the bounded repair; the repair stopped at once on ``[ERROR EST-0104] inconsistent parasitics
  state``.
- 6b56af3: at global route, hold is mended by hold cells alone, to the 30 ps margin, each pass between
  ``global_route -start_incremental`` and ``-end_incremental`` with a detailed placement.

The run is therefore not the clean release run that the flow hand-over asks for: its synthesis, floorplan and
placement ran at 787876a, its tree at 060cea6 and its later stages at 6b56af3, in the same build folder.

Partition p10: global route, detailed route and the flow's report
-----------------------------------------------------------------

At global route the setup repair left 44.2 ps against its 50 ps margin on three endpoints (the scan enable of
``u_gate_always``); the hold cells then took every endpoint to the 30 ps margin but 15 whose setup slack was
under 40 ps (their worst 21.6 ps)::

    hold: global-route mend pass 0: 5817 endpoints under 30 ps (worst -23.6), 5817 delayed, 0 left for their setup slack
    hold: global-route mend pass 1: 1412 endpoints under 30 ps (worst -13.5), 1403 delayed, 9 left for their setup slack
    hold: global-route mend pass 2: 227 endpoints under 30 ps (worst -2.1), 212 delayed, 15 left for their setup slack
    hold: global-route mend pass 5: 15 endpoints under 30 ps (worst 21.6), 0 delayed, 15 left for their setup slack
    hold: 7457 hold cells in front of endpoints at global route

That is 7,829 hold cells in all. The 898 hold buffers first read for p9 were only the resizer's last pass
(RSZ-0032); its logs give about 9,450 (9,005 after the tree, 447 at global route), so the count is not new.
The record *Hold repair at global route* finds the cause: the 30 ps margin, not the repair. The core went
to 66% (cells and macros; p9a 66.4% at the end), and setup at global route fell to -9.7 ps on
``u_cbank/use_q[6]`` into bank 6, whose paths end at SRAM pins that had taken hold cells.

The detailed route (12 threads, the machine otherwise running the three-thread top trial) reached 0
violations after 6 passes in 99.7 minutes:

.. list-table::
   :header-rows: 1

   * - pass
     - p9a violations
     - p9a minutes (8 threads)
     - p10 violations
     - p10 minutes (12 threads)
   * - 0
     - 11,810
     - 27.4
     - 12,050
     - 20.5
   * - 1
     - 1,725
     - 38.3
     - 1,707
     - 27.5
   * - 2
     - 1,158
     - 36.8
     - 1,113
     - 26.2
   * - 3
     - 29
     - 19.7
     - 19
     - 13.6
   * - last
     - 0 after pass 6, 131 in all
     -
     - 0 after pass 6, 99.7 in all
     -

Twelve threads cut the first passes by a quarter to a third against p9a's eight on a loaded machine. The
flow's final report (one SPEF for both corners) reads setup +1.72 ps at SS, 11.4 ps better than at global
route, and hold +9.8 ps.

The ECO round of ``make signoff`` started, since 32 clock pins were over 60 ps at the slow corner (its own
trigger; sign-off judges 60 ps at TT, design review row 58). Its repair reached setup +31.95 ps and hold
+30.56 ps at SS, and it set out to route all 40,293 nets again, which took 100 to 130 minutes on every earlier
round. It was stopped by hand to keep the session's time for the top, and was not adopted: the partition's
views and sign-off are of the routed p10.

Sign-off of p10
---------------

``signoff run signoff/scl_stripe.toml -j 6 --record`` inside ``make signoff``, beside the top's flow
(build/signoff/scl_stripe of the run's build folder): SIGNOFF FAIL, 23 checks pass. Of the five failures, four
are only the pending rows of p9a under which nothing fails any more (grid, ir, slack, record); the one real
miss is the clock-pin slew, 0.4 ps over on one pin.

.. list-table::
   :header-rows: 1

   * - figure
     - p9a
     - p10
   * - setup at SS
     - -20.5 ps
     - +1.7 ps, u_ctrl/reg_read_offset[0] to u_ctrl/reply_q[0]
   * - hold, worst corner
     - +21.3 ps (FF)
     - +22.2 ps (FF), u_ctrl/cells[1] to u_port_rx/write_ptr_q[0]
   * - clock-pin slew at TT (limit 60 ps)
     - 46.2 ps
     - 60.4 ps on 1 of 5,698 pins (u_cbank/capture_data[31]; fails)
   * - port registers to the mean, SS (limit 45.45 ps)
     - 41.9 ps
     - 17.0 ps over 173 port registers
   * - grid: supply pins on no net
     - 3,108
     - 0
   * - static IR drop (limit 0.4%)
     - not judged (p8: 0.491% / 0.533%)
     - 0.271% VDD, 0.269% VSS, at bank 5
   * - power at TT, workload
     - --
     - 41.04 mW
   * - synthesized cells
     - 29,520
     - 29,451
   * - die area (goal at most 13,930 um2)
     - 13,261 um2
     - 13,261 um2
   * - DRC, LVS, equivalence, gate-level simulation, bench, coverage, mutants, crossings
     - pass
     - pass

The setup miss of p9a is gone with the margins raised after the tree and at global route; the same
register-read path is still the worst, at +1.7 ps. The grid fix of the tree step holds, and with every tree
cell counted the partition's drop is 0.27% against its 0.4% share (p8 read 0.49% before the M5 pitch was
halved). The record (runs/signoff.csv) was written by this run.

Top trial t9 against the p9a views
----------------------------------

``make top-final TOP_CORES=3`` in the main build at 787876a, with the top's RTL of the idle-power change and
the p9a partition views (of the RTL before it): a trial of the top's new grid (M7 and M8 at 5.4 um), of its tree
steps (tree cells kept from the resizer, feeds from the views' mean insertion, clock wires over 50 um buffered)
and of the bump source points. The tree step read::

    cts: partition mean insertion: 429.7 ps at SS, 237.9 ps at FF
    cts: after the feeds slow: top registers mean 585.3, 570.7 to 615.9 ps; partition pins 148.9 163.4 161.7 147.3 ps; partition registers -6.8 +7.8 +6.1 -8.4 ps from the top's mean
    cts: top registers at SS after repair: 570.8 to 615.9 ps (after the feeds 570.7 to 615.9 ps)

The repair after the tree no longer moves the top's clock arrivals (t8: from 576-628 to 471-589 ps), and the
partitions' registers sit within 8.4 ps of the top's mean at SS. Global route: setup +15.9 ps after the repair
(four endpoints under the 50 ps margin), hold to 30 ps with 176 buffers. The detailed route reached 0
violations in 179 minutes on three threads. The flow's final report reads setup -7.5 ps at SS, from
``u_port_rx2/beat_data[25]`` into the write-side staging SRAM.

Sign-off of t9, grid, ir and drc only (``--only grid,ir,drc -j 1``, build/signoff/scl_top.t9): the grid passes
with the tree cells tied, and the static drop is 1.07% on VDD and 1.07% on VSS against the top's 1.6% share
(t8-eco: 1.795% and 1.976%), with sign-off's bump source points of ``signoff/scl_top.sources.toml``. Its DRC
check, on one core beside the p10 run, had not finished after 80 minutes and was stopped: the new grid's DRC
is judged on the top of the p10 run.

The one slow clock pin of p10, read again in OpenROAD's timer from sign-off's database and TT extraction: leaf
``clknet_leaf_25_clk_bank_regs`` (BUFx4f) drives eleven pins with 14.1 fF of wire, ten of them within 9 um of
its driver at (40, 63) um and ``u_cbank/capture_data[31]`` at (41, 86) um, 23 um away, where its slew is
60.4 ps. No other register clock pin is over 55 ps at TT. The ECO round's clock-pin buffers are the repair for
such a pin; the tree step's own clustering (diameter 20 um) did not keep this register near its leaf.

Top t10 against the p10 views
-----------------------------

The same ``make signoff`` run built the top against the p10 views (eight threads, the partition's sign-off
beside it). The partition's mean insertion from the views was 416.1 ps at SS and 231.7 ps at FF::

    cts: after the feeds slow: top registers mean 586.3, 573.6 to 649.4 ps; partition pins 175.9 162.7 160.9 174.3 ps; partition registers +5.7 -7.5 -9.2 +4.1 ps from the top's mean
    cts: top registers at SS after repair: 573.6 to 649.4 ps (after the feeds 573.6 to 649.4 ps)

Global route: setup +12.7 ps after the repair (three endpoints under the 50 ps margin, the partitions' reset
outputs ``u_stripe1/rst_pix_n``), hold to 30 ps with 1,314 buffers; the resizer did not stall here. The
detailed route reached 0 violations after 5 passes in 60.3 minutes (6,903, 825, 532, 12, 0). The flow's final
report reads setup +60.8 ps at SS and hold +1.5 ps (SS) and +1.1 ps (FF), with no clock pin over 60 ps at SS
(worst 53.5 ps), so the ECO round left the layout as it was::

    eco: the routed layout needs no repair; nothing changed

The bump source points generated from the top's die and grid equal the committed ones (top-sources-check).

Sign-off of t10
---------------

``signoff run signoff/scl_top.toml -j 12 --record`` inside ``make signoff``, after the partition's: SIGNOFF FAIL,
24 checks pass. Clocks and IR fail only on the pending rows of t8-eco under which nothing fails any more;
levels stays open because the partition's run failed; crossings is the one real miss.

.. list-table::
   :header-rows: 1

   * - figure
     - t8-eco (against p8)
     - t10 (against p10)
   * - setup at SS
     - +12.4 ps (after its ECO round)
     - +60.8 ps, u_rst_pix/rst to u_stripe1/rst_pix_n (no ECO round)
   * - hold, worst corner
     - +0.4 ps (FF)
     - +1.1 ps (FF), u_port_rx2/beat_data[14] to u_stream_seq/job_last_q[2][15]
   * - clock-pin slew at TT (limit 60 ps)
     - 61.1 ps on 2 pins
     - 40.5 ps, none over
   * - port registers to the mean (clk_pix, limit 45.45 ps)
     - 44.5 ps
     - 20.5 ps at SS over 10 port registers; clk_fab 50.9 ps against 62.5 ps over 367
   * - static IR drop (limit 1.6%)
     - 1.795% VDD, 1.976% VSS
     - 1.044% VDD, 1.042% VSS
   * - power at TT, workload
     - 194.9 mW
     - 184.6 mW
   * - die area (goal at most 70,600 um2)
     - 64,912 um2
     - 70,238 um2 (335.232 x 209.520 um)
   * - crossings
     - pass
     - fails: two synchroniser first stages feed a scan lockup latch
   * - DRC, LVS, equivalence, gate-level simulation, bench, coverage, mutants, electrical, macros, grid
     - pass
     - pass

The crossings check::

    fail synchroniser/u_reg_if.cross_req: u_cross_fab.ack to u_cross_pix.u_ack_sync.stage_q[0]: stage 1 of 2
      (u_cross_pix.u_ack_sync.stage_q[0]) must feed one flip-flop of its own clock and nothing else, and feeds
      scan_lockup_4, u_cross_pix.u_ack_sync.stage_q[1]
    fail synchroniser/u_cmd_fifo.u_*_ptr.gray: ... stage_q[0] ... feeds scan_lockup_8, ...g_bit[3].u_sync.stage_q[1]

The top's scan stitch orders each chain by location and puts a lockup latch where the chain changes clock;
with the new clock gates of the idle-power RTL two clock segments now end on a synchroniser's first stage. The
stitch must keep a first stage's scan successor its own second stage; not yet done.

Wall time of the run
--------------------

``scripts/stage_times.py`` on the run's logs (start 03:49 UTC, both levels' flows and sign-off runs). The run
is not clean: its partition tree and global-route steps stopped four times and were resumed (04:06 to 05:47),
and its partition ECO round was stopped after 3 minutes. Summed stage by stage, without the stops:

.. list-table::
   :header-rows: 1

   * - part
     - minutes
     - threads
   * - technology set-up, partition synthesis, floorplan and placement
     - 17
     - 4
   * - partition tree (the run that passed)
     - 6
     - 4
   * - partition global route with the hold cells
     - 11
     - 12
   * - partition detailed route
     - 100
     - 12
   * - partition fill, final report, GDS and views
     - 8
     - 4
   * - top synthesis to the tree
     - 24
     - 8
   * - top global route
     - 14
     - 8
   * - top detailed route
     - 60
     - 8
   * - top final report, GDS, views and source check
     - 9
     - 8
   * - top sign-off (longest check: DRC, 33 minutes); the partition's ran beside the top's flow (28 minutes)
     - 33
     - 12
   * - idle power runs and project checks
     - about 15
     - 1 to 4

That is about 5 hours on the critical path, against the 5 hours that the release may take, most of it in the
two detailed routes. The end of ``make signoff`` (idle power, checks, views) was run by hand beside each other
after the top's sign-off, because the target runs them one after the other.

Project checks on p10 and t10
-----------------------------

``make -k checks`` in the run's clone after both sign-off runs (idle power again after the idle runs had
finished, since the first pass started before them):

.. list-table::
   :header-rows: 1

   * - check
     - t8-eco with p8
     - t10 with p10
   * - idle standard-cell power (limit 15%)
     - 24.5% (11.64 of 47.43 mW)
     - 12.9% (5.43 of 42.02 mW), passes
   * - static IR drop, levels added (limit 2%)
     - 2.51%
     - 1.315%, passes
   * - pixel skew through the hierarchy (limit 100 ps)
     - 230.7 ps at SS
     - 119.3 ps at SS, 84.2 ps at FF; fails
   * - flat timing
     - setup +7.7 ps, hold +0.4 ps
     - setup +1.7 ps at SS, hold +1.1 ps at FF, both modes; passes
   * - stage margins
     - pass (p9a: 1 endpoint)
     - pass at both levels
   * - SLVT share (limit 25%)
     - 0.6%
     - 0.8%
   * - utilization, partition (at least 53%)
     - 60.4% (p8)
     - 55.7%
   * - scan shift through every chain
     - pass
     - 8 of 8 partition chains and 40 of 40 top chains, 966 cycles; passes
   * - channels, latency, four-state reset
     - pass
     - pass

The skew's ends are a top channel register (588.4 ps at SS) and a partition-3 register of ``u_regs``
(707.7 ps): the top's tree now holds the partitions within 9.2 ps of its own mean, and the spread left is the
top's own registers (573.6 to 649.4 ps) and the partition's. RC correlation was not measured again.
