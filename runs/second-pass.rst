Second layout pass (runs p8 and t7)
====================================

Runs ``p8`` (partition) and ``t7`` (top) take the frozen RTL (commit 884737c) through the whole flow again,
from the floorplan, with the fixes that the sign-off runs of ``p7`` and ``t6`` called for. ``t7`` was placed,
clocked and routed against the partition views of ``p7``, whose pins and outline ``p8`` keeps; its sign-off
reads the views of ``p8``.

What changed, and why
---------------------

- A 2.16 um step between stacked banks (``macros.tcl``): six M4 spacing errors where rd_out[0] of an upper bank
  lay 0.048 um above the bank below it (p7, sign-off routing).
- Lockup latches where a chain crosses root clock branches (``scan_stitch.tcl``): hold missed by up to 21.9 ps
  at FF on scan hops and scan inputs (p7, t6).
- Port buffers on scan outputs: scan_out[0..7] of the partition and [34..39] of the top had none (p7, t6,
  sign-off electrical).
- Hold repaired to 30 ps instead of 10 ps (``margins.toml``): hold missed by 21.9 ps at FF after a 10 ps repair
  (p7); the global-route estimate is up to 40% off extraction (RC correlation).
- Repair to 20% under each slew limit (``SLEW_MARGIN``): 4 partition and 5 top pins and the always-on enable
  net were over 0.32 ns after extraction (p7, t6).
- The top's M8 and M9 mesh pitch halved: the VSS drop of 33.4 mV grew with the distance to the bumps (t6).

A tree trial that was reverted
------------------------------

The first attempt bounded the clock builder's sink clusters (``-sink_clustering_size 12
-sink_clustering_max_diameter 30``) at both levels, against the clock slew of p7 and t6 (156 and 153 ps at TT
against 60 ps), whose worst pins sat on leaf buffers that drove 14 to 29 flops spread wide. At the tree stage
the partition's port registers came out 9.8 ps early to 50.2 ps late of the mean arrival (p7: -1.4 to +14.4
ps), beyond the 45.45 ps port-skew bar, and 5,967 endpoints needed hold repair; the top's registers spread
from 540.8 to 642.3 ps (t6: 552.8 to 606.3 ps). Moving late port registers to earlier leaves of their tree
was tried on that database: every pass moved about 70 of them and left the latest at +55 to +59 ps, because
they all chose the same leaf. The cluster bounds were taken out again (commit a914290) and both levels were
clocked once more with the builder's defaults. The clock slew of both levels stays open.

Partition, run p8
-----------------

==================================  ===============================================
stage                               figure
==================================  ===============================================
placement (scan stitch)             22 lockup latches in 8 chains of 709 to 710 flops
clock tree                          port registers -7.7 to +34.1 ps of the mean late
                                    arrival 950.3 ps after the delay pass; hold
                                    repair to 30 ps found 5,927 endpoints
global route                        overflow 0, worst setup +20.5 ps after repair,
                                    worst hold +27.3 ps (824 endpoints repaired)
detailed route                      106 minutes on 8 threads; 12,104, 1,856, 1,433,
                                    18, 4, 1, 1, then 0 violations after passes 0 to 7
final (flow's own report)           worst setup +7.7 ps, worst hold +13.9 ps
==================================  ===============================================

The first whole ``signoff run signoff/scl_stripe.toml`` on it ended SIGNOFF FAIL only because three pending
rows no longer had anything under them: routing, slack and electrical. Setup is +7.7 ps at SS, hold +20.3 ps
at its worst corner (p7: -21.9 ps at FF), DRC, LVS, equivalence, gate-level simulation, coverage, mutants and
power (41.98 mW on the workload at TT) pass. Two checks stay open:

- clocks: slew 134.9 ps at TT against 60 ps at ``u_pixel_in/rgb_q[0]``, 13 of 5,697 clock pins (p7: 156 ps,
  32 pins); port skew passes.
- ir: 0.491% on VDD and 0.533% on VSS against the partition's 0.4% (p7: 0.455% and 0.427%), worst at the
  clock leaf buffer ``clkbuf_leaf_18_clk_bank_regs`` between the two bank columns. Standard-cell area grew
  10.4% (5,057 to 5,586 um2), most of it hold buffers for the 30 ps margin.

The rows were removed and the run repeated with ``--record``.

The second run ended SIGNOFF OPEN: 25 checks pass, and ir and clocks are open. The idle-power run of the same
layout followed (``make signoff-idle``, partition part).

.. image:: pictures/scl_stripe_placed.png
   :alt: placed partition, run p8: two bank columns with a grid step between stacked banks
   :width: 30%

Top, run t7
-----------

==================================  ===============================================
stage                               figure
==================================  ===============================================
placement (scan stitch)             17 lockup latches in chains 32 to 39
clock tree                          top registers 540.7 to 607.0 ps at SS after the
                                    feeds (t6: 552.8 to 606.3 ps)
global route                        overflow 0, worst setup +20.2 ps after repair,
                                    worst hold +17.6 ps (at ``scan_lockup_4/D``)
detailed route                      73 minutes on 6 threads; 6,695, 966, 752, 16, 2, 2,
                                    then 0 violations after passes 0 to 6
final (flow's own report)           worst setup -28.0 ps at SS (TNS -210 ps), worst
                                    hold +9.5 ps, 2 slew violations
==================================  ===============================================

The top was placed and routed against the p8 floorplan's predecessor views (p7), whose pins and outline p8
keeps; before sign-off its GDS was merged again with the p8 partition GDS, and sign-off read the p8 views.
The whole ``signoff run signoff/scl_top.toml --record`` ended SIGNOFF FAIL with 22 checks passing, among them
DRC, LVS, equivalence, RTL comparison, gate-level simulation, power (27.0 mW for the top's own cells on the
workload), bench, coverage and mutants. Hold passes at every corner (t6: -20.7 ps at FF). Open or failing:

- slack: setup -28.0 ps at SS, 19 of 7,840 endpoints, from ``u_stream_seq/w_arrive_left_q`` to
  ``job_next_q`` (clk_pix). The stage-margin check shows that these endpoints had 21 to 29 ps at global route and
  lost 40 to 50 ps in detailed routing, in the densest part of the top strip.
- ir: VSS 2.67% against the top's 1.6% at the read staging SRAM (t6: 4.78%); VDD passes (t6: 2.82%), after the
  M8 and M9 mesh pitch was halved.
- clocks: slew 169.8 ps at TT at ``cfg_en_q``, 37 of 3,580 pins (t6: 153 ps, 30 pins); port skew passes.
- electrical: the always-on gate's ENA and SE nets at 0.333 and 0.340 ns against 0.32 ns at SS; the scan
  outputs now have their port buffers.
- crossings (fails): the chain through u_cmd_fifo's write-pointer synchronizer crossed clock branches right
  after its first stage, so ``scan_lockup_8`` loads that stage. The stitch now swaps such a stage with the flop
  before it (commit 57b9618); the layout keeps the fault until the top is placed again.
- macros (fails): the layout was made with the p7 partition LEF, which differs from p8's in the implant-layer
  obstructions (12 differences). The next top pass reads the p8 views from the floorplan on.
- levels: the partition's GDS has no whole run of its own that passed.

ECO round on t7
---------------

``make top-eco ECO_CORES=6`` (commit a7f5d6c) read the routed t7 database and its SPEF. Its repair took setup at
SS from -28.00 to +13.47 ps, hold to at least 30.0 ps at both corners and the two slew violations to none, with
231 cells new, resized or moved and 459 nets to route. Its router then went 1,625, 1,066, 1,053, 740 and 721
violations after passes 0 to 4, and stayed at 721 through pass 20 (179 M2 spacing, 112 M2 shorts, 82 M1
spacing, 73 M3 shorts, 72 M2 end-of-line keep-out among them). It was stopped, nothing was adopted, and sign-off
judged the routed t7 layout.

Project checks on t7 and p8
---------------------------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - verdict
   * - flat-timing
     - func: setup -28.0 ps at SS, +233.7 ps at FF; hold +27.4 ps at SS, +9.7 ps at FF. shift: setup +172.2 / +530.4 ps, hold +27.4 / +9.7 ps
     - fails
   * - skew
     - 187.8 ps at SS, from u_stripe1/u_stress/sums[28] at 524.0 ps to u_stripe3's bank 0 clock pin at 711.7 ps (t6 and p7: 157.6 ps)
     - fails
   * - idle-power
     - 11.61 mW idle against 47.42 mW at full load, 24.5% (t6, p7: 24.1%)
     - fails
   * - ir-drop
     - VDD 1.577% + 0.491% = 2.07%, VSS 2.675% + 0.533% = 3.21% (t6, p7: 3.28% and 5.20%)
     - fails
   * - stage-margin
     - partition none; top 16 to 19 endpoints a stage from synthesis to global route, none after detailed route
     - fails
   * - rc-correlation (p8)
     - median 12.1%, p90 36.0% on 3,098 nets, signed median -1.5%
     - fails
   * - scan
     - 8 of 8 and 40 of 40 chains shift through
     - passes
   * - latency
     - 13 cycles
     - passes
   * - slvt
     - 0.8% (partition 0.7%, top 1.6%)
     - passes
   * - utilization
     - 60.4% (p7: 54.7%), the hold buffers of the 30 ps margin
     - passes
   * - channels
     - 10.8 um
     - passes

The flat sessions report 1,827 drivers without parasitics in each corner (the t6 and p7 sessions: 1,849).
``report_parasitic_annotation -report_unannotated`` on the SS session lists them: 1,815 are the outputs of the
clock builder's dummy loads (``clkload*/Y``, which drive no net), and 12 are the top's unread inputs
(m_axi_bid, m_axi_rid, m_axi_bresp[0], m_axi_rresp[0], reg_addr[0..1], allowed in its sign-off configuration).
No timed net lacks parasitics.
