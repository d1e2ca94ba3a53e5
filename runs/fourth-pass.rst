Fourth partition pass (runs p9, p9a)
====================================

Run ``p9`` builds the partition again from its synthesized netlist (the frozen RTL, commit 884737c) with a
taller core, a denser M5 grid and a clock tree designed for sign-off's clock-pin slew. Run ``p9a`` is the same
database from the tree onwards, routed with new global-route layer adjustments. The sign-off of ``p8`` had left
two partition items open: clock slew (134.9 ps at TT on 13 pins against 60 ps) and IR drop (0.491% VDD,
0.533% VSS against the partition's 0.4% share).

Floorplan
---------

``p8`` routed at 60.4% of a 69.66 x 175.5 um core. Its detailed route took 99 minutes on eight threads, 79 of
them in the first three passes (12,104, 1,856 and 1,433 violations), and the global route loaded M2 and M3 to
38% and 51% between the bank columns while M4 and M6 carried 16% and 1%. The core gets 30 more rows (69.66 x
183.6 um), which plans the partition at about 56%: the specification asks at least 53% for die cost, and the
top's 1.6:1 die follows the partition's height. Die and core stay on the row and M4 track grids, and the die is
71.388 x 185.76 um (13,261 um2, against the 13,930 um2 goal).

Power grid
----------

The worst drop of ``p8`` sat at one clock leaf buffer between the bank columns (3.44 mV on VDD at
``clkbuf_leaf_18_clk_bank_regs``), and the eight banks came next at 3.07 to 3.16 mV. Sign-off's current file
shows why: the rail under the buffer reaches M5 only through single-cut V2, V3 and V4 stacks, one at each M5
strap, and the stack beside the buffer carried 50 uA::

    M4,33.7560,80.1900,M5,33.7560,80.1900,5.003e-05
    M3,33.7560,80.1900,M4,33.7560,80.1900,5.003e-05
    M2,33.6060,80.1900,M3,33.7560,80.1900,5.003e-05

At 46 ohm a stack that is 2.3 mV. The neighbouring rail, fed by the same stacks but with less load, dropped
0.95 mV. The M5 pitch is halved to 2.7 um, which doubles the stacks on every rail and the V4 cuts onto the
banks' M4 bars. M5 loses about 6% of its global-route capacity.

Clock tree
----------

Of the 13 pins over the limit in ``p8``, most sat on leaves of small gated nets whose sinks lay far apart
(``clkbuf_leaf_16_clk_always_regs`` drove 8 registers over 30.6 x 174.4 um, 134.9 ps at TT), others on the
root gates' first net (ICGx1, 94.3 ps) and on bank clock pins hung on leaf nets (132.5 ps). The builder's log
shows why the leaves spread: for nets of a few dozen sinks it clusters by the buffer's load limit alone::

    [INFO CTS-0090]  Sinks will be clustered based on buffer max cap.

We tried the tree step alone on the placed databases (``clock_tree_synthesis`` and the post-tree edits in a
scratch session, TT libraries, placement parasitics), then ran the flow's tree step. Slew is the worst clock
pin at TT, spread the register arrivals from the 5th to the 95th percentile.

.. list-table::
   :header-rows: 1

   * - trial (placement)
     - tree settings
     - worst slew ps
     - pins over 55 ps
     - spread ps
   * - A (p8)
     - the flow's own (p8)
     - 114.5
     - 36
     - --
   * - C (p8)
     - leaves of 10 within 20 um, ICGx4 root gates
     - 96.0
     - 20
     - --
   * - G (p8)
     - C, trunk buffers every 30 um, load derate 0.3, clock wires over 30 um buffered
     - 38.1
     - 0
     - --
   * - G2 (p8)
     - G with ICGx1 root gates
     - 91.0
     - 6
     - --
   * - W0 (p9)
     - the flow's own
     - 132.0
     - 35
     - 56.4
   * - W2 (p9)
     - G
     - 38.1
     - 0
     - 50.6
   * - W4 (p9)
     - C, trunk buffers every 20 um, load derate 0.3, balanced levels
     - 71.2
     - 13
     - 40.2
   * - W5 (p9)
     - W4, clock wires over 50 um buffered
     - 49.0
     - 0
     - 41.6

``set_max_transition -clock_path`` before the builder changed nothing (trial D). Buffering every clock wire over
30 um (G) met the slew but delayed the far registers: in the flow's tree step the port registers came +20.8 to
+89.1 ps after the mean, 5,906 endpoints missed hold, and the repair stopped at its buffer limit after 6,485
buffers (RSZ-0060). The resizer also stopped once with EST-0104 when ``repair_clock_nets`` ran after the odb
edits that join the bank clock pins, so it now runs first. The tree step of ``p9`` uses W5 with three more
steps:

- each bank clock pin gets a ``BUFx6f`` of its own beside it, fed from the net in front of its leaf's driver
- a gate and leaf balance, as at the top: delay buffers in front of early leaves until each leaf's mean is
  within 10 ps of the arrival that 90% of the registers reach (494, 163, 5 and 1 leaves in four passes)
- every buffer and inverter of the tree is kept from the resizer (1,554 cells), since at the top the repair
  after the tree had swapped trunk buffers to SLVT (*Skew through the hierarchy*)

The tree step's own lines::

    cts: 4 root gates now ICGx4_ASAP7_75t_R
    [INFO RSZ-0048] Inserted 25 buffers in 16 nets.
    cts: leaves 636, registers 378.1 to 513.8 ps at SS, target 451.8 ps
    cts: macro pass 0: +36.2 +34.6 +30.5 +30.0 +14.0 +30.6 +30.3 +28.0 ps from the registers' mean 453.0 ps at SS, 0 delayed
    cts: pass 1, port registers -9.7 to +52.0 ps of the mean late arrival 974.8 ps, 0 delayed
    [INFO RSZ-0032] Inserted 450 hold buffers.

On the tree database the worst clock pin read 42.2 ps at TT (placement parasitics) and the registers spread
25.6 ps from the 5th to the 95th percentile. The banks come 14 to 36 ps after the registers' mean, and the
latest port register 52 ps after it: both are left late by the balance, which only delays.

Global route
------------

``p9`` routed globally with the platform's flat adjustment of 0.25 on every layer, with no overflow, and left
M4 and M6 nearly empty again. ``p9a`` took the same tree database through global route with M2 and M3 derated
to 0.50 and 0.40 and M4 to M6 to 0.15, 0.15 and 0.10 (``pre_global_route.tcl``). Demand by layer, from the
final congestion reports:

.. list-table::
   :header-rows: 1

   * - layer
     - p8
     - p9
     - p9a
   * - M2
     - 89,528 (37.9%)
     - 87,582 (34.8%)
     - 71,652 (42.9%)
   * - M3
     - 172,773 (51.3%)
     - 173,324 (50.8%)
     - 144,376 (55.0%)
   * - M4
     - 42,320 (16.4%)
     - 39,229 (14.7%)
     - 53,004 (17.8%)
   * - M5
     - 75,811 (27.0%)
     - 82,154 (30.0%)
     - 111,108 (35.9%)
   * - M6
     - 2,397 (1.2%)
     - 4,165 (1.9%)
     - 11,978 (4.3%)
   * - wire length
     - 281,918 um
     - 284,748 um
     - 289,190 um

Percentages are of each layer's derated capacity, so they rise on M2 and M3 in ``p9a`` while the demand there
falls by 17%. Neither run overflowed. The repair at global route left setup at +21.2 ps (``p9``) and
+21.7 ps (``p9a``) against the 20 ps stage margin, and hold at the 30 ps margin, with 448 and 24 hold
buffers. ``p9`` was stopped in its first detailed-route pass once ``p9a`` had passed global route.

Detailed route and final report (run p9a)
-----------------------------------------

``make stripe-final`` on eight threads, with the machine also running other jobs (load 11 to 17 through the
run). Violations after each pass, against ``p8``:

.. list-table::
   :header-rows: 1

   * - pass
     - p8 violations
     - p8 minutes
     - p9a violations
     - p9a minutes
   * - 0
     - 12,104
     - 25.1
     - 11,810
     - 27.4
   * - 1
     - 1,856
     - 29.1
     - 1,725
     - 38.3
   * - 2
     - 1,433
     - 25.2
     - 1,158
     - 36.8
   * - 3
     - 18
     - 14.9
     - 29
     - 19.7
   * - last
     - 0 after pass 7
     - 99 in all
     - 0 after pass 6
     - 131 in all

The router's work did not shrink with the taller core and the layer adjustments: the violation counts fell by
2 to 19% in the first three passes, and the passes took longer on the loaded machine, so the two times cannot
be compared. The flow's final report (one SPEF for both corners) reads setup -20.5 ps at SS on one endpoint,
hold +18.1 ps, no slew or capacitance violation, and 66.4% of the core in standard cells and macros::

    Startpoint: u_ctrl/reg_read_offset[0]$_DFFE_PP_
    Endpoint: u_ctrl/reply_q[2]$_DFFE_PP_
                                    -20.47   slack (VIOLATED)

The launching register's leaf had been delayed by two balance buffers (``clock_delay_5``,
``clock_delay_499``, 49 ps), and the register-read path through ``u_regs`` is 12 levels deep: the balance
moves a leaf's launch later without asking what its paths can take, and the repair after the tree and at
global route did not recover it once extracted.

Sign-off of p9a
---------------

``signoff run signoff/scl_stripe.toml -j 6`` on the routed ``p9a`` (build/signoff/scl_stripe), before any ECO
round: SIGNOFF FAIL, 24 checks pass.

.. list-table::
   :header-rows: 1

   * - figure
     - p8
     - p9a
   * - clock slew at TT (limit 60 ps)
     - 134.9 ps, 13 pins over
     - 46.2 ps, none over
   * - port registers to the mean, SS (limit 45.45 ps)
     - 41.0 ps
     - 41.9 ps
   * - clock arrival spread in the partition (sign-off's clock_skew)
     - 134.3 ps
     - 126.5 ps
   * - setup at SS
     - +7.7 ps
     - -20.5 ps (one endpoint)
   * - hold, worst corner
     - +20.3 ps
     - +21.3 ps (FF)
   * - die area (goal at most 13,930 um2)
     - 12,683 um2
     - 13,261 um2
   * - utilization (sign-off, macros counted)
     - --
     - 66.4%
   * - placed cells
     - 41,307
     - 40,705
   * - detailed-route violations
     - 0
     - 0

- clocks: every item passes. The check fails only because the pending row for the partition's clock slew
  had nothing left under it, and the row is removed.
- slack: setup at SS misses by 20.5 ps on the register-read path above, 1 of 12,023 endpoints. Hold passes at
  every corner.
- grid: 3,108 supply pins on no net, the VDD and VSS pins of the 1,554 tree cells. The tree step keeps its
  cells from the resizer with the dont-touch flag, and ``global_connect`` passes over such cells, which no later
  stage lifted. The GDS has the rails through those cells, and LVS passes, but the database does not connect
  them. The tree step now ties supplies before it sets the flag, and the ECO round lifts the flag while it ties
  them (commits 95fa8fc, 283b2aa).
- ir: not judged, since the current of those cells cannot be counted with their pins on no net.
- record: the die and core area grew on purpose with the floorplan, and setup moved by more than the
  recorded tolerance. The figures are recorded again once the partition passes.
- DRC, LVS, equivalence, the RTL check, gate-level simulation, bench, coverage, mutants, crossings,
  electrical, routing and power pass, and so does the die-area goal.

What is left
------------

An ECO round on ``p9a`` repairs the setup miss and ties the tree cells' supplies (``make stripe-eco
ECO_REROUTE=changed ECO_CLOCK_SLEW_PS=0``): the clock slew passes at TT from the tree itself, so the round's
clock-pin buffers, which judge the slew at SS, are turned off for it. A first attempt with them on had put 11
buffers on clock nets for 33 pins between 60 and 77 ps at SS. The round was started and had not finished when
this record was written, so its figures are not here, nor is a sign-off of its result or of the IR drop on the
denser M5 grid. The top was not run again against ``p9a``.

Stage margins
-------------

``check_stage_margin.py --level scl_stripe`` on ``p9a`` fails: the one endpoint that misses sign-off met the
margin of every stage before it. The flow's endpoint reports of ``p9`` (floorplan, placement, tree, which ``p9a``
shares) and of ``p8``'s synthesis were copied beside ``p9a``'s own, since the netlist is the same::

    stage-margin: scl_stripe cts: u_ctrl/reply_q[2]$_DFFE_PP_/D 41.8 ps at the stage, -20.5 ps at sign-off
    stage-margin: scl_stripe grt: u_ctrl/reply_q[2]$_DFFE_PP_/D 24.7 ps at the stage, -20.5 ps at sign-off
    CHECK stage-margin FAIL 5 0

The path lost 45 ps from global route to sign-off. Two of its nets in ``u_regs`` carry 43 and 27 ps of wire
delay after extraction, the kind of long, coupled net whose capacitance the global-route estimate reads low
(*RC correlation at global route*). Either the global-route and tree margins rise, or the estimate improves;
neither was done in this pass.
