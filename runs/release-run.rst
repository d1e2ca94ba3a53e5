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
