Release run (p11, t11)
======================

The release run builds both levels from an empty build folder with one ``make signoff`` and signs them off with
the release bars (``SIGNOFF_FLAGS=--release``). It ran in a plain clone of the repository at commit e159298,
beside the main checkout, with ``build/`` linked to an empty folder under ``/var/cache``. The commit holds three
changes against the p10/t10 run:

- The scan stitch keeps every synchroniser's second stage right behind its first stage. The old rule never
  fired, because its name pattern did not match the netlist's escaped names (``stage_q\[0\]``), and two
  segments of t10 ended on first stages.
- The partition's tree step gives every leaf buffer whose slowest register clock pin reads over 45 ps at SS the
  next buffer size, up to two sizes. It resized 17 buffers, 9 leaf drivers to BUFx6f and the 8 bank clock
  buffers to BUFx12f.
- The ECO round's clock-slew trigger reads only register, latch and macro clock pins, at 80 ps at SS in the
  partition (see the flow guide).

Partition p11
-------------

The partition ran from synthesis to its views without a stop. Synthesis, the floorplan and placement took
23 minutes on a machine shared with two offline studies, the tree and global route 24 minutes. The netlist
(29,459 cells) and the scan chains equal those of the hand-over trial at 74b70ba. Global route gave no
overflow, but setup fell to -15.1 ps at ``u_cbank/g_bank[3].u_sram/u_ram/addr_in[0]``, where a hold cell at
the far end of a 27 fF wire adds 87.6 ps at SS (record *Hold repair at global route*)::

    hold: global-route mend pass 5: 5 endpoints under 30 ps (worst 20.6), 0 delayed, 5 left for their setup slack
    hold: 7566 hold cells in front of endpoints at global route

The detailed route reached 0 violations after 5 passes in 92.5 minutes on 12 threads.

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
   * - 0
     - 11,964
     - 19.2
   * - 1
     - 1,746
     - 25.7
   * - 2
     - 1,188
     - 22.3
   * - 3
     - 44
     - 16.8
   * - 4
     - 0
     - 8.5

The flow's final report read setup +12.41 ps at SS, and the ECO round found nothing to repair::

    eco: before   slow  setup WNS    12.41 TNS       0.00  hold WNS    13.85 TNS       0.00 ps
    eco: before   fast  setup WNS   239.49 TNS       0.00  hold WNS    17.63 TNS       0.00 ps
    eco: before   clock pins over 80 ps at SS: 0 of 5706, worst 50.0 ps
    eco: the routed layout needs no repair

``signoff run signoff/scl_stripe.toml -j 6 --release``::

    SIGNOFF PASS scl_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - p10
     - p11
   * - setup at SS
     - +1.7 ps
     - +12.4 ps (``u_cbank/use_q[6]`` to bank 3 ``addr_in[0]``)
   * - hold at FF
     - +22.2 ps
     - +19.2 ps
   * - clock-pin slew at TT
     - 60.4 ps on 1 of 5,698 pins (fail)
     - 43.6 ps, no pin over
   * - port skew at SS
     - 17.0 ps
     - 18.7 ps over 173 port registers
   * - IR drop, VDD / VSS
     - 0.271% / 0.269%
     - 0.271% / 0.269%
   * - power on the workload at TT
     - 41.05 mW
     - 41.04 mW
   * - die area, cell area
     - 13,261 um2, 5,456 um2
     - 13,261 um2, 5,460 um2
   * - router, DRC, LVS, equivalence, gate-level simulation
     - pass
     - pass
   * - coverage, mutants
     - 99.75% / 98.78%, 26 of 30 and 18 of 20
     - the same
   * - record (figures within 2% of runs/signoff.csv)
     - written by the run
     - pass, 23 of 23

Top t11
-------

The top's flow started at 13:36 UTC, beside the partition's sign-off. Its global route stopped after the
stage's repair::

    [INFO RSZ-0046] Found 772 endpoints with hold violations.
    global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The first route of the stage had no overflow at 13.05% usage. The top's new global-route hook (commit 9dc4ab0)
runs the stage's repair, then a detailed placement and a full global route. ``make signoff`` was started
again in the same clone at 9dc4ab0 (14:30 UTC). It found the partition's stages current and ran the
partition's views and sign-off again (SIGNOFF PASS, the same 29 checks). The rewritten views are newer than
the top's synthesis, so ORFS, which compares dates, rebuilt the top from its floorplan. The rebuilt top came
to the same figures where the first try had them (772 hold endpoints, 13.05% usage). The full route after
the repair left no overflow::

    Total          2334440        310979           13.32%             0 /  0 /  0

The detailed route reached 0 violations after 7 passes in 64.3 minutes on 8 threads (7,099, 978, 520, 5, 1,
1, 0). The flow's final report read setup +62.19 ps at SS and hold +8.07 ps at FF, and the ECO round found
nothing to repair (worst clock pin 56.3 ps at SS).

``signoff run signoff/scl_top.toml -j 12 --release``, after the partition's second sign-off::

    PASS  crossings    9 of 9 items passed, 121 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS scl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - t10
     - t11
   * - setup at SS
     - +60.8 ps
     - +62.2 ps (``u_stream_seq/u_drain/u_desc/write_ptr_q[1]`` to ``read_pending_q[7]``)
   * - hold at FF
     - +1.1 ps
     - +8.1 ps
   * - clock-pin slew at TT
     - 40.5 ps
     - 50.5 ps, no pin over
   * - port skew at SS, clk_pix / clk_fab
     - 20.5 ps / 50.9 ps
     - 33.6 ps / 48.1 ps (limits 45.45 and 62.5 ps)
   * - IR drop, VDD / VSS
     - 1.044% / 1.042%
     - 1.044% / 1.042%
   * - power on the workload at TT
     - 184.6 mW
     - 184.4 mW
   * - die area, cell area
     - 70,238 um2, 3,100 um2
     - 70,238 um2, 3,105 um2
   * - crossings
     - fail (two first stages feed a lockup latch)
     - pass, every synchroniser first stage followed by its own second stage in the chains
   * - levels
     - fail (the partition failed)
     - pass
   * - DRC, LVS, equivalence, gate-level simulation
     - pass
     - pass
   * - coverage, mutants
     - 99.64% / 98.93%, 29 of 30 and 18 of 20
     - 99.64% / 98.93%, 29 of 30 and 18 of 20

Project checks
--------------

``make -k checks`` inside ``make signoff``, after the idle-power runs of both levels, on the sign-off
netlists and extractions of p11 and t11:

.. list-table::
   :header-rows: 1

   * - check
     - t10 with p10
     - t11 with p11
   * - xcheck, four-state reset
     - pass
     - pass (``CHECK xcheck PASS 0 0``)
   * - latency
     - 13 cycles
     - 13 cycles
   * - SLVT
     - 0.8%
     - 0.8% (1,481 of 182,149 cells)
   * - utilization, partition
     - 55.7%
     - 55.7%
   * - channels
     - 10.8 um
     - 10.8 um
   * - summed IR drop
     - 1.315%
     - 1.314%
   * - idle power
     - 12.9% (5.43 of 42.02 mW)
     - 12.9% (5.38 of 41.88 mW)
   * - skew, clk_pix through the hierarchy
     - 119.3 ps at SS, 84.2 ps at FF (fail)
     - 125.4 ps at SS, 76.5 ps at FF (fail)
   * - flat timing
     - +1.7 ps setup, +1.1 ps hold
     - +12.4 ps setup at SS, +2.2 ps hold at FF, both modes
   * - stage margins
     - pass
     - pass, no endpoint at either level
   * - scan shift
     - 8 of 8 and 40 of 40 chains
     - 8 of 8 partition chains and 40 of 40 top chains, 966 cycles

The skew check now reads from partition 0's ``u_stress/g_emitter[1].s3_sum_q[16]`` at 568.2 ps to partition
2's ``u_regs/cb_q[6]`` at 693.6 ps at SS. The latest pins are the long-wire branches of the third attempt in
the skew record, whose fix is not yet in the tree step. The earliest is now a partition register, 20 ps before
t10's earliest (the top's ``u_link0`` channel register at 588.4 ps); why it moved was not traced.

RC correlation (``make techsetup-rc-check``, run separately on the release layouts):

.. code-block:: text

   p11: nets over 20 um: 3105
        median 12.4% (limit 5%), 90th percentile 36.3% (limit 15%), median signed +1.8%
   t11: nets over 20 um: 2331
        median 13.0% (limit 5%), 90th percentile 49.1% (limit 15%), median signed +6.5%

The top's estimate now comes from the full global route after the repair, and its spread grew against t8
(11.5%, 38.9%). The cause was not separated.

Wall time
---------

``scripts/stage_times.py`` on the run's logs and sign-off reports, start 11:12 UTC. The first ``make signoff``
ran from 11:12 to 14:17 UTC, when the top's global route stopped; the second from 14:30 UTC to its end. Of the
stages, the ones on the critical path:

.. list-table::
   :header-rows: 1

   * - part
     - minutes
     - threads
   * - technology set-up, partition synthesis, floorplan and placement
     - 15
     - 4
   * - partition tree
     - 10
     - 4
   * - partition global route with the hold cells
     - 12
     - 12
   * - partition detailed route
     - 97
     - 12
   * - partition fill, final report, ECO check, GDS and views
     - 9
     - 4
   * - top synthesis to the tree (second run)
     - 22
     - 8
   * - top global route (second run)
     - 15
     - 8
   * - top detailed route
     - 68
     - 8
   * - top final report, ECO check, GDS, views and source check
     - 9
     - 8
   * - top sign-off (longest check DRC, 31 minutes); the partition's ran beside the top's flow (mutants 26 minutes)
     - 31
     - 12
   * - idle power runs and project checks
     - about 30
     - 1 to 4

That is about 5 hours 20 minutes on the critical path without the stop. The stop cost the first top
global route (15 minutes), the 13 minutes until the restart, the partition's views and sign-off again and the
top's floorplan to tree again (about 25 minutes, beside each other), so the two runs took about 6 hours 15
minutes from the empty folder to the end. The two detailed routes are 2 hours 45 minutes of it.

Against the closure runs
------------------------

- The partition's clock-pin slew is mended at its cause: 43.6 ps at TT against 60.4 ps on p10, with 17 leaf
  buffers one or two sizes up. Setup at SS rose from +1.7 to +12.4 ps, hold at FF fell from +22.2 to
  +19.2 ps, port skew rose from 17.0 to 18.7 ps. IR drop, power and area are unchanged.
- The top's crossings pass, since no chain lets a synchroniser's first stage feed anything but its own second
  stage. Its levels check passes with the partition.
- The top's hold rose from +1.1 to +8.1 ps at FF, its clock-pin slew from 40.5 to 50.5 ps and its clk_pix port
  skew from 20.5 to 33.6 ps, against 45.45 ps.
- The skew through the hierarchy rose from 119.3 to 125.4 ps at SS and fell from 84.2 to 76.5 ps at FF.
- Every figure of the record (``runs/signoff.csv``, written by the p10/t10 run) lies within 2%, so the record
  was not written again.

Not run or open
---------------

- The release run is not one uninterrupted ``make signoff``. The fix of the top's global route came in the
  middle of it, and nothing before that stage was changed by it.
- The skew fix of the third attempt and the hold-repair change of the record *Hold repair at global route*
  are proposals and were not in this run.
- The release views were read back (record *Hand-off views read back*, section Release views): timing,
  Liberty and GDS pass, and the hierarchical timing equals the top's sign-off.
- ``make signoff`` ended with status 2, because the skew check failed. The views and their manifest were
  written after it, as the target does.
