Hold repair at global route
===========================

The partition scl_stripe (29,459 synthesized cells, 8 SRAMs fakeram7_128x64, 5,675 scan flops SDFHx1 in 8
chains) repairs hold in two steps. After the tree, the resizer's repair is bounded at 3% buffers and every
endpoint still under 0 ps gets a hold cell (``flow/common/hold_mend.tcl``). At global route the partition's hook
puts a BUFx2 in front of the pin of every endpoint under the 30 ps hold margin whose setup slack is at least
40 ps, in passes (``flow/scl_stripe/pre_global_route.tcl``). On the release run (e159298) that took 1,316 cells
after the tree and 7,566 at global route, and setup at global route fell to -15.1 ps::

    hold: global-route mend pass 0: 5757 endpoints under 30 ps (worst -26.5), 5757 delayed, 0 left for their setup slack
    hold: global-route mend pass 5: 5 endpoints under 30 ps (worst 20.6), 0 delayed, 5 left for their setup slack
    hold: 7566 hold cells in front of endpoints at global route

What was run
------------

We worked on copies of the release run's ``4_cts.odb`` and ``5_1_grt.odb`` in OpenROAD sessions started through
ORFS ``make run``, three threads, with the technology set-up's RC, margins and cell lists, and the functional
SDC with scan_en free, so that shift paths into SI are timed as in the flow.

- The global-route stage from ``4_cts.odb`` up to the hold cells: pin access, global route, the design repair
  and the setup repair, as the stage runs them. It reproduced the stage (273,037 um of wire, 28 buffers and
  7 resized cells in the design repair, 43 resized and 3 cloned in the setup repair). This database is the
  base of the figures below.
- Every endpoint under 30 ps at SS or FF on the base, with its worst path in ``full_clock`` format at each
  corner, split into launch and capture clock arrival, reconvergence credit, data delay and hold time.
- The resizer's repair on the base, with only the hold cells usable:
  ``repair_timing -hold -hold_margin 30 -max_buffer_percent 20 -verbose``.
- p10's ``5_1_grt.odb`` under the same global-route estimate, against the hold slack of each endpoint in p10's
  sign-off (``timing/func`` and ``timing/shift``, the lower of the two modes).
- Two changes of the hold-cell passes on the base, each measured after its last incremental global route.

Endpoints under the margin
--------------------------

On the base, 5,758 endpoints are under 30 ps, 5,757 of them at FF. Only 116 violate hold (7 at SS). The worst
is ``u_ctrl/reg_write_offset[0]`` at -26.5 ps at FF, where the capture register sits 58.8 ps later on the clock
than its launch register, net of the reconvergence credit.

.. list-table:: Endpoints under 30 ps on the base (worst corner, ps; medians of slack, skew, data delay and hold time)
   :header-rows: 1

   * - class
     - endpoints
     - FF only
     - SS and FF
     - under 0
     - worst
     - slack
     - skew
     - data
     - hold time
   * - scan SI fed by a neighbour's QN
     - 3,815
     - 3,792
     - 23
     - 6
     - -17.1
     - 24.3
     - 0.9
     - 39.3
     - 4.8
   * - functional D
     - 1,320
     - 1,199
     - 121
     - 42
     - -26.5
     - 16.8
     - 19.6
     - 43.4
     - 0.8
   * - SRAM input
     - 566
     - 566
     - 0
     - 66
     - -12.4
     - 7.8
     - 39.7
     - 106.0
     - 50.0
   * - scan SI through other cells
     - 42
     - 39
     - 3
     - 1
     - -6.1
     - 27.3
     - 6.3
     - 48.9
     - 6.7
   * - scan enable SE
     - 15
     - 11
     - 3
     - 1
     - -11.7
     - 23.9
     - 43.1
     - 71.4
     - 1.8

One SE pin is under 30 ps at SS alone. Skew is the capture clock arrival less the launch clock arrival and the
reconvergence credit, with the 0.95 and 1.05 derates. Every violation is caused by skew: with zero skew each of
the 116 would pass. The other 5,642 endpoints meet hold and are under the margin alone. The count follows the
margin closely:

.. list-table:: Endpoints under a hold slack on the base
   :header-rows: 1

   * - slack under
     - 0 ps
     - 10 ps
     - 20 ps
     - 30 ps
   * - endpoints
     - 116
     - 681
     - 2,057
     - 5,758

A hop from one register to the next on the same leaf has a QN to SI path of about 40 ps at FF against 4.8 ps
of hold time and 8 ps of uncertainty, so it lands at 20 to 30 ps by itself. 2,092 endpoints have their launch
and capture registers on one leaf net. None of them violates, and their worst slack is 11.0 ps at FF and
28.1 ps at SS.

Count and setup cost
--------------------

The endpoints do not share nets. The 5,758 endpoints have 5,069 distinct drivers, and only 660 drivers feed
more than one of them (1,349 endpoints), mostly a QN that feeds both the next SI and a D pin. A cell at the
driver side of a shared net would save at most 689 cells, so we did not try it.

The hold cells cost setup because the guard reads the pin's setup slack before the cell and leaves out the
cell's own delay. ``u_cbank/g_bank[3].u_sram/u_ram/addr_in[0]`` had 10.8 ps of hold at FF and 101.8 ps of
setup on the base. Its cell sits at the far end of a 27 fF wire and adds 87.6 ps at SS, which leaves the pin at
-15.1 ps of setup and +75.8 ps of hold at FF.

The resizer's repair
--------------------

The repair did not stall. Its WNS and TNS columns count only slack under zero. Within 40 iterations it took the
worst from -26.5 to -5.2 ps, and by iteration 140 it had taken TNS from -569.7 to -19.1 ps. After that both
columns stayed unchanged while it gave the 5,642 endpoints between 0 and 30 ps one buffer each::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -26.488 | -569.716 | u_ctrl/reg_write_offset[0]$_DFFE_PP_/D
           40 |       0 |     101 |            0 |    +0.1% |  -5.225 | -161.612 | u_ctrl/reg_write_offset[0]$_DFFE_PP_/D
         1200 |       0 |    1267 |            0 |    +2.4% |  -5.225 | -19.136 | u_ctrl/reg_write_offset[0]$_DFFE_PP_/D

The run was stopped after six minutes at iteration 1,200, with 2,514 buffers added. The Buffers column drops back
at iteration 480 (1,247 to 10), as it does in p9's logs, so it counts one pass. With about one buffer per endpoint, the 3% bound (979 buffers) after the tree and the buffer limit
in p10 were bound to stop it (RSZ-0060). The same holds for the tree step of the release run, where WNS stayed
at -15.5 ps on ``u_cbank/g_bank[1].u_sram/u_ram/wd_in[37]`` while TNS went from -8,606 to -2,110 ps.

The 898 buffers counted for p9 were only the last pass of each repair, because RSZ-0032 reports only that
pass. In p9's logs the detailed placement after the tree's hold repair counts 40,187 cells against 31,182
before it (9,005 added, and the setup repair inserted none), and 40,649 against 40,202 at global route (447).
p9 therefore used about 9,450 hold buffers, more than the release run's 8,882. Its tree repair had taken the
worst endpoint to 11.4 ps, which is why only 458 endpoints were left under 30 ps at global route. Global-route
wires did not add that slack, as the tree step's comment assumes.

Estimate against sign-off
-------------------------

On p10 we compared each endpoint's hold slack under the global-route estimate with its sign-off slack. The
endpoints are those under 60 ps at FF in the estimate.

.. list-table:: p10 sign-off less global-route estimate (ps)
   :header-rows: 1

   * - endpoints
     - count
     - worst at FF
     - 1st percentile at FF
     - worst at SS
   * - launch and capture on one leaf
     - 3,362
     - -6.5
     - -3.6
     - -13.5
   * - launch and capture on different leaves
     - 5,798
     - -17.7
     - -7.6
     - -30.1

At SS the endpoints on one leaf keep at least 28 ps of estimated slack on the base, so an error of 13.5 ps
leaves them passing. The 30 ps margin stays for every endpoint whose clocks diverge above the leaf.

Alternatives
------------

Both were run on the base with the global-route estimate, each cell pass between incremental global routes.

- Undo for setup. After each pass, a cell whose endpoint had met hold and whose setup slack is now under
  the 40 ps guard is taken out again, and that endpoint is left alone from then on.
- Leaf margin. The undo, plus a 10 ps margin in place of 30 ps for endpoints whose launch and capture
  registers hang on one leaf net.

.. list-table:: Hold cells at global route on the base (ps)
   :header-rows: 1

   * - mend
     - cells
     - worst hold SS
     - worst hold FF
     - worst setup SS
   * - none (base)
     - 0
     - -19.7
     - -26.5
     - +50.3
   * - the flow's mend (release run's ``5_1_grt.odb``)
     - 7,566
     - +33.5
     - +20.6
     - -15.1
   * - undo for setup
     - 7,618
     - +38.3
     - +2.2
     - +35.0
   * - leaf margin 10 ps and undo
     - 5,467
     - +28.0
     - +3.3
     - +39.1

Proposed change
---------------

With the leaf margin and the undo, the base takes 5,467 cells in place of 7,566, 28% fewer, and keeps
39.1 ps of setup in place of -15.1 ps. No endpoint violates hold at either corner. The flow's mend stopped at
20.6 ps, and the 3.3 ps left at FF is on ``u_cbank/g_bank[6].u_sram/u_ram/addr_in[5]``, one of 48 endpoints
kept under 30 ps for their setup slack. p10's sign-off read SRAM pins up to 9.7 ps under the estimate at FF, so
such a pin can still miss hold at sign-off. A cell there would have taken its setup under the 40 ps guard.
The undo trial ran without the list of endpoints kept out, so 42 cells went in and out again at each pass.
The run with the leaf margin has that list.

We propose both for the partition's global-route hook, with the leaf margin at 10 ps, as a change to
``grt_hold_mend`` in ``flow/scl_stripe/pre_global_route.tcl``. The hook itself was not run. Its logic is the
trial's, which found the launch register's clock net through the startpoint's cell. The tree step keeps its
mend to 0 ps. The fifth-pass record and row 62 of the design review now give p9's count as about 9,450.

Not run
-------

- No make target of the flow was run. The global-route stage was repeated only up to its hold cells, by our
  own script. No detailed route or sign-off was run on the alternatives, and their figures are global-route
  estimates on the base.
- The resizer's repair was stopped after 1,200 iterations, so its final count and slacks are not known.
- The driver-side cell for shared nets was not tried, because at most 689 cells could be saved.
- The estimate against sign-off rests on p10 alone. The bank pins use the typical-only SRAM model at both
  corners, so their hold figures are estimates.

Margins by class (run p12)
--------------------------

On release 1.0's partition (p12) we compared every endpoint's hold slack under the global-route estimate with
its sign-off slack, split by pin kind and by whether launch and capture hang on one leaf net, at SS and FF and
in both modes. The endpoints are the 9,306 under 60 ps at SS or FF in the estimate. A negative change is slack
lost at sign-off.

The estimate is the stage as it ran: ``5_1_grt.odb`` with its stored global route, the technology set-up's RC,
the stage's ``5_1_grt.sdc`` with scan_en free, and the stock Liberty. It gives the stage's last mend line
(+20.57 ps at FF). Sign-off is read from its ``layout/final.odb`` and each corner's SPEF with the mode's SDC,
one corner and mode a session, and matches sign-off's own tables at all 12,027 hold endpoints to 0.001 ps.
Hold is the same in both modes to 0.01 ps, apart from 23 SI pins behind lockup latches outside the window, so
the table gives the lower of the two. SE pins are not timed at sign-off, where scan_en is held in both modes.

.. list-table:: p12 sign-off less the global-route estimate, ps (worst, 1st percentile, median)
   :header-rows: 1

   * - class
     - endpoints
     - SS
     - FF
   * - scan SI hop, one leaf
     - 3,228
     - -17.1, -7.8, -2.5
     - -9.1, -3.7, -1.1
   * - scan SI hop, different leaves
     - 2,389
     - -32.2, -11.8, -2.3
     - -15.0, -5.9, -0.9
   * - other scan SI (from ``scan_in``)
     - 8
     - -33.0, -33.0, -5.2
     - -14.2, -14.2, +0.7
   * - functional D, one leaf
     - 242
     - -20.3, -11.1, -3.5
     - -9.4, -3.5, -1.2
   * - functional D, different leaves
     - 2,568
     - -46.5, -21.4, -3.3
     - -22.1, -11.0, -1.4
   * - functional D, from a port
     - 76
     - -28.5, -28.5, -0.4
     - -11.0, -11.0, +3.0
   * - SRAM input
     - 576
     - -28.8, -20.7, -0.1
     - -15.1, -9.9, +2.4

p10 had read -6.5 and -17.7 ps at FF on one leaf and on different leaves, and -13.5 and -30.1 ps at SS. The
largest changes are on a few endpoints that lead at both corners (``u_decomp/r2_color_q[29]`` and ``[17]``,
``u_ctrl/reg_write_data[8]``, ``u_pixel_in/sof_q``, ``always_en_q``). On the worst path the estimate puts
8.4 fF on a QN net that extraction gives 4.9 fF, so the launch clock and the data arrive 36.9 and 36.3 ps
earlier at sign-off while the capture clock gains 29.3 ps. The large changes at SS fall on endpoints with about
100 ps of estimated slack, and no p12 endpoint is under 33.5 ps at SS in the estimate.

In the flat session (t12 with p12 in every partition) every endpoint fed from inside the partition reads the
same hold slack as the partition alone, to 0.001 ps. Only the pins fed from the partition's ports lose, by up to
8.1 ps at SS and 1.9 ps at FF. Release 1.0's flat +2.25 ps is on the top's own ``u_port_tx1/sd_data[27]``.

Each margin is the worst change of its class at that corner plus its flat loss, rounded up, with the classes
folded to the four that the mend tells apart:

.. list-table:: Hold margins at global route, ps
   :header-rows: 1

   * - class in the flow
     - covers
     - SS
     - FF
   * - ``same_leaf``
     - launch and capture on one leaf
     - 21
     - 10
   * - ``si_apart``
     - scan inputs from another leaf or a port
     - 42
     - 17
   * - ``apart``
     - other pins from another leaf or a port
     - 47
     - 23
   * - ``sram``
     - bank inputs
     - 30
     - 20

The bank inputs' margins are the calibration run's (p13, below); p12 alone gave 29 and 16 ps. The figures come
from ``scripts/hold_classes.py`` and ``scripts/hold_classes.tcl`` (``run --only estimate
signoff``, ``run --only flat``, ``report``), sessions of one thread on the release build. The bank pins use the
typical-only SRAM model at both corners, so their figures are estimates. SE pins, which sign-off does not time,
fall in ``apart``.

The stored route matters. ``read_guides`` on ``5_1_grt.odb`` replaces it (GRT-0008), and the estimate then
read -20.9 ps at FF in place of +20.6 ps, so none of these sessions reads the guides. The RC correlation dump
did read them, which is mended (record *RC correlation at global route*).

Margins by class in the flow
----------------------------

The global-route mend now takes one margin for each class and corner (``SCL_GRT_HOLD_MARGINS`` in the
partition's flow configuration) and takes a cell out again when, with the cell's own delay, its pin's setup slack
falls under the 40 ps guard, leaving that endpoint alone from then on. The tree step repairs only what violates on
placement parasitics (``SCL_CTS_HOLD_MARGIN`` 0), and the ECO round repairs to 10 ps at SS and 8 ps at FF, the
flat session's loss plus the round's own distance from sign-off. Hold cells go in front of the pin that they
protect and are legalized beside it.

We ran the ORFS global-route stage with the new mend (4 threads) on tree databases of the same placement, and on
the 664-row outline from placement on:

.. list-table:: Hold cells and slack at global route, partition (ps; SS setup, FF hold)
   :header-rows: 1

   * - run
     - tree step
     - hold margins
     - cells after the tree
     - cells at global route
     - setup
     - hold FF
   * - p13 (calibration, release 1.0's placement)
     - fed and moved, 30 ps
     - flat 30 ps
     - 1,316
     - 7,370
     - -22.4
     - +21.0
   * - p12-grt1
     - as p13
     - by class, first figures
     - 1,316
     - 3,420
     - --
     - --
   * - p12-grt2
     - fed and moved, 0 ps
     - by class
     - 1,062
     - 2,231
     - +40.9
     - +1.1
   * - p12-grt3
     - fed, moved and sized, 0 ps
     - by class
     - 1,062
     - 2,340
     - +42.5
     - +3.2
   * - p14 (664-row outline)
     - fed, moved within 10 um, 0 ps
     - by class
     - 1,190
     - 2,655
     - +0.3
     - +6.2

Against release 1.0's 8,882 cells (1,316 and 7,566), the partition keeps about 3,400 to 3,800. The design area at
global route fell from 8,392 um2 (p13) to 8,006 um2 (p12-grt3), and a setup path no longer loses its slack to a hold
cell: p13's mend left -22.4 ps at SS, p12-grt3's +42.5 ps. The endpoints kept for setup (9 to 28) are mostly bank
inputs whose setup slack is under the guard, and they are left at +1.1 to +6.2 ps of estimated hold at FF. The
SRAM class's 16 ps at FF does not cover them, so they are the first place to look if hold misses at sign-off.
p12-grt1's first figures (one leaf 20/12 ps, others 36/24 ps, no class of its own for scan inputs) ran with the same
code; its setup was not read.

Scan inputs on one leaf now take the 10 ps margin at FF, and most of the 3,815 scan SI endpoints under 30 ps at
global route on release 1.0 fall under it. Ordering each chain after the tree so that more hops share a leaf was
considered and not done: the chains are stitched by location before the tree, and a second stitch after it would
have to keep the scan check's chain order and the synchroniser rule.

The calibration run
~~~~~~~~~~~~~~~~~~~

The calibration run p13 has the new tree and release 1.0's flat 30 ps margins. The same sessions on its layout
(``hold_classes.py run --only estimate signoff``, then ``report``) matched sign-off's tables at all 12,027 hold
endpoints to 0.001 ps:

.. list-table:: p13 sign-off less the global-route estimate, worst by class (ps)
   :header-rows: 1

   * - class
     - SS, p13
     - SS, p12
     - FF, p13
     - FF, p12
   * - one leaf
     - -20.4
     - -20.3
     - -9.3
     - -9.4
   * - scan SI hop, different leaves
     - -29.8
     - -32.2
     - -13.0
     - -15.0
   * - other scan SI (from ``scan_in``)
     - -31.6
     - -33.0
     - -13.9
     - -14.2
   * - functional D, different leaves
     - -41.3
     - -46.5
     - -18.0
     - -22.1
   * - functional D, from a port
     - -29.3
     - -28.5
     - -12.1
     - -11.0
   * - SRAM input
     - -29.0
     - -28.8
     - -19.8
     - -15.1

Every class stays inside its margin except the bank inputs at FF, which lost 19.8 ps against the 16 ps margin,
so that margin is now 20 ps (30 ps at SS). As on p12, the large losses at SS fall on endpoints with plenty of
estimated slack: only 7 endpoints are under 60 ps at SS in p13's estimate, and they lose at most 3.6 ps. The bank
figures rest on the typical-only SRAM model and are estimates.
