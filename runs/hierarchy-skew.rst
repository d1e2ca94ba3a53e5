Pixel-clock skew through the hierarchy (runs t8-eco and p8)
============================================================

The clk_pix tree has two levels. In the top, a trunk of our own runs from the clk_pix port to the six root
gates of the strip and the two channels, the builder grows a tree below each gate, and the tree step balances
the leaves with delay buffers. The same trunk feeds each partition's clock pin through a buffer of its own,
delayed so that the partition's registers arrive at the top registers' mean. Inside each partition the builder
grows one tree under each of the four root gates (``u_gate_always``, ``u_gate_bank``, ``u_gate_pipe`` and
``u_gate_reg``), and each bank SRAM's clock pin is hung on a leaf of the bank gate's tree. The specification
allows 100 ps of clk_pix arrival spread over every register and macro clock pin of the block.

``make check-skew`` on the signed-off layouts of t8-eco (top) and p8 (partition) fails:

.. code-block:: text

   skew: SS earliest u_link1/u_up_edge/out_data[7]$_DFF_P_/CLK 455.497406
   skew: SS latest u_stripe3/u_cbank/g_bank[0].u_sram/u_ram/clk 686.197266
   skew: SS clk_pix arrival spread 230.7 ps over 25573 register clock pins
   skew: FF clk_pix arrival spread 125.5 ps over 25573 register clock pins
   CHECK skew FAIL 230.7 100.0

What was run
------------

- ``python3 scripts/skew_breakdown.py --out build/skew_trial/flat2`` and the same with ``--level stripe``
  (the partition alone). The flat session is the one of the project checks (``scripts/flat_sta.tcl`` on
  sign-off's final netlists and SPEF of t8-eco and p8, functional SDC, 5% OCV), one corner a session. The
  script writes the late rising arrival of every clk_pix register and macro clock pin with the root gate above
  it, and the arrival at the top's driver of each partition clock pin.
- OpenROAD sessions on t8's tree database (``4_1_cts.odb``, placement parasitics, the functional SDC read again
  as in the tree step). They compare the tree's cells and arrivals with ``4_1_cts.log``, undo cell changes, and
  run the tree step's setup repair again.
- A flat sta session as above with the cell changes undone (``replace_cell``) and one ECO buffer bypassed.
- The proposed gate, leaf and SRAM balance of the partition, run once on p8's tree database (``4_1_cts.odb``,
  placement parasitics) after the bank clock buffers that the partition's tree step now adds.

No flow step was run again and no layout was changed: the repair and balance trials edited the databases in
memory only. All figures are late arrivals with the OCV derate, as the
check reads them. The bank and staging SRAM pins load the tree through typical-only Liberty views, so their
arrivals are estimates.

Breakdown
---------

Flat session on t8-eco with p8 in every partition. The partition rows cover all four partitions, whose register
means lie within 13.2 ps of each other at SS (571.4 to 584.6 ps).

.. list-table:: clk_pix arrival, ps (min, mean, max)
   :header-rows: 1

   * - group
     - pins
     - SS
     - FF
   * - whole block
     - 25,573
     - 455.5, 579.5, 686.2
     - 273.0, 325.7, 398.4
   * - top registers
     - 2,839
     - 455.5, 596.2, 686.2
     - 281.9, 343.7, 398.4
   * - top, ``u_gate_always/u_cell`` (north channel)
     - 432
     - 455.5, 478.4, 534.3
     - 281.9, 297.3, 330.2
   * - top, ``u_gate_stream/u_cell_north``
     - 245
     - 548.1, 571.7, 598.6
     - 314.2, 327.3, 343.6
   * - top, ``u_gate_always/u_cell_south``
     - 429
     - 596.6, 612.4, 623.7
     - 322.7, 334.5, 346.4
   * - top, strip gates (always, cfg, stream)
     - 1,733
     - 585.6, 624.9, 686.2
     - 334.8, 359.9, 398.4
   * - top staging SRAMs (``u_read_fifo`` rclk)
     - 2
     - 629.8, 632.9, 636.1
     - 357.2, 360.2, 363.3
   * - partition registers
     - 22,700
     - 503.9, 577.3, 658.2
     - 273.0, 323.4, 384.2
   * - partition, ``u_gate_pipe``
     - 6,988
     - 503.9, 533.2, 580.1
     - 273.0, 299.2, 329.1
   * - partition, ``u_gate_always``
     - 4,180
     - 554.8, 589.6, 623.6
     - 300.9, 328.6, 357.0
   * - partition, ``u_gate_reg``
     - 5,296
     - 566.6, 596.6, 645.1
     - 318.2, 338.8, 384.2
   * - partition, ``u_gate_bank``
     - 6,236
     - 578.4, 602.2, 658.2
     - 316.8, 333.9, 368.7
   * - partition bank SRAMs
     - 32
     - 618.9, 656.3, 686.2
     - 348.7, 375.3, 395.5

Read by level, at SS:

- Inside one partition the registers spread over 141.1 ps and the bank SRAMs come 54 ps after the bank
  gate's registers and 79 ps after the partition's register mean. The partition alone gives the same spread
  (table below).
- Partition against partition, the means differ by 13.2 ps, which is the spread of the four feed pins.
- Top against partition, the top's registers outside ``u_gate_always/u_cell`` average 617.3 ps, 40 ps after
  the partitions' 577.3 ps.
- In the top, the 432 registers of ``u_gate_always/u_cell`` (the north channel stages ``u_link*`` and
  ``u_port_rx*``) come about 140 ps before the rest, and 36 registers of ``u_stream_seq`` at 684 to 686 ps are
  the top's latest.

The partition alone (p8, sign-off netlist and SPEF, its own SDC, ``--level stripe``):

.. list-table:: clk_pix arrival in the partition alone, ps (min, mean, max)
   :header-rows: 1

   * - group
     - pins
     - SS
     - FF
   * - ``u_gate_pipe`` registers
     - 1,747
     - 404.7, 428.0, 467.6
     - 208.8, 229.8, 253.5
   * - ``u_gate_always`` registers
     - 1,045
     - 455.6, 484.4, 511.1
     - 236.7, 259.2, 281.4
   * - ``u_gate_reg`` registers
     - 1,324
     - 467.4, 491.5, 532.6
     - 254.1, 269.4, 308.6
   * - ``u_gate_bank`` registers
     - 1,559
     - 479.1, 497.0, 545.7
     - 252.6, 264.5, 293.1
   * - bank SRAMs
     - 8
     - 519.6, 551.1, 573.7
     - 284.5, 305.9, 319.9
   * - all registers
     - 5,675
     - 404.7, 472.1, 545.7
     - 208.8, 254.0, 308.6
   * - spread, SRAMs included
     -
     - 169.1
     - 111.1

Two ``u_write_fifo`` wclk pins are on clk_pix too, but are not among the check's register clock pins
(``all_registers`` returns only the ``u_read_fifo`` rclk pins). At FF they arrive at 366.8 and 372.9 ps, inside
the spread. They were not read at SS.

Causes
------

Top: the tree step's setup repair swapped twelve tree buffers to SLVT
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree step's own prints show the move between the feeds and the end of the step:

.. code-block:: text

   cts: after the feeds slow: top registers mean 591.7, 576.3 to 627.9 ps; partition pins 178.2 165.3 163.6 176.6 ps
        104* |       0 |      69 |        1 |      0 |     1 |    +0.0% |   15.291 |   -25248.6 |        0.0 |    168 | u_gate_always/u_cell/ENA
       final |       0 |     156 |        1 |      0 |     1 |    +0.0% |  -63.888 |   -25312.5 |      -63.9 |     58 | u_gate_always/u_cell/ENA
   [INFO RSZ-0051] Resized 156 instances: 9 up, 0 up match, 0 down, 147 VT
   cts: after repair slow: top registers mean 558.2, 471.0 to 589.0 ps; partition pins 159.4 146.4 144.7 157.8 ps

87 cells were resized after the last iteration line, and the worst slack fell from +15.3 to -63.9 ps. In
``4_1_cts.odb`` twelve cells of the clk_pix tree are SLVT, although ``pre_cts.tcl`` and ``post_cts.tcl``
create them as ``BUFx16f_ASAP7_75t_R`` and ``BUFx4f_ASAP7_75t_R``:

- ``clk_pix_trunk_1``, the trunk's first buffer, which drives the partition feeds and every region
- ``wire4264``, ``clk_pix_trunk_8`` and ``clk_pix_trunk_9``, the trunk to the north channel
- ``clock_delay_12`` to ``clock_delay_16``, ``clock_delay_257``, ``clock_delay_263`` and ``clock_delay_269``,
  the delay buffers of the leaf and feed balance in front of ``u_gate_always/u_cell``

``6_final.odb`` has the same masters, so nothing after the tree step changed them. The capture clock of
``u_gate_always/u_cell/ENA`` shows the change (SS, placement parasitics), first as built, then with the twelve
cells restored to RVT:

.. code-block:: text

     17.4 1076.7 ^ clock_delay_12/Y (BUFx4f_ASAP7_75t_SL)
     13.0 1089.7 ^ clock_delay_13/Y (BUFx4f_ASAP7_75t_SL)
          -60.6   slack (VIOLATED)

     27.5 1147.4 ^ clock_delay_12/Y (BUFx4f_ASAP7_75t_R)
     20.1 1167.5 ^ clock_delay_13/Y (BUFx4f_ASAP7_75t_R)
           43.5   slack (MET)

Restoring the twelve cells to RVT in the tree database gives back the feed pins of the tree step's print
exactly (178.2, 165.3, 163.5 and 176.6 ps) and moves the registers of ``u_gate_always/u_cell`` from 483.8 to
615.8 ps mean. The top's registers then read 577.4 to 654.6 ps against 576.3 to 627.9 ps after the feeds: the
latest, behind ``u_gate_stream/u_cell_north``, moved by up to 27 ps in the hold repair and the second
legalization, which was not traced further.

The same setup repair was run again on the restored database. With the flow's 40 ps margin its iterations closed
at +40.2 ps and no tree cell changed. With 120 ps, which its iterations cannot reach (as t8's stopped at +15.3 ps
against 40 ps), the phase after them swapped 14 tree cells to SLVT (the four trunk cells above, the eight delay
buffers in front of ``u_gate_stream/u_cell_north`` and two of that gate's tree buffers) and left the worst slack
at -13.2 ps:

.. list-table:: tree step's setup repair on t8's restored tree database, 120 ps margin, SS
   :header-rows: 1

   * - variant
     - cells resized
     - worst slack
     - tree cells changed
     - ``u_gate_stream/u_cell_north`` registers, mean
   * - as in the flow
     - 953 (907 VT)
     - -13.2 ps
     - 14
     - 491.8 ps (630.3 before)
   * - ``-skip_crit_vt_swap``
     - 147
     - +61.7 ps
     - 0
     - 630.3 ps
   * - tree cells dont-touch
     - 939
     - +82.0 ps
     - 0
     - 630.3 ps

The cause is the repair's critical-cell Vt swap, which follows the iterations and names no cell in the log. It
takes the clock-tree cells of critical paths as well, and a faster tree buffer moves every register behind it.
With the tree cells kept from the resizer the repair ends better, not worse.

Top: the ECO round's clock-slew buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO round put five ``BUFx4f_ASAP7_75t_R`` on clk_pix pins over 60 ps of slew. The pins behind them come 35
to 57 ps after their gate's median at SS. ``u_stream_seq/eco_clkslew10404`` drives the clock pin of the
register-group gate ``u_stream_seq/_8737_``, so all 36 registers of that gate (``u_stream_seq/cmd_data``) moved
by 61.7 ps, to the top's latest arrival at SS and the block's latest at FF. Bypassing that buffer in the flat
session takes them back to 637 to 641 ps.

Partition: gated trees not balanced to each other
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

p8's tree step balances no gate against another. The builder balances each gated net on its own,
and the paths from the port end 7 to 13 buffers deep. The registers of ``u_gate_pipe`` (``u_decomp``,
``u_stress``) come at 533 ps mean and those of the three other root gates at 590 to 602 ps. Inside the groups
of ``u_gate_reg``, the deepest register-group gates come at 627 ps. p8's root gates are ``ICGx1``.

Partition: bank SRAM clock pins after the registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cts_post.tcl`` moves each bank clock pin to the leaf, within 40 um, whose registers arrive nearest the
registers' mean. Its own lines already left them late:

.. code-block:: text

   cts: u_cbank/g_bank\[0\].u_sram/u_ram/clk to clknet_leaf_18_clk_bank_regs, +38.7 ps from the mean
   cts: u_cbank/g_bank\[7\].u_sram/u_ram/clk to clknet_leaf_8_clk_bank_regs, +56.6 ps from the mean

The leaf is judged on its registers before the pin's 25 fF is added, and on their worst arrival path, which is
the falling edge (the mean late arrival of 949.9 ps that the same log prints is half a period plus the
insertion). Bank 3 was not moved. On the signed-off layout the banks come 54 ps after the bank gate's
registers.

Feeds: balanced against estimated parasitics and the view's middle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``post_cts.tcl`` feeds each partition pin at the top registers' mean less the middle of the partition view's
earliest and latest register (324.0 and 514.5 ps, middle 419.2 ps at SS), on placement parasitics and at SS
only. In the tree step this put the partitions' registers within 9 ps of the top's mean (pins at 163.6
to 178.3 ps, top mean 591.7 ps). At sign-off it no longer holds:

- The registers do not lie midway in the view's range. In the partition alone their mean (472.1 ps) sits at
  40% of the range (404.7 to 573.7 ps), 17 ps under its middle.
- The SLVT ``clk_pix_trunk_1`` moved every feed 17.5 ps earlier after the balance.
- The top's registers gain 34.6 ps from the tree step's placement parasitics to the signed-off SPEF (597.9 to
  632.5 ps mean with the twelve cells restored), while the partition's insertion comes from its extracted
  view. In the flat session the feed drivers (``stripe_clock_u_stripe0`` to ``3``) switch at 124.7 to 137.7 ps
  at SS and the partitions' registers follow 446.8 ps later in each of them.

With the twelve cells restored and the ECO buffer bypassed, the partitions' registers average 594.8 ps against
the top's 632.5 ps at SS (-37.7 ps), and 328.0 against 355.1 ps at FF (-27.1 ps). These parts were not
separated further.

Effect of the top's faults alone
--------------------------------

Flat session with the twelve cells restored and ``u_stream_seq/eco_clkslew10404`` bypassed (the bypassed pin
keeps no wire of its own):

.. list-table:: clk_pix spread, ps
   :header-rows: 1

   * - layout
     - SS
     - FF
     - earliest and latest pin at SS
   * - t8-eco as signed off
     - 230.7
     - 125.5
     - top ``u_link1`` 455.5, partition 3 bank 0 686.2
   * - tree cells restored to RVT
     - 182.2
     - 125.5
     - partition ``u_gate_pipe`` 521.5, partition 3 bank 0 703.7
   * - and the ECO buffer bypassed
     - 182.2
     - 122.5
     - as above

With the top repaired, the partition's own spread sets the figure at both corners.

Fixes
-----

Proposed, not yet run through the flow:

- Top tree step (``flow/scl_top/post_cts.tcl``): every buffer and inverter of the built trees gets the
  database's dont-touch flag before the repairs, and their masters are written to ``clock_tree_cells.txt``.
  The step fails when a repair has changed one, or when the top registers' range at SS moved by more than
  10 ps over the repairs (t8's tree would fail this on its 27 ps as well). ``post_global_route.tcl`` and the
  ECO round (``eco.tcl``) check the same cells.
- Partition feeds (``flow/common/views.tcl``, ``flow/scl_top/post_cts.tcl``): the partition's views session
  writes the registers' mean insertion beside each Liberty view (``scl_stripe_slow.insertion``), and the top
  feeds each partition pin at the top's mean less that mean. The tree step prints each partition's offset from
  the top's mean at SS and FF.
- Partition tree step (``flow/common/cts_post.tcl``): after the bank clock buffers that the step now puts
  beside each bank pin, root gates and then leaves get delay buffers until every leaf is within 10 ps of the
  arrival that 90% of the registers reach, as the top's leaf balance does. Each bank's own buffer then gets
  delay buffers in front of it until the pin's rising arrival is within 10 ps of the registers' mean.
- ECO round (``flow/common/eco_clock_slew.tcl``): each pin that a clock-slew buffer moves is reported with its
  shift at SS, and a shift of more than 10 ps stops the round.

The partition's tree step as proposed (bank clock buffers, then the balance) was run once on p8's tree
database:

.. list-table:: partition balance on p8's tree database (placement parasitics), ps
   :header-rows: 1

   * - group
     - SS before
     - SS after
     - FF before
     - FF after
   * - ``u_gate_pipe`` registers
     - 401.5 to 458.5
     - 478.3 to 512.3
     - 204.1 to 241.6
     - 245.3 to 266.0
   * - ``u_gate_always`` registers
     - 438.1 to 504.6
     - 473.2 to 511.7
     - 225.8 to 285.8
     - 242.8 to 283.1
   * - ``u_gate_reg`` registers
     - 445.7 to 497.0
     - 478.5 to 511.9
     - 238.6 to 273.9
     - 256.2 to 283.6
   * - ``u_gate_bank`` registers
     - 453.0 to 516.5
     - 478.5 to 500.5
     - 236.2 to 273.0
     - 248.8 to 264.7
   * - bank SRAMs
     - 499.8 to 559.5
     - 499.0 to 506.0
     - 271.5 to 313.9
     - 257.7 to 265.3
   * - spread
     - 158.0
     - 39.1
     - 109.8
     - 40.8

It took 666 delay buffers (2 in front of ``u_gate_pipe/u_cell``, the rest in front of leaf drivers over three
passes) besides the 8 bank clock buffers, and raised the registers' mean insertion from 451.8 to 490.0 ps at
SS. The banks end 9.0 to 16.1 ps after the registers' mean, since the loop only delays early pins. The cost was
not timed: the trial ran after p8's own repairs, and no setup or hold figure was taken.

What is open
------------

- None of the fixes has been through a full run at either level, and the skew check still fails.
- The critical-cell Vt swap was reproduced at a 120 ps margin on t8's restored tree database, not on t8's
  own state before its repair, which no database keeps.
- The partition balance costs about 670 delay buffers and 38 ps of insertion at SS, which the idle power and
  the setup and hold of the partition must absorb. Neither was measured.
- The feeds are still balanced on the top's placement parasitics. A trim of the feed delay after global
  routing, or in the ECO round on extracted parasitics, was not written.
- The check does not count the ``u_write_fifo`` wclk pins.

Third attempt: long-wire repeaters in the leaves (runs t10 and p10)
-------------------------------------------------------------------

With the tree cells kept from the resizer and the gate and leaf balance in the partition, the last whole run (top
t10 with p10 in every partition) still fails the check. The flat session of the check reads, on sign-off's
netlists and SPEF of both levels:

.. code-block:: text

   FLAT earliest u_link0/g_up_hops.u_up_hops/g_stage[1].u_stage/out_valid$_SDFF_PP0_/CLK 588.441895
   FLAT latest u_stripe3/u_regs/cb_q[6]$_DFFE_PP_/CLK 707.730286
   FLAT func SS skew clk_pix pins 25573 spread_ps 119.29
   FLAT earliest u_stripe2/u_cbank/base_store_q[75]$_DFFE_PP_/CLK 317.780365
   FLAT latest u_stripe3/u_regs/cg_q[6]$_DFFE_PP_/CLK 401.964233
   FLAT func FF skew clk_pix pins 25573 spread_ps 84.18

What was run
~~~~~~~~~~~~

- ``scripts/skew_breakdown.py`` at SS and FF on the run's clone and build folder, with the sign-off netlists
  (``layout/final.v``) and SPEF of both levels and the clone's functional SDC given on the command line. It
  gives the check's earliest and latest pins and spreads exactly.
- A flat sta session with the same set-up that prints every stage of the clock path (arrival and slew) for the
  earliest and latest pins and their neighbours, and OpenROAD sessions that read cell positions and nets from
  the partition's sign-off layout (``layout/final.odb``).
- For the trial below, the edits were made on a copy of that layout, and the breakdown and
  ``scripts/check_skew.py`` were run again on the edited netlist. Two more flat sessions at FF, before and after
  the edit, traced the one hold path that moved.

Breakdown
~~~~~~~~~

The figures are late rising arrivals with the OCV derate, as the check reads them. The partition rows cover all
four partitions. The top's channel gates are ``u_gate_always/u_cell_north`` and ``u_gate_always/u_cell_south``,
and the other three are in the strip.

.. list-table:: clk_pix arrival on t10 with p10, ps (min, mean, max)
   :header-rows: 1

   * - group
     - pins
     - SS
     - FF
   * - whole block
     - 25,573
     - 588.4, 618.2, 707.7
     - 317.8, 343.7, 402.0
   * - top registers
     - 2,839
     - 588.4, 633.1, 679.3
     - 327.7, 363.5, 392.0
   * - top, north channel
     - 432
     - 588.4, 606.5, 659.2
     - 337.7, 355.4, 381.7
   * - top, south channel
     - 290
     - 624.7, 641.5, 679.3
     - 327.7, 340.4, 361.6
   * - top, strip ``u_gate_always/u_cell``
     - 209
     - 626.5, 634.0, 669.6
     - 363.8, 369.2, 392.0
   * - top, strip ``u_gate_cfg/u_cell``
     - 223
     - 630.3, 636.8, 645.9
     - 358.9, 362.5, 368.7
   * - top, strip ``u_gate_stream/u_cell``
     - 1,685
     - 622.0, 637.9, 671.1
     - 355.7, 369.1, 389.9
   * - top staging SRAMs (``u_read_fifo`` rclk)
     - 2
     - 658.3, 662.2, 666.1
     - 377.1, 377.6, 378.1
   * - partition registers
     - 22,700
     - 589.2, 616.3, 707.7
     - 317.8, 341.3, 402.0
   * - partition, ``u_gate_pipe`` (6,796 on the root tree)
     - 6,988
     - 589.5, 612.2, 658.2
     - 322.9, 340.9, 372.0
   * - partition, ``u_gate_always`` (3,696 behind group gates)
     - 4,180
     - 591.9, 621.1, 675.5
     - 324.8, 344.1, 380.0
   * - partition, ``u_gate_reg`` (all behind group gates)
     - 5,296
     - 596.6, 619.1, 707.7
     - 331.0, 346.1, 402.0
   * - partition, ``u_gate_bank`` (4,848 behind group gates)
     - 6,236
     - 589.2, 615.4, 649.1
     - 317.8, 335.7, 364.3
   * - partition bank SRAMs
     - 32
     - 613.5, 629.2, 644.6
     - 336.5, 346.1, 358.8
   * - partition registers behind long-wire repeaters
     - 128
     - 631.0, 651.7, 707.7
     - 358.1, 370.0, 402.0
   * - top registers behind long-wire repeaters
     - 57
     - 616.7, 647.2, 679.3
     - 340.4, 368.8, 392.0

Read by level, at SS:

- Each partition spreads over 105.1 ps by itself (partition 3 from 602.6 to 707.7 ps), so the partition alone
  misses the limit. Its latest pins are four registers of ``u_regs`` in every partition, and the next latest,
  the 38 registers of the group gate ``u_ctrl/_1567_``, end at 675.5 ps.
- Partition against partition, the register means lie between 610.4 and 623.8 ps. That is the 13.3 ps between
  the feed drivers (``clock_delay_301`` at 153.0 ps for partition 2, ``clock_delay_302`` at 166.3 ps for
  partition 3). Partitions 1 and 2 come first at both corners.
- Partition against top, the partitions' registers average 616.3 ps and the top's 633.1 ps, 16.8 ps apart
  (22.2 ps at FF). On placement parasitics the tree step's print put every partition within 9.2 ps of the top's
  mean, and the top's registers from 573.6 to 649.4 ps.
- In the top the two channels do not track between corners. The north channel's registers average 606.5 ps at
  SS and 355.4 ps at FF, the south channel's 641.5 and 340.4 ps.

The earliest and latest pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latest pins at both corners are ``u_regs/cb_q[6]``, ``cb_q[11]``, ``cg_q[6]`` and ``cg_q[11]``. The
group gate ``u_regs/_2918_`` sits at y = 81 um and clocks the twelve ``cb_q`` registers. Ten of them lie 34 to
42 um south of it and ``cb_q[6]`` and ``cb_q[11]`` 40 um north. The builder placed both leaf buffers of the
gate's tree on the south side, at y = 60 to 65 um. The long-wire repair of the tree step
(``repair_clock_nets`` to ``SCL_CLOCK_WIRE_MAX``, 50 um) then carried the 57 um wire from the leaf back north
through two repeaters, and the leaf balance put ``clock_delay_292`` in front of that leaf's driver for its three
near registers, which delayed the far pair as well. The path at SS in partition 3 (arrival and slew, ps):

.. code-block:: text

   u_stripe3/clkbuf_0_u_regs/_1748_/Y         BUFx16f_ASAP7_75t_R   573.0  14.3
   u_stripe3/clock_delay_292/Y                BUFx4f_ASAP7_75t_R    602.5  14.4
   u_stripe3/clkbuf_1_1__f_u_regs/_1748_/Y    BUFx16f_ASAP7_75t_R   631.4  15.6
   u_stripe3/u_regs/cb_q[7]$_DFFE_PP_/CLK     SDFHx1_ASAP7_75t_R    635.1  18.7
   u_stripe3/max_length2865/Y                 BUFx3_ASAP7_75t_SL    663.8  52.5
   u_stripe3/wire2864/Y                       BUFx3_ASAP7_75t_SL    703.9  32.0
   u_stripe3/u_regs/cb_q[6]$_DFFE_PP_/CLK     SDFHx1_ASAP7_75t_R    707.7  33.4

``cg_q[6]`` (704.2 ps, behind ``max_length2860`` and ``wire2859``) and ``cg_q[11]`` (687.5 ps, behind
``max_length2862`` and ``wire2861``) hang the same way on the two leaves of ``u_regs/_2919_``, whose drivers the
balance delayed with ``clock_delay_295`` and ``clock_delay_294``. In p10 the repair put 18 repeaters on 15
clock nets (``[INFO RSZ-0048] Inserted 18 buffers in 15 nets.``), all of them SLVT, because the repair does not
use the tree's buffer list. The top's latest pins have the same form:
``u_link1/g_down_hops.u_down_hops/g_stage[0].u_stage/credit_out`` at 679.3 ps behind ``max_length3683`` and
``wire3682`` at SS, and ``u_rst_pix/u_sync/stage_q[0]`` and ``u_port_tx0/credits_q[2]`` at 392.0 ps behind
``wire3658`` and ``max_length3657`` at FF.

The earliest pins are the low edge of the balanced trees. Both balance steps raise an early leaf to within half a
buffer (top) or 10 ps (partition) of their target and no further, so every level ends with a floor of pins just
below its bulk. At SS the top's earliest, ``u_link0/g_up_hops.u_up_hops/g_stage[1].u_stage/out_valid``
(588.4 ps), hangs on the root tree of ``u_gate_always/u_cell_north`` behind the eight delay buffers
``clock_delay_91`` to ``clock_delay_98``, and the partitions' earliest, ``u_cbank/capture_data[2]`` in
partition 2, comes 0.8 ps later. The north trunk reaches its gate through five SLVT long-wire repeaters
(``wire3652`` to ``wire3645``) at 250.0 ps, and the south gate sits behind eleven RVT delay buffers at 366.4 ps.
The two paths scale differently between corners, so the channels swap places at FF. There the earliest pin is
``u_cbank/base_store_q[75]`` of partition 2 (317.8 ps), behind the group gate ``u_cbank/_16440_``, in one of the
two partitions that are fed first.

Cause
~~~~~

The block's latest pins at both corners are far registers that the long-wire repair hung on a leaf, through two
SLVT repeaters that come after the leaf driver. Both balance steps only delay early leaves, so such a branch is
never pulled in, and the leaf balance even delays it again when the leaf's own registers are early. In p10 the
four ``u_regs`` registers come 52 to 73 ps after the other registers of their leaves. Without that excess the
spread at SS is the top's own (588.4 to 679.3 ps), whose latest pin is again a long-wire branch, and at FF the
latest pin is the top's branch of ``u_rst_pix`` at 392.0 ps.

Trial
~~~~~

On a copy of the partition's sign-off layout each of the three first repeaters (``max_length2865``,
``max_length2860`` and ``max_length2862``) was fed from the net in front of the delay buffer of its leaf
(``clknet_0_u_regs/_1748_`` and ``clknet_0_u_regs/_1749_``). No cell was added, moved or resized. Each repeater
stands 0.4 to 2.6 um from that delay buffer, so the new net is the routed net of the gate tree's root buffer with
a short link to the repeater, estimated at the setRC figures for M2 (46.2 ohm and 0.185 fF per um) and two V1
cuts. Every other net keeps sign-off's extracted parasitics, and the old pin of each repeater stays as a node of
its leaf's routed wire. The netlist differs from sign-off's in the three ``A`` connections only.

A first variant fed the far repeater (``wire2864`` and the two others) from the input of the leaf driver and
removed the first repeater, with the removed net's routed wire joined to the delay buffer's output. The leaf's
delay buffer (``BUFx4f``) then drove 30 um more wire, and the leaf's near registers moved later by 25 to 43 ps
at SS.

.. list-table:: t10 with p10, flat session of the check
   :header-rows: 1

   * - partition layout
     - spread at SS
     - spread at FF
     - latest pin at SS
     - setup, SS
     - hold, SS
     - hold, FF
   * - p10 as signed off
     - 119.3 ps
     - 84.2 ps
     - partition 3 ``u_regs/cb_q[6]``, 707.7 ps
     - +1.72 ps
     - +1.47 ps
     - +1.09 ps
   * - far repeater fed ahead of the leaf driver, first repeater removed
     - 93.2 ps
     - 74.2 ps
     - partition 3 ``u_regs/cg_q[6]``, 681.6 ps
     - +1.72 ps
     - +1.47 ps
     - +1.09 ps
   * - first repeater fed ahead of the leaf's delay buffer
     - 90.9 ps
     - 74.2 ps
     - top ``u_link1/.../credit_out``, 679.3 ps
     - +1.72 ps
     - +1.47 ps
     - -0.08 ps

Setup at FF stays at +242.97 ps in all three. With the second variant the four registers come at 635.1 to
652.9 ps at SS (362.7 to 375.5 ps at FF) in partition 3, against 636.4 to 642.6 ps for the near registers of
their leaves, which moved later by 1.3 to 4.7 ps. The check itself, on the second variant:

.. code-block:: text

   skew: SS latest u_link1/g_down_hops.u_down_hops/g_stage[0].u_stage/credit_out$_SDFF_PP0_/CLK 679.301758
   skew: SS clk_pix arrival spread 90.9 ps over 25573 register clock pins
   skew: FF latest u_rst_pix/u_sync/stage_q[0]$_SDFF_PP0_/CLK 392.023041
   skew: FF clk_pix arrival spread 74.2 ps over 25573 register clock pins
   CHECK skew PASS 90.9 100.0

The hold miss at FF is on the scan input path from ``scan_in[34]`` to ``u_port_tx2/sd_data[15]`` in the top,
which the trial did not touch. The port's input delay counts from the clk_pix register pin nearest the clock's
mean arrival (``at_mean_arrival`` in the SDC). The earlier ``u_regs`` registers moved that mean, the reference
changed from ``u_stripe0/u_cbank/forward_data_q[44]`` to ``u_stripe3/u_port_rx/buffer_q[192]``, and the
path's launch clock moved from 295.61 to 293.25 ps (the flat session at FF, before and after):

.. code-block:: text

   before   295.61  295.61   clock network delay (propagated)
                      2.29   slack (MET)
   after    293.25  293.25   clock network delay (propagated)
                     -0.08   slack (VIOLATED)

A hold cell on that path, which the top's hold repair would place, was not tried.

Proposed fix
~~~~~~~~~~~~

The partition's tree step (``flow/common/cts_post.tcl``) records the repeaters that its long-wire repair
inserts. Before the leaf passes, each one whose input net is a leaf driven by a buffer is fed from that
buffer's input net, beside which the repair placed it, and the leaf passes then balance the far branch as a
leaf of its own. A leaf driven by a clock gate keeps its repeater, which must stay behind the gate. The top's
tree step (``flow/scl_top/post_cts.tcl``) would take the same lines for its own branches, such as the one of
``u_link1``. Its leaf passes would then have to delay that branch, which sits behind five delay buffers of the
south channel's leaf.

What was not run
~~~~~~~~~~~~~~~~

- The edit was not made by a tree step, and neither level was routed again. A routed ECO of the first variant
  on the partition copy (global routes for the six changed nets, then the detailed router) was stopped, because
  the router began its first pass over the whole partition again (10% in 3 minutes on three threads). The
  trial's figures rest on sign-off's extraction with three short links estimated, and no DRC was run.
- The top's branches were not trialled, and the shift mode, slew, capacitance and idle power were not
  measured. The trial adds no cell.
- On p10's placement the tree step would balance the moved branches itself, and its figures may differ from the
  trial's, which kept p10's delay buffers as they are.
- The partitions still come 16.8 ps (SS) and 22.2 ps (FF) before the top's mean, and the top alone spreads over
  90.9 ps at SS. The next attempt at either would start from the feeds' balance on extracted parasitics.

Fourth attempt: repeaters fed ahead of the leaf driver in the tree step
-----------------------------------------------------------------------

The release layouts (top t11 with p11 in every partition) still fail the check at 125.4 ps at SS. The earliest
pin is ``u_stress/g_emitter[1].s3_sum_q[16]`` of partition 0 at 568.2 ps and the latest is
``u_regs/cb_q[6]`` of partition 2 at 693.6 ps, the same register that the long-wire repair hung behind two
repeaters in p10. We put the proposed fix into the partition's tree step and ran that step again on p11's
placement, with and without the fix.

The fix
~~~~~~~

The tree step now records the cells that ``repair_clock_nets`` adds. Right after the repair's detailed
placement, each repeater whose input net carries register clock pins and is driven by a buffer is connected to
that buffer's input net instead. A repeater on a net driven by a clock gate, an inverter, a port or another
repeater stays where it is, and so does one on a net without register pins. The macro pins, the leaf drive and
the balance then run on the new nets, so the far branch becomes a leaf of its own. The step prints each move,
as in these lines of p11-feed:

.. code-block:: text

   [INFO RSZ-0048] Inserted 18 buffers in 15 nets.
   cts: max_length2865 from clknet_1_1__leaf_u_regs\/_1748_ to clknet_0_u_regs\/_1748_, ahead of clkbuf_1_1__f_u_regs\/_1748_, 2.2 um from it
   cts: wire2868 from clknet_4_12__leaf_clk_always_regs to clknet_3_6_0_clk_always_regs, ahead of clkbuf_4_12__f_clk_always_regs, 29.9 um from it
   cts: 9 of 18 long-wire repeaters fed ahead of their leaf driver

Three of the nine are the first repeaters of the ``u_regs`` chains (``max_length2860``, ``max_length2862`` and
``max_length2865``), 0.4 to 2.2 um from their leaf driver. The other six are lone repeaters (``wire2856``,
``wire2857``, ``wire2863``, ``wire2868``, ``wire2870`` and ``wire2871``), which the repair placed 9.8 to 29.9 um
from the leaf driver, so the net in front of that driver gets up to about 30 um of new wire. Of the nine
repeaters that stay, three are the second repeater of a chain, ``wire2854`` sits on the clk_pix port net, and
five are on nets without register pins (``wire2855``, ``u_regs/wire2858``, ``wire2866``, ``wire2867`` and
``wire2869``).

What was run
~~~~~~~~~~~~

- The ORFS tree stage (``do-4_1_cts``) on copies of p11's ``3_place.odb`` and ``3_place.sdc``, in a work
  folder of its own, with the release run's settings and technology set-up (``OR_SEED=7``, setup margin 65 ps)
  on three threads (the release run used four). Run p11-cts used the tree step as committed and run p11-feed
  the fixed one, given as ``POST_CTS_TCL`` on the command line. p11-cts wrote a database byte for byte equal
  to p11's ``4_1_cts.odb`` (SHA-1 ``c3ad71b8...``) and printed the same tree lines. Each stage took about
  9 minutes.
- OpenROAD sessions on each ``4_1_cts.odb`` with the stage's written SDC (``4_cts.sdc``), propagated clocks and
  placement parasitics, one corner a session. The arrivals are late rising arrivals with the SDC's 5% derate,
  over all 5,683 clk_pix clock pins of the partition (5,675 registers and 8 bank SRAMs). They compare the two
  runs and do not match the step's own prints. In p11-cts the session gives a register mean of 469.1 ps at SS
  (446.8 ps without the derate), and the step's macro pass gives 433.9 ps. The remaining difference was not
  traced.

Results
~~~~~~~

.. list-table:: Tree step on p11's placement, partition alone, placement parasitics
   :header-rows: 1

   * - figure
     - p11-cts (as released)
     - p11-feed
   * - clk_pix spread at SS
     - 71.4 ps
     - 40.9 ps
   * - earliest pin at SS
     - ``u_ctrl/underrun_row_q[11]``, 456.4 ps
     - ``u_pixel_in/tag_cell[1]``, 454.6 ps
   * - latest pin at SS
     - ``u_regs/cb_q[6]``, 527.8 ps
     - ``bank_en_q``, 495.4 ps
   * - 1% to 99% of the pins at SS
     - 457.7 to 484.6 ps
     - 457.6 to 484.0 ps
   * - clk_pix spread at FF
     - 47.4 ps
     - 34.0 ps
   * - ``u_regs`` ``cb_q[6]``, ``cb_q[11]``, ``cg_q[6]``, ``cg_q[11]`` at SS
     - 527.8, 527.8, 519.9, 519.9 ps
     - 471.8, 471.7, 466.0, 466.7 ps
   * - the same at FF
     - 287.9, 287.8, 284.3, 284.4 ps
     - 258.8, 258.8, 257.0, 257.2 ps
   * - setup WNS, SS / FF
     - +19.64 / +271.43 ps
     - +19.53 / +278.60 ps
   * - hold WNS, SS / FF
     - +13.81 / -0.64 ps
     - +12.30 / -0.64 ps
   * - worst clock pin slew at SS
     - 44.2 ps
     - 44.2 ps
   * - repeaters fed ahead of the leaf driver
     - 0
     - 9 of 18
   * - delay buffers of the balance
     - 359
     - 362
   * - hold cells of the mend (after 979 repair buffers)
     - 337
     - 339

The four ``u_regs`` registers now come 4.3 to 11.0 ps before the near registers of their former leaves
(474.9 to 477.0 ps), where they came 45.7 to 52.4 ps after them. The leaf balance puts its delay buffer in
front of the near leaf alone, and the far branch hangs on the net of the gate tree's root buffer (SS, arrival
and slew in ps):

.. code-block:: text

   p11-cts   clkbuf_0_u_regs/_1748_         BUFx16f_ASAP7_75t_R   414.3  14.9
             clock_delay_283                BUFx4f_ASAP7_75t_R    443.6  14.4
             clkbuf_1_1__f_u_regs/_1748_    BUFx16f_ASAP7_75t_R   472.7  15.3
             max_length2865                 BUFx3_ASAP7_75t_SL    497.1  24.5
             wire2864                       BUFx3_ASAP7_75t_SL    524.6  25.3
             u_regs/cb_q[6]$_DFFE_PP_/CLK                         527.8  26.6
   p11-feed  clkbuf_0_u_regs/_1748_         BUFx16f_ASAP7_75t_R   414.6  15.7
             max_length2865                 BUFx3_ASAP7_75t_SL    441.1  24.5
             wire2864                       BUFx3_ASAP7_75t_SL    468.6  25.3
             u_regs/cb_q[6]$_DFFE_PP_/CLK                         471.8  26.6

The bulk of the tree does not move, and neither does the earliest pin at FF (``u_cbank/base_store_q[135]``,
240.5 ps in both runs). Setup at SS is set by ``u_gate_always/u_cell/SE`` in both runs, and hold at FF by the
bank write-data pin ``u_cbank/g_bank[1].u_sram/u_ram/wd_in[51]``, which the bounded hold repair of the tree
step leaves in both. Hold at SS moved to ``u_port_rx/write_ptr_q[3]``. The clock pin with the worst slew
(``u_decomp/r9_residue_q[22]``) and the worst pin of the tree (63.0 ps at the clock input of the group gate
``u_cbank/_16438_``) are the same in both runs.

The new latest pins
~~~~~~~~~~~~~~~~~~~

The latest pins of p11-feed are the seven registers behind ``wire2869`` (``bank_en_q``,
``u_pixel_in/tag_row[0]``, ``tag_row[3]`` to ``tag_row[5]``, ``u_ctrl/pending_q`` and ``u_ctrl/launched_q``), at
495.3 to 495.4 ps, up from 488.5 to 488.7 ps in p11-cts. The repair put every sink of the leaf
``clknet_4_13__leaf_clk_always_regs`` behind that repeater, so the net carries no register pin and the repeater
stays. Its sibling ``wire2868`` was fed from
``clknet_3_6_0_clk_always_regs``, the net in front of both leaf drivers, 29.9 um away. The added wire raised the
slew at the input of ``clkbuf_4_13__f_clk_always_regs`` from 14.5 to 22.2 ps and delayed its output from 459.9
to 466.6 ps. The next latest pins are the 53 registers behind ``wire2866`` (up to 492.8 ps at
``u_cbank/half_q[7]``), on a net that drives leaf buffers alone, and they are the same in both runs.

What was not run
~~~~~~~~~~~~~~~~

- Neither run was routed or extracted, and neither went through sign-off or the check. The flat spread with
  the top was not measured, and the figures above are the partition's alone on placement parasitics.
- The top's tree step was not changed, and the top's own long-wire branches were not looked at on t11.
- A variant that feeds only the repeaters beside their leaf driver, or that moves a lone repeater next to it,
  was not tried. Feeding only those beside the driver would leave the branches behind ``wire2856``,
  ``wire2857`` and ``wire2863``, which reach 504.7, 503.4 and 506.0 ps in p11-cts.
- Slew at TT, the shift mode and the idle power were not measured. The fix adds three delay buffers and two
  hold cells to the partition.

Proposed change
~~~~~~~~~~~~~~~

The change of run p11-feed against the tree step of the release, as a patch of ``flow/common/cts_post.tcl``. It
is not in the flow, because no layout with it has been routed and signed off:

.. code-block:: diff

   --- a/flow/common/cts_post.tcl
   +++ b/flow/common/cts_post.tcl
   @@ -4,8 +4,60 @@
    # SCL_CLOCK_WIRE_MAX um is buffered. This runs before the macro clock pins are joined again: after those odb
    # edits the resizer stopped with EST-0104.
    if {[info exists ::env(SCL_CLOCK_WIRE_MAX)]} {
   +  set block [ord::get_db_block]
   +  set placed {}
   +  foreach inst [$block getInsts] {
   +    dict set placed [$inst getName] 1
   +  }
      repair_clock_nets -max_wire_length $::env(SCL_CLOCK_WIRE_MAX)
      detailed_placement
   +
   +  # REPEATERS AHEAD OF THE LEAF DRIVER
   +  # The repair carries a leaf's far registers through repeaters behind the leaf driver, and the leaf balance
   +  # below only delays early leaves, so such a branch came 52 to 73 ps after its leaf's near registers (run p10,
   +  # u_regs). Each repeater on a leaf driven by a buffer is fed from that buffer's input net instead, and the
   +  # balance then sees the far branch as a leaf of its own. A leaf driven by a clock gate keeps its repeater, which
   +  # must stay behind the gate. The first repeater of a chain stands beside the leaf driver, but a lone one can
   +  # stand 30 um away, and on p11's placement the wire that it added to the net in front delayed that net's other
   +  # branches by up to 7 ps.
   +  set repeaters {}
   +  foreach inst [$block getInsts] {
   +    if {![dict exists $placed [$inst getName]]} {
   +      dict set repeaters [$inst getName] $inst
   +    }
   +  }
   +  set fed 0
   +  dict for {name repeater} $repeaters {
   +    set input [$repeater findITerm A]
   +    set leaf [$input getNet]
   +    set driver ""
   +    set registers 0
   +    foreach iterm [$leaf getITerms] {
   +      set inst [$iterm getInst]
   +      if {[$iterm isOutputSignal]} {
   +        set driver $inst
   +      } elseif {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
   +        incr registers
   +      }
   +    }
   +    if {$driver eq "" || !$registers || [dict exists $repeaters [$driver getName]] ||
   +        ![regexp {^BUF} [[$driver getMaster] getName]]} {
   +      continue
   +    }
   +    set feed [[$driver findITerm A] getNet]
   +    if {$feed eq "NULL"} {
   +      continue
   +    }
   +    $input disconnect
   +    $input connect $feed
   +    incr fed
   +    lassign [$repeater getLocation] repeater_x repeater_y
   +    lassign [$driver getLocation] driver_x driver_y
   +    set distance [expr {abs($repeater_x - $driver_x) + abs($repeater_y - $driver_y)}]
   +    puts [format "cts: %s from %s to %s, ahead of %s, %.1f um from it" $name [$leaf getName] [$feed getName] \
   +      [$driver getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
   +  }
   +  puts "cts: $fed of [dict size $repeaters] long-wire repeaters fed ahead of their leaf driver"
      estimate_parasitics -placement
    }
    
