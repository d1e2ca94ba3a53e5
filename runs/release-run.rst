Release run (p12, t12)
======================

The release run builds both levels from an empty build folder with one ``make signoff`` and signs them off with
the release bars (``SIGNOFF_FLAGS=--release``). It ran in a plain clone of the repository at commit 302dd1f,
beside the main checkout, with ``build/`` linked to an empty folder under ``/var/cache``, from 18:26 UTC to
22:47 UTC without a stop: 4 hours 21 minutes in all. Its layouts are p12 (``scl_stripe``) and t12 (``scl_top``).

Runs p11 and t11 had come from the same flow, but in two ``make signoff`` runs, because the top's global route
stopped once on congestion after its repair (GRT-0116) and was fixed in between (commit 9dc4ab0, the top's
global-route hook routes the repaired top again in full). Commit 302dd1f differs from 9dc4ab0 in the order of
the work inside ``make signoff`` alone, and in a comment of the tree step:

- The partition's idle-power run follows the partition's sign-off beside the top's flow, and the reset check
  (xcheck, RTL only) runs there as well.
- The project checks that read both sign-offs run side by side (``make signoff-checks``), and the top's
  idle-power run goes with them. On the p11/t11 build folder this took 11.2 minutes, against 32 minutes for
  the checks one after the other in the first release run.

The flow's stages are unchanged, so the run had to give the layouts of p11 and t11 again. It did: the
partition's databases carry the same SHA-1 as p11's at every stage that the flow prints one for (floorplan
to global route), its router took the same passes with the same counts (11,964, 1,746, 1,188, 44, 0), and
every sign-off figure is equal. The top's global-route database differs from t11's in its SHA-1 only, since
it stores the path of its congestion reports; the log is the same line for line apart from those paths, and
the router's passes (7,099, 978, 520, 5, 1, 1, 0) and every sign-off figure are equal to t11's.

Partition p12
-------------

The partition ran from synthesis to its views in 1 hour 55 minutes. Synthesis, the floorplan and placement
took 11 minutes, the tree 7 and global route 11 minutes. The netlist (29,459 cells) and the scan chains equal
those of p11 and of the hand-over trial at 74b70ba. Global route gave no
overflow, but setup fell to -15.1 ps at ``u_cbank/g_bank[3].u_sram/u_ram/addr_in[0]``, where a hold cell at
the far end of a 27 fF wire adds 87.6 ps at SS (record *Hold repair at global route*)::

    hold: global-route mend pass 5: 5 endpoints under 30 ps (worst 20.6), 0 delayed, 5 left for their setup slack
    hold: 7566 hold cells in front of endpoints at global route

The detailed route reached 0 violations after 5 passes in 79.8 minutes on 12 threads (p11: 92.5 minutes, on a
machine shared with two offline studies).

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
   * - 0
     - 11,964
     - 14.5
   * - 1
     - 1,746
     - 23.6
   * - 2
     - 1,188
     - 20.1
   * - 3
     - 44
     - 11.5
   * - 4
     - 0
     - 5.3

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
     - p12 (p11 the same)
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

Top t12
-------

The top's flow started at 20:22 UTC, as soon as the partition's views were written, beside the partition's
sign-off. Its global route ran the stage's repair, then a detailed placement and a full global route (the
hook of commit 9dc4ab0), with the figures of t11's second try (772 hold endpoints after the first route at
13.05% usage) and no overflow after the full route::

    Total          2334440        310979           13.32%             0 /  0 /  0

The detailed route reached 0 violations after 7 passes in 64.5 minutes on 8 threads (7,099, 978, 520, 5, 1,
1, 0). The flow's final report read setup +62.19 ps at SS and hold +8.07 ps at FF, and the ECO round found
nothing to repair::

    eco: before   slow  setup WNS    62.19 TNS       0.00  hold WNS    26.22 TNS       0.00 ps
    eco: before   fast  setup WNS   283.66 TNS       0.00  hold WNS     8.07 TNS       0.00 ps
    eco: before   clock pins over 60 ps at SS: 0 of 3583, worst 56.3 ps
    eco: the routed layout needs no repair; nothing changed

``signoff run signoff/scl_top.toml -j 12 --release``, after the partition's sign-off::

    PASS  crossings    9 of 9 items passed, 121 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS scl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - t10
     - t12 (t11 the same)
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

The reset check beside the top's flow, the others side by side after the top's sign-off (``make
signoff-checks`` inside ``make signoff``), on the sign-off netlists and extractions of p12 and t12:

.. list-table::
   :header-rows: 1

   * - check
     - t10 with p10
     - t12 with p12 (t11 with p11 the same)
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

The skew check reads from partition 0's ``u_stress/g_emitter[1].s3_sum_q[16]`` at 568.2 ps to partition
2's ``u_regs/cb_q[6]`` at 693.6 ps at SS, as on t11 with p11. The latest pins are the long-wire branches of the
third and fourth attempts in the skew record, whose fix is not yet in the tree step.

RC correlation (``make techsetup-rc-check``, run on the release layouts after ``make signoff``):

.. code-block:: text

   p12: nets over 20 um: 3105
        median 12.4% (limit 5%), 90th percentile 36.3% (limit 15%), median signed +1.8%
   t12: nets over 20 um: 2331
        median 13.0% (limit 5%), 90th percentile 49.1% (limit 15%), median signed +6.5%

The top's estimate comes from the full global route after the repair, and its spread grew against t8
(11.5%, 38.9%). The cause was not separated.

Wall time
---------

``scripts/stage_times.py`` on the run's logs and sign-off reports, start 18:26 UTC, end 22:47 UTC: 4 hours
21 minutes from the empty folder to the views' manifest.

.. list-table::
   :header-rows: 1

   * - part
     - minutes
     - threads
     - ended (h:mm from start)
   * - technology set-up, partition synthesis, floorplan and placement
     - 11
     - 4
     - 0:11
   * - partition tree
     - 7
     - 4
     - 0:18
   * - partition global route with the hold cells
     - 11
     - 12
     - 0:28
   * - partition detailed route
     - 80
     - 12
     - 1:48
   * - partition fill, final report, ECO check, GDS and views
     - 7
     - 4
     - 1:55
   * - top synthesis to the tree, beside the partition's sign-off (mutants 24.8 minutes) and idle power
     - 21
     - 8
     - 2:16
   * - top global route
     - 14
     - 8
     - 2:30
   * - top detailed route
     - 65
     - 8
     - 3:35
   * - top final report, ECO check, GDS, views and source check
     - 8
     - 8
     - 3:43
   * - top sign-off (longest check DRC, 25.7 minutes)
     - 26
     - 12
     - 4:08
   * - top idle power and the project checks side by side (longest flat timing, 11.6 minutes), view files
     - 12
     - 1 to 4 each
     - 4:21

The two detailed routes are 2 hours 25 minutes of it. The stages of the first release run (p11, t11) added
up to about 5 hours 20 minutes on its critical path. Its partition stages took 27 minutes longer, on a machine
shared with two offline studies, and its top stages 29 minutes longer, 20 of them in the checks and
idle-power runs one after the other.

Against the closure runs
------------------------

p12 and t12 are p11 and t11 again, figure for figure. Against p10 and t10, the last closure runs:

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

- The skew fix of the third and fourth attempts and the hold-repair change of the record *Hold repair at
  global route* are proposals and were not in this run.
- The release views were read back (record *Hand-off views read back*, section Release views). Their
  Liberty, LEF, netlist and SDC files have the same SHA-1 as those of p11 and t11, and the GDS and SPEF
  files differ only in their date records.
- ``make signoff`` ended with status 2, because the skew check failed. The views and their manifest were
  written after it, as the target does.
