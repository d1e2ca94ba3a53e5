First release 1.1 run (p15, t15)
================================

What was run
------------

``make signoff SIGNOFF_FLAGS="--release --record"`` in a plain clone of the repository at commit 0b567f5, beside the
main checkout, with ``build/`` linked to an empty folder under ``/var/cache``. It started at 15:26 UTC. The flow is
release 1.1's: the partition's tree feeds its long-wire repeaters ahead of their leaf driver and stops above 45 ps
of clk_pix spread at SS, hold is planned with one margin a class of endpoint and corner, the partition has the
664-row outline (69.768 x 181.440 um), the top is floorplanned and placed against early partition views, its tree
feeds the partitions from a balanced tree and its group-gate repeaters ahead of their leaf driver, M2 and M3 are
closed in the partition gaps at the top's global route, the top's repair aims 30% under each slew limit, and the
ECO round repairs hold to 10 ps at SS and 8 ps at FF and routes only the changed nets when at most 200 cells
change.

The run is not release 1.1. The partition's ECO round was stopped by hand after three passes of its router
(below), so the run is not uninterrupted, and the session ended before the top's route and sign-off. Its
figures are recorded here because they decided the flow changes that follow it.

Partition p15
-------------

.. list-table:: Partition stages (``scripts/stage_times.py`` on the run's logs)
   :header-rows: 1

   * - stage
     - minutes
     - ended (h:mm from start)
   * - technology set-up, synthesis, floorplan, placement
     - 16
     - 0:16
   * - tree (4 threads)
     - 8.8
     - 0:26
   * - global route with the hold mend (12 threads)
     - 13.1
     - 0:39
   * - detailed route (12 threads)
     - 93.3
     - 2:12
   * - fill, final report, GDS
     - 5.4
     - 2:18

The tree step fed 7 of 12 long-wire repeaters and read a clk_pix spread of 40.9 ps at SS on placement parasitics
(limit 45 ps), as in the trial p14 on the same outline::

    cts: clk_pix spread 40.9 ps at SS, u_ctrl/offset_q[5]$_SDFFE_PP0P_/CLK at 435.3 to u_pixel_in/rgb_q[34]$_DFFE_PP_/CLK at 476.2 ps (limit 45 ps)

.. list-table:: Hold cells by stage, partition
   :header-rows: 1

   * - stage
     - release 1.0 (p12)
     - p15
   * - tree step: the resizer's bounded repair, then hold cells at pins
     - 979 + 337 = 1,316 (margin 30 ps)
     - 981 + 209 = 1,190 (margin 0)
   * - global route: hold cells at pins
     - 7,566 (flat 30 ps)
     - 2,820 (margins by class), 28 endpoints kept for setup
   * - in all
     - 8,882
     - 4,010

Global route had no overflow (30.95% usage). The detailed route reached 0 violations after 7 passes (12,748,
1,779, 1,125, 20, 1, 1, 0) in 93.3 minutes on 12 threads, against 5 passes in 79.8 minutes for release 1.0 on
the 30-row-taller outline. Fewer hold cells did not shorten it.

The flow's final report then started the ECO round::

    eco: before   slow  setup WNS     6.47 TNS       0.00  hold WNS    23.33 TNS       0.00 ps
    eco: before   fast  setup WNS   270.29 TNS       0.00  hold WNS     6.98 TNS       0.00 ps
    eco: before   max slew 47, max capacitance 0 violations
    eco: before   clock pins over 80 ps at SS: 1 of 5705, worst 106.9 ps

- Slew: 40 of the 41 pins over 0.32 ns at SS are the 84 loads of ``u_port_rx/net2514``, driven by one BUFx10 over
  a 12.5 x 18.1 um box (up to 341.1 ps after the flow's extraction, 254.3 ps at global route: a ratio of 1.34,
  where the 20% slew margin allows 1.25). The 41st is ``hold_mend_1202``, a hold cell in front of bank 3's
  ``addr_in[4]`` at the end of 67.5 um of wire from a BUFx3: 431.7 ps at global route, because the SRAM pin
  has no slew limit for the design repair before the mend and the hold cell's input has one.
- Clock: ``u_regs/cr_q[11]`` hangs 48 um from ``clkbuf_1_1_0_u_regs/_1750_``, which drives six more registers of
  that group gate 20 um the other way: 106.9 ps at SS, under the 50 um wire limit of the tree step.
- Hold: +6.98 ps at FF, under the round's 8 ps margin.

The round changed 29 cells (21 buffers, 5 resized, the clock-pin buffer, one hold cell), so it routed only the
68 changed nets. The router's first pass over the partition took 23 minutes and left 1,557 violations, and the
next two left 622 and 597. That is the behaviour that made the round route the whole level on run t7 (721
violations from its 4th to its 20th pass). The round was stopped after the third pass, at 18:57 UTC; ``make
signoff`` then took the routed layout as the partition's final one and went on.

Top t15
-------

The top was floorplanned and placed against the early partition views while the partition routed (ended 0:32
from the start), and its tree and global route ran after the partition's final views:

- Tree: 16 of 37 long-wire repeaters fed ahead of their leaf driver; six builder buffers left with repeaters alone
  were removed, among them ``clkbuf_leaf_6_clk_stream``, which the calibration's latest pins sat behind. The
  top's registers read 559.0 to 607.8 ps at SS after the tree step (t13: 559.9 to 613.9 ps), with 262 delay
  buffers. The partition feeds came out 8.6 to 9.6 ps early against the top's mean at SS (t13: 2.4 to 3.3 ps late):
  the first feed pass found the partitions late and delayed the root gates, and the second left the feeds 7 ps
  under their target, inside half a delay buffer.
- Global route: M2 and M3 closed in the three partition gaps (1.5 um wide on this outline), no overflow at 13.9%
  usage after the repair, 41 buffers on 24 nets for slew at the 30% margin and 105 hold buffers. The north
  clone's scan-enable and enable read 194.2 and 186.1 ps at the global-route estimate (t13: 311.6 and
  310.4 ps). The top's own clk_pix registers read 628.6 to 687.4 ps at SS (58.8 ps) and 333.4 to 397.8 ps at
  FF (64.4 ps) there; t13 read 66.1 and 81.5 ps.

Sign-off refused the run's flags
--------------------------------

``signoff run --release --record`` stops at once with ``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``, so the partition's sign-off in ``make signoff`` did not run, and the
top's would not have either. A release whose figures move against runs/signoff.csv therefore needs the record
written first, by a sign-off run with ``--record`` on layouts of the same flow, committed, and then the release
run with ``--release``; the flow repeats its layouts exactly when its inputs are the same (record *Release run
(p12, t12)*).

The partition's sign-off was run by hand on p15's layout without the release bars, as the routed layout stood
after the ECO round was stopped (``signoff run signoff/scl_stripe.toml -j 7 --out
build/signoff/scl_stripe.p15``).

.. list-table:: Partition sign-off, p15 (by hand, no release bars) against release 1.0
   :header-rows: 1

   * - figure
     - release 1.0 (p12)
     - p15
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL, 26 checks pass; electrical, clocks and record (against release 1.0's figures) fail
   * - setup at SS
     - +12.4 ps
     - +6.5 ps (``u_cbank/wb_active_q`` to bank 2 ``addr_in[4]``)
   * - hold at FF / SS
     - +19.2 / +45.6 ps
     - +7.0 / +23.3 ps (``u_pixel_in/rgb[31]`` to ``u_ctrl/reg_write_data[9]`` SI)
   * - slew (electrical)
     - passes
     - 41 pins over 0.32 ns at SS (46 at FF), worst ``u_port_rx/_1889_/B`` 0.341 ns
   * - clock-pin slew at TT
     - 43.6 ps
     - 100.6 ps on ``u_regs/cr_q[11]``, 1 of 5,697 pins over 60 ps
   * - port skew at SS
     - 18.7 ps
     - 22.7 ps over 172 port registers
   * - IR drop VDD / VSS
     - 0.271% / 0.269%
     - 0.228% / 0.225%
   * - power on the workload at TT
     - 41.04 mW
     - 40.99 mW
   * - die area, cell area
     - 13,261 um2, 5,460 um2
     - 12,659 um2, 5,118 um2
   * - DRC, LVS, equivalence, RTL, gate-level simulation, bench, coverage, mutants, IR, power
     - pass
     - pass

The two failures are the ECO round's work that was stopped. The repair at 30% under the slew limit takes the
first (trial p15-g3). The second is a register of the ``u_regs`` group gate ``_2920_`` that placement put 70 um
from the other eleven; the builder's buffer drives it over 48 um, under the tree step's 50 um wire limit, and
only the ECO round's clock-pin buffer mends it. The tree step needs a rule for such a pin before the next run.
The report is ``build/signoff/scl_stripe.p15/report.json`` of the run's build folder::

    SIGNOFF FAIL scl_stripe (not signed off): 26 passed; failed: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

What the next run needs
-----------------------

- The record first: ``make signoff SIGNOFF_FLAGS=--record`` on the release flow from an empty build folder,
  ``runs/signoff.csv`` committed, then the clean ``make signoff SIGNOFF_FLAGS=--release``. Each takes about
  4.5 hours on this machine (p15: 2 h 18 min to the partition's routed layout).
- A tree-step rule for a register far from its leaf driver under the wire limit (``u_regs/cr_q[11]``), so that
  the ECO round, which now routes the whole partition again (about 100 minutes), is not needed.
- The hold cell at an SRAM input that inherits a slow wire (``hold_mend_1202``): open.

Fixes after p15 (commit df1dbea)
--------------------------------

Both were read on p15's databases and tried at the tree stage and at global route on p15's placement and tree,
four threads each, before the record run was started.

- Clock pin ``u_regs/cr_q[11]``: the placement estimate after the tree read 32.6 ps at SS on it, 49.0 um from
  ``clkbuf_1_1_0_u_regs/_1750_`` (BUFx16f, the largest of the tree's list, so the leaf-drive step could not
  size it up); the detailed router took that leaf over 141 um of wire (35 um of M3, 44 um of M4, 35 um of M5,
  17 um of M6, 11 um of M2), and sign-off read 100.6 ps at TT. On the routed p15 it is the only register clock
  pin over 43 ps at TT, while ``cr_q[6]`` at 48.5 um read under 40 ps: the detour, not the distance alone, made
  the slew, and the placement estimate cannot see it. The tree step now gives every register more than 40 um
  from its leaf buffer a buffer of its own beside it, fed from the net in front of that buffer
  (``SCL_CLOCK_SINK_MAX``; a register behind a clock gate keeps its wire). On p15's placement (trial p15-c1)
  that is four registers, 40.2 to 49.0 um from their leaf buffer, and the tree's spread stays at 40.9 ps at SS.
- Hold cell ``hold_mend_1202``: the design repair at global route cannot see a slow wire into an SRAM input,
  which has no slew limit, and cannot run after the mend (EST-0104, trials p15-g2 and p15-g3). The mend now
  puts a repeater halfway between a hold cell's input net's driver and the cell, in each pass, where the cell's
  input reads over 224 ps (the cells' 320 ps less the 30% margin), and once more at the end for every
  single-load wire over 224 ps, since the mend's incremental routes lengthen wires that the repair had passed
  (trial p15-s2 ended with one at 377.9 ps). Trial p15-s3: one repeater during the mend and five after it, no
  slew violation at the stage's end, setup +16.0 ps and 2,678 hold cells as without them.

First record run (p16a) and the mixed leaf (commit f9261f3)
-----------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at df1dbea, in a plain clone with an empty build folder, started at 21:39
UTC and stopped at the partition's tree step 33 minutes in: the tree step's own check read a clk_pix spread of
66.1 ps at SS against its 45 ps limit, from ``u_ctrl/offset_q[5]`` at 435.5 ps to
``u_cbank/forward_data_q[1]`` at 501.6 ps. The placement was not p15's: the 30% slew margin (commit 1051e87)
reaches the placement's repair too, and the tree step found nine registers 40.4 to 49.8 um from their leaf
buffer where p15 had four.

The same tree step on that placement without the far-register buffers (trial p16a-rb) read 66.1 ps too. The
latest register's clock path (placement estimate, SS) runs through ``clkbuf_2_0__f_clk_bank_regs`` with two of
the balance's delay buffers in front of it. That buffer's net drives one register, ``u_cbank/forward_data_q[0]``,
6 um away, and nine leaf buffers: the builder left the register on an upper level of the tree. The balance
delayed the net's driver in two passes for that one early register, and so delayed the nine leaves under it,
which had been on target. The tree step now puts the registers of any net that also drives tree cells behind a
buffer of their own before the balance, so that the balance delays them alone: on the same placement (trial
p16a-rc) one net was split and the spread read 41.7 ps at SS.

The second record run (p16) was started at f9261f3 at 22:42 UTC from an empty build folder. Its partition tree
read 41.7 ps at SS, as in trial p16a-rc, but its global route on twelve threads stopped 9 minutes in, in the
setup repair's incremental route, with ``GRT-0183`` (heap underflow during 3D maze routing on
``clknet_0_clk_pix``). The same stage on the same tree on four threads (trial p16a-rcg) had routed: setup
-12.7 ps at the estimate (p15: -13.9 ps at global route, +6.5 ps at sign-off), 3,064 hold cells, four repeaters
from the mend, and three slew violations left at the stage's end on multi-load nets. The partition's global route
now runs on four threads (commit 6d95ba2), and the record run was resumed from its tree stage in the same build
folder at 23:41 UTC, since every stage before global route was unchanged.

Trial p16a-rcg also left three pins over the slew limit at the end of the stage, on nets of several loads that
the mend's incremental routes had lengthened after the design repair; on p15 such pins started the ECO round, which
now routes the whole partition again. The mend's last step now takes every net whose standard-cell loads read over
224 ps and moves its slow loads onto one repeater halfway between the driver and their centre (commit b145f74).
Run once on p15's routed layout with its extracted parasitics as a test of the step (not a flow stage), it found
75 such nets in 7 seconds. The record run was stopped in its global route and resumed at that commit at 23:47 UTC.

Record run p16 through global route, stopped
--------------------------------------------

Resumed at a7eb78b (the tree's non-default rules off the clock nets before global route) at 00:33 UTC in the same
build folder, the partition's global route passed on four threads in 22.2 minutes: 192 nets lost their
non-default rule, no overflow (277,111 um of wire), 3,084 hold cells with 50 endpoints kept for their setup
slack, one repeater for a slow hold-cell input during the mend and four for slow nets after it (13 loads of
``u_cbank/net2474`` at up to 269.9 ps among them), no slew violation at the stage's end (worst pin at 70% of its
limit) and setup +0.5 ps at the estimate. Hold at FF read -10.2 ps at the estimate: 24 SRAM inputs are under
their margin and were left for their setup slack, the worst ``u_cbank/g_bank[1].u_sram/u_ram/addr_in[4]`` from
``u_cbank/bank_slot_word[11]``, which drives the pin straight. From the stage's own report at FF the launching
register's clock comes at 216.9 ps, behind the local gate ``u_cbank/_16449_`` on the ``clk_bank`` branch, and
the bank's clock at 288.4 ps through ``macro_clock_2``: 71.5 ps apart, against the SRAM's 50 ps hold time. The
tree step had left every bank clock pin but two at +21.2 to +26.2 ps after the registers' mean at SS (p15: +8.8
to +19.9 ps), since its macro step delays early pins and has nothing for a late one.

A layout with 24 SRAM inputs at -10 ps of hold would have started the ECO round, which routes the whole
partition again (about 100 minutes), and the run could not have ended inside this session in any case (detailed
route about 95 minutes, the top's tree, route and sign-off after it). The run was stopped at the start of the
partition's detailed route at 01:05 UTC; its build folder keeps every stage up to global route.

Observation on repeatability: the tree-stage trial p16a-rc and the run's tree stage wrote the same log line for
line, yet their databases differ in content, and global route on them differed from its first iterations (29
extra iterations in the run, fewer in the trial p16a-rcg); the trial's global route passed where the run's
stopped with GRT-0183. The trial ran the stage through the flow's own Makefile with the variables that the
partition's make file sets, but not through that make file; the cause of the difference was not found. The
release procedure relies on two runs through the same make file giving the same layouts, as release 1.0's did.

What the next run needs
~~~~~~~~~~~~~~~~~~~~~~~

- The bank clock pins at the registers' mean rather than 21 to 26 ps after it: the macro step should feed a
  late pin's own buffer from an earlier net, as it delays an early one. Then the hold at the SRAM inputs is to be
  read again at global route on the run's tree.
- Then the record run from the global-route stage on (its tree and placement kept in the build folder, since
  they are unchanged by a change after the tree), and the clean release run.

Trial p16-lf: late bank clocks fed one stage earlier (not adopted)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree step's macro pass was given an option (``SCL_MACRO_CLOCK_LIFT``) that feeds a bank pin's own buffer
from the net in front of its feed's driver buffer when the pin is more than 10 ps after the registers' mean, as
it delays an early one. On p16's placement (tree and global route, eight threads) the bank pins came from +0.6 to
+26.2 ps to -7.1 to +8.6 ps of the mean in four passes, and the tree read 43.6 ps at SS. At global route the
SRAM inputs' hold read +2.6 ps at FF (p16: -10.2 ps), but the mend placed 3,761 hold cells (p16: 3,084), and setup
fell to -27.6 ps (p16: +0.5 ps), into bank 3's ``addr_in[2]`` through two hold cells from two passes of the mend,
with the lifted buffer ``macro_clock_4``'s input at 142 ps of slew on the longer feed net. The SRAM inputs sit in a
narrow window: the fakeram's 50 ps hold time at FF against long address paths at SS, with short paths from
registers whose clocks come early (``u_cbank/bank_slot_word[11]`` behind the local gate ``u_cbank/_16449_``). Moving
the whole bank clock trades one side for the other; the next step is to read both sides pin by pin at global route
and delay only the short paths (a hold cell on the launching register's branch to the SRAM rather than at the
pin), or to bring the early launching registers to the mean. The option stays off.

SRAM inputs pin by pin (trial p16-dg)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global-route stage was run again on p16's tree database (eight threads) with a hook after it that lists
every SRAM input under 25 ps of hold at FF with its setup slack at SS. The stage gave p16's figures again (setup
+0.472 ps). The eight SRAM inputs that miss hold at FF (-10.2 to -0.1 ps) are all address pins fed straight from
``u_cbank/bank_slot_word[*]``, and their setup slack at SS is 43.7 to 91.5 ps, above the mend's 40 ps guard::

    u_cbank/g_bank[1].u_sram/u_ram/addr_in[4]   hold -10.2  setup 90.3  from u_cbank/bank_slot_word[11]/QN
    u_cbank/g_bank[1].u_sram/u_ram/addr_in[1]   hold  -7.3  setup 86.3  from u_cbank/bank_slot_word[8]/QN
    u_cbank/g_bank[5].u_sram/u_ram/addr_in[1]   hold  -2.6  setup 63.2  from u_cbank/bank_slot_word[36]/QN
    u_cbank/g_bank[6].u_sram/u_ram/addr_in[1]   hold  -0.5  setup 43.7  from u_cbank/bank_slot_word[43]/QN

So their setup slack does not bar them now. The mend's undo takes a hold cell out when the pin's setup slack after
the cell falls under 40 ps in that pass, and then leaves the pin alone for good (the summary's "left for their
setup slack" counts those pins); by that rule their cells cost them more than their slack over 40 ps at the time,
while they need only 10 to 30 ps at FF. Which pass took each cell out was not read. The next step is
in the mend, not the tree: a pin whose cell was taken out is to get a cell of less delay, or a guard set from the
measured estimate-to-sign-off setup error of SRAM inputs, rather than none.

Hold cells on the short branch (trials p16-hc, p16-hb, p16-hb2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each trial is one OpenROAD session on p16-dg's global-route database (four or eight threads): a fresh global
route, then the step under trial, with the eight address pins of the list above read before and after. The fresh
route reads those pins a little worse than the stage's own end did (bank 1's ``addr_in[1]`` -13.3 ps of hold at FF,
``addr_in[4]`` -11.9 ps), and the design's worst setup slack +21.3 ps at SS.

Trial p16-hc stacked one BUFx2 hold cell in front of each of the eight pins per pass, four times. The first cell
gave bank 1's ``addr_in[4]`` 32.2 ps of hold at FF (-11.9 to +20.3 ps) and took 72.3 ps of setup at SS (102.1 to
29.8 ps): the cell, beside the pin, is reached after 19.2 ps of wire delay at a 90 ps slew from ``place1663`` (a BUFx2 at
the end of 14.4 fF) and takes 68.6 ps at SS itself. The eight pins lost 26.8 to 111.8 ps of setup at SS for their
first cell (the least where a hold cell already drove the pin), so under the mend's 40 ps guard the undo takes the
cell out again, and the window (hold margin 20 ps at FF, guard 40 ps at SS) is not met by a cell at the pin. The
hold path of ``addr_in[4]`` comes from ``u_cbank/bank_slot_word[11]`` through ``_08800_`` (NOR2), ``_08804_/B`` and
``_08805_/B``; its setup path comes from ``u_cbank/wb_grant_q[1]`` and joins at ``_08804_/C``. A cell on ``_08800_``
or ``_08804_/B`` delays the short path only.

The mend was changed (pre_global_route.tcl, HOLD CELLS ON THE SHORT BRANCH): an endpoint that cannot take a cell
for its setup slack, or whose cell was taken out, gets its cell at the first cell input back along its worst hold
path whose own setup slack (the worst of all paths through it) is over the guard, first with 80 ps to spare over
the guard, then with none; an input whose cell was taken out is not tried again.

- Trial p16-hb (without the 80 ps allowance and without the driver check below): the mend ended in its eighth pass
  with no endpoint under its margin, 407 hold cells and 16 slow-wire repeaters; each pass had moved the cell one
  gate back along the part that the hold and setup paths share. The eight address pins read +20.6 to +31.4 ps of
  hold at FF and 37.2 to 65.4 ps of setup at SS, but the design's worst setup slack fell from +21.3 to -23.0 ps.
  Which endpoint that was was not read; a cell further back sits on a net with other loads, which the undo, reading
  only the pin that the cell feeds, does not see.
- Trial p16-hb2 (the committed mend: the 80 ps allowance, and the undo also takes a cell out when its driver's worst
  setup slack fell under the guard with it): no endpoint under its margin after four passes (377, 55, 16 and 6
  endpoints; 1, 31, 15 and 2 cells further back; 32 and 5 cells taken out), 417 hold cells and 15 slow-wire
  repeaters. The eight pins read +20.8 to +31.5 ps of hold at FF and 36.9 to 95.3 ps of setup at SS; the worst
  hold slack over both corners is +11.6 ps and the worst setup slack +2.9 ps (bank 2's ``ce_in``; then
  14.6 ps and over).

The record run p17 carries this mend.

Record run p17, t17
-------------------

``make signoff SIGNOFF_FLAGS=--record`` in a plain clone of e300970 (the mend with cells further back on the hold
path), started at 02:58 UTC on p16's build folder. The floorplan and placement ran again, since a first start of
this run had been stopped while a configuration change was taken back; they gave p16's placement again (3_5
database sha1 cecacff2...), and the tree p16's spread (41.7 ps at SS, 9 far registers, 4 of 9 long-wire repeaters
fed).

Partition p17
~~~~~~~~~~~~~

- Tree step: 980 hold buffers from the bounded repair, then 214 hold cells from the mend (182 and 32 endpoints in
  two passes), 8.5 min.
- Global route (17.2 min on four threads): no overflow, 277,111 um of wire; the mend ended after six passes with
  no endpoint under its margin but one scan input at 14.2 ps at FF (margin 17 ps) that its setup slack bars,
  3,165 hold cells, 51 pins kept free for setup (cells further back on the hold path: 14, 36, 23 and 6 in passes
  1 to 4), 3 slow-wire repeaters. Setup -6.72 ps at the estimate, into bank 3's ``addr_in[1]`` through the
  slow-wire repeater ``hold_repeater_4`` (68.6 ps at SS, added after the mend without a setup check) and the hold
  cell ``hold_mend_1764``, 101 um from its driver ``place1648``.
- Detailed route: 0 violations after four passes, 27.1 min on twelve threads, 225,412 um of wire.
- Extraction (the flow's final report, read by the ECO round): setup +0.69 ps at SS (the same SRAM pin: the
  estimate read it 7.4 ps worse), hold +13.8 ps at SS and -3.33 ps at FF on one scan input (the one above: 17.5 ps
  lost from the estimate at FF, over the si_apart margin of 17 ps), no slew or capacitance violation, worst clock
  pin 43.3 ps at SS. The ECO round repaired hold to its margins (5 hold cells) and setup to its 30 ps margin (two
  Vt swaps), then routed the level again from its guides (about 26 min on eight threads): setup +39.9 ps at SS,
  hold +10.3 ps at SS and +8.4 ps at FF.
- Sign-off (``signoff run signoff/scl_stripe.toml -j 6 --record``): SIGNOFF PASS, 28 checks passing. Figures of
  the record: setup +39.9 ps, hold +8.3 ps, cell area 5,150.5 um2 (release 1.0: 5,455.6), die 12,658.7 um2,
  power 40.99 mW (41.05), wire 225,420 um.
- Hold cells: 980 + 214 at the tree, 3,165 at global route, 5 in the ECO round: 4,364 (release 1.0: 8,882).

Top t17
~~~~~~~

- Placement was kept from the earlier run (its inputs, the partition's early views among them, had not changed).
- Tree: the partition feeds tap the trunk; the partition registers sit 9.3 to 10.3 ps before the top's mean at SS
  (5.4 to 6.4 ps at FF); the top's registers read 584.3 to 628.6 ps at SS after the tree step. 3,782 hold buffers
  at the tree and 1,467 at global route (the top's repair keeps the technology set-up's flat 30 ps margin).
- Global route: worst setup +34.9 ps at the estimate. Detailed route: 0 violations, 69.0 min on eight threads.
- Extraction: setup +54.2 ps at SS, hold +18.9 ps at SS and +7.9 ps at FF, one slew violation, worst clock pin
  59.0 ps at SS. The ECO round (hold at FF under its 8 ps margin, and the slew) changed 4 cells, among them one
  hold cell, and routed the level again from its guides: setup +45.1 ps at SS, hold +14.3 ps at SS and +3.7 ps at
  FF (lower than before the round; not traced), no slew violation, worst clock pin 56.6 ps at SS.

The top's sign-off had passed every check up to LVS and equivalence, with drc, mutants and rtl still running,
when the session ended. The machine was replaced and the build folder with it, so t17 has no sign-off result and
the record of p17 and t17 was not committed. Release 1.1 was then deferred behind the row-streaming fixes
(runs/row-streaming-run.rst).

The picture ``runs/pictures/scl_stripe_p17_final.png`` is p17's signed-off partition (its ``6_final.def`` after the
ECO round), drawn by ``scripts/layout_picture.py`` (generated file).
