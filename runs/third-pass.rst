Third top pass and the first adopted ECO round (runs t7-eco2, t8, t8-eco, p8-eco)
==================================================================================

Run ``t8`` places, clocks and routes the top again from the floorplan, against the views of the partition run
``p8`` and with the scan stitch of commit 57b9618, which the sign-off failures of ``t7`` (crossings, macros)
called for. The ECO round was rewritten to reroute the whole level, since its incremental router did not
converge on ``t7``. The RTL is the frozen one (commit 884737c).

What changed, and why
---------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason (run and report)
   * - The ECO round destroys every signal wire after its repairs and keeps the global routes
       (``ECO_REROUTE=all``, 64 router passes; commit 75ccb40).
     - t7's round, routing only the 459 changed nets, stayed at 721 violations from pass 4 to pass 20.
   * - The ECO round buffers clock pins over 60 ps of slew at SS, one ``BUFx4f`` a cluster of 25 um
       (``eco_clock_slew.tcl``; commit 75ccb40).
     - sign-off clock slew: 37 top pins (t7) and 13 partition pins (p8) over 60 ps at TT. On t7 every pin over
       60 ps at TT read over 60 ps at SS, and TT read 0.66 to 0.95 of SS.
   * - The ECO round repairs setup to 30 ps and slew to 20% under each limit (commit c892e7b).
     - the full reroute of t7 (below) lost 14.8 ps of setup against the repair's estimate, and two slews came
       back over their limit.
   * - Each staging SRAM clock pin has a buffer of its own beside it, fed from the net in front of its leaf's
       driver (``post_cts.tcl``; commit 791b443).
     - t8's first tree: three SRAM clock pins (25 fF each) on one leaf net up to 102.5 um from its driver came
       75 to 150 ps after the leaf's registers at FF; hold at the SRAMs started at -111.6 ps, the repair reached
       its buffer limit (RSZ-0060) and the tree step stopped.
   * - A hold repair stopped by RSZ-0060 no longer ends the tree step (commit 791b443).
     - the remaining misses go to the repairs after global routing and to the ECO round.
   * - A column of VSS bumps over the top strip in the sign-off power sources (commit f1ded5c).
     - t7: worst VSS drop at the staging SRAM u_read_fifo/u_ram_lo, 23 um east of the last VSS bump column.
       ``signoff run --only ir`` on t7 (vectorless in both runs): VSS 2.86% before, 1.98% after.

Full reroute of t7 (run t7-eco2)
--------------------------------

``make top-eco ECO_VARIANT=eco_t7 ECO_ADOPT=0 ECO_CORES=6`` on the routed t7 database, before the clock-slew
step and the 30 ps margin existed. The repair was the same as in the first round (setup -28.00 to +13.47 ps at
SS, hold at least 30 ps, slew violations 2 to 0, 231 cells changed). The router then went 6,683, 1,010, 723,
18, 4, 3, 3 and 0 violations after passes 0 to 7, as t7's own route did (6,695, 966, 752, 16, 2, 2, 0). After
extraction: setup -1.31 ps at SS (TNS -2.24 ps), hold +34.9 ps at SS and +28.5 ps at FF, and two slew
violations again. The round was not adopted, since t8 replaces t7.

The script then stopped at its last line with "Ambiguous command name", after it had written its database:
``eco.tcl`` had been edited while the round ran, and OpenROAD reads a script as it goes. Scripts are no
longer edited while a run uses them.

Top, run t8
-----------

``make top-final TOP_CORES=8`` from the floorplan. The first attempt stopped in the tree step (RSZ-0060, see
above); the second ran with commit 791b443.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement (scan stitch)
     - 17 lockup latches in chains 32 to 39; no crossing right after a synchronizer's first stage
   * - clock tree
     - leaves balanced to 509.1 to 555.6 ps at SS before the feeds; top registers 576.3 to 627.9 ps (mean
       591.7) after them; SRAM clock buffers 12.6 to 102.5 um from the leaf drivers that they replace; hold
       repair from -80.2 ps to -21.8 ps, stopped at its buffer limit (4,425 hold buffers in the database)
   * - global route
     - overflow 0; setup +20.8 ps and hold +30.0 ps after repair (432 more hold buffers)
   * - detailed route
     - 57 minutes on 8 threads; 7,854, 1,122, 823, 51, 7, 4, 4, then 0 violations after passes 0 to 7
   * - final (flow's own report)
     - setup -33.05 ps at SS (TNS -855.7 ps, worst into the staging SRAM u_read_fifo/u_ram_hi from
       u_axi_master/rfifo_data), hold +1.1 ps at SS and -1.2 ps at FF, 4 slew violations, 10 clock pins over
       60 ps at SS (t7: 92)

The SRAM clock buffers took most of the clock-slew misses away: the worst t7 pins were registers on the leaf
nets that also carried SRAM clock pins. They also made the SRAMs' clocks earlier, and the worst setup paths of
t8 end at SRAM inputs.

ECO round on t8 (run t8-eco)
----------------------------

``make top-final TOP_CORES=8`` from the floorplan. The first attempt stopped in the tree step (RSZ-0060, see
above); the second ran with commit 791b443.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement (scan stitch)
     - 17 lockup latches in chains 32 to 39; no crossing right after a synchronizer's first stage
   * - clock tree
     - leaves balanced to 509.1 to 555.6 ps at SS before the feeds; top registers 576.3 to 627.9 ps (mean
       591.7) after them; SRAM clock buffers 12.6 to 102.5 um from the leaf drivers that they replace; hold
       repair from -80.2 ps to -21.8 ps, stopped at its buffer limit (4,425 hold buffers in the database)
   * - global route
     - overflow 0; setup +20.8 ps and hold +30.0 ps after repair (432 more hold buffers)
   * - detailed route
     - 57 minutes on 8 threads; 7,854, 1,122, 823, 51, 7, 4, 4, then 0 violations after passes 0 to 7
   * - final (flow's own report)
     - setup -33.05 ps at SS (TNS -855.7 ps, worst into the staging SRAM u_read_fifo/u_ram_hi from
       u_axi_master/rfifo_data), hold +1.1 ps at SS and -1.2 ps at FF, 4 slew violations, 10 clock pins over
       60 ps at SS (t7: 92)

The SRAM clock buffers took most of the clock-slew misses away: the worst t7 pins were registers on the leaf
nets that also carried SRAM clock pins. They also made the SRAMs' clocks earlier, and the worst setup paths of
t8 end at SRAM inputs.ECO

ECO round on p8 (run p8-eco)
----------------------------

``make stripe-eco ECO_VARIANT=eco_p8 ECO_ADOPT=0 ECO_CORES=6`` on the routed p8 database, beside the top's
runs, as a trial that was not to be adopted: the top t8 had been built against p8's views. The clock-slew step
put 12 buffers on 40 clock pins over 60 ps at SS (worst 170.5 ps). The repairs reached setup +30.44 ps and hold
30.0 ps, no slew violation and no clock pin over 60 ps at SS (estimate). Its router went 12,563, 2,003,
1,561, 70, 17, 7 and 7 violations after passes 0 to 6, then stayed at 3 or 4 from pass 7 to pass 17, when the
round's 3-hour time-out stopped it (18 passes; p8's own route reached 0 after 8). Nothing of it was adopted or signed off; the partition stays as run p8 left it.

Sign-off of t8-eco
------------------

The first whole ``signoff run signoff/scl_top.toml -j 8 --record`` on the adopted layout ended SIGNOFF FAIL only
because four pending rows had nothing left under them: slack, electrical, crossings and macros now pass. The
rows were removed and the run repeated with ``--record`` (``--out build/signoff/scl_top.final``); it ended
SIGNOFF OPEN with 26 checks passing. Its figures are in runs/signoff.csv.

- Passing, among others: setup +12.4 ps at SS (t7: -28.0 ps), hold at every corner (worst +0.4 ps at FF),
  electrical (t7: the always-on gate's SE and ENA over 0.32 ns), crossings (t7: a lockup latch behind a
  synchronizer's first stage), macros (t7: the p7 LEF), port skew (44.5 ps at SS on clk_pix, against 45.45),
  DRC, LVS, equivalence, gate-level simulation, bench, coverage, mutants, power (194.9 mW on the workload at TT,
  188.8 mW of it in the partitions' and SRAMs' views).
- Open: clocks, slew 61.1 ps at TT at ``u_rst_pix/rst``, 2 of 3,580 pins (t7: 169.8 ps, 37 pins); ir, VDD 1.795%
  and VSS 1.976% against 1.6%, worst inside partitions 1 and 2 halfway between bump rows (t7: VSS 2.67% at the
  staging SRAM); levels, since the partition has no whole run that passed.

Project checks on t8-eco and p8
-------------------------------

``make -k checks`` after the first sign-off run, and the idle-power run of the top
(``signoff run signoff/scl_top.toml -D workload=test=idle,... -D window=idle --only power``).

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - verdict
   * - flat-timing
     - func: setup +7.7 ps at SS, +234.1 ps at FF; hold +15.9 ps at SS, +0.4 ps at FF. shift: setup +185.5 / +536.0 ps, hold +15.9 / +0.4 ps (t7: setup -28.0 ps)
     - passes
   * - stage-margin
     - no endpoint fails sign-off setup at either level (t7: 16 to 19 a stage)
     - passes
   * - skew
     - 230.7 ps at SS, from the top channel register u_link1/u_up_edge/out_data[7] at 455.5 ps to partition 3's bank 0 SRAM clock at 686.2 ps (t7 and p8: 187.8 ps)
     - fails
   * - idle-power
     - 11.64 mW idle against 47.43 mW at full load, 24.5%
     - fails
   * - ir-drop
     - VDD 1.795% + 0.491% = 2.29%, VSS 1.976% + 0.533% = 2.51% (t7 and p8: 2.07% and 3.21%)
     - fails
   * - scan
     - 8 of 8 and 40 of 40 chains shift through
     - passes
   * - latency
     - 13 cycles
     - passes
   * - slvt
     - 0.8%
     - passes
   * - utilization
     - 60.4% (partition, p8)
     - passes
   * - channels
     - 10.8 um
     - passes
   * - xcheck
     - no control output unknown after reset
     - passes

RC correlation on the top (``make techsetup-rc-check TECHSETUP_RC_RUN=...`` on t8 as routed, before the ECO
round, with its own global routes; the partition's view added): 2,353 nets over 20 um, median error 11.5%,
p90 38.9%, signed median +0.5%; it fails as the partition's did (p8: 12.1%, 36.0%). The partition was not run
again.

The skew grew because the top's channel registers now come about 100 ps before the top's mean: after the
tree's hold repair the top registers spread from 471 to 589 ps at SS (mean 558), where the feeds had left them
at 576 to 628 ps (mean 592). Why the repair step moved them was not found in this pass.

What is open after this pass
----------------------------

- The partition's clock slew and IR drop (run p8); its ECO round needs a longer time-out or a fix for the
  router's last 3 violations, and the top must then be judged against its new views.
- The top's IR drop, which now peaks over the partitions between bump rows, and its clock slew on 2 pins.
- Skew through the hierarchy, idle power, summed IR drop and RC correlation at both levels.
