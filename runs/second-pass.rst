Second layout pass (runs p8 and t7)
====================================

Runs ``p8`` (partition) and ``t7`` (top) take the frozen RTL (commit 884737c) through the whole flow again,
from the floorplan, with the fixes that the sign-off runs of ``p7`` and ``t6`` called for. ``t7`` was placed,
clocked and routed against the partition views of ``p7``, whose pins and outline ``p8`` keeps; its sign-off
reads the views of ``p8``.

What changed, and why
---------------------

========================================  ==================================================================
change (flow)                             reason (run and report)
========================================  ==================================================================
a 2.16 um step between stacked banks      six M4 spacing errors where rd_out[0] of an upper bank lay 0.048 um
(``macros.tcl``)                          above the bank below it (p7, sign-off routing)
lockup latches where a chain crosses      hold missed by up to 21.9 ps at FF on scan hops and scan inputs
root clock branches (``scan_stitch.tcl``)  (p7, t6); the issue asks for lockups at such crossings
port buffers on scan outputs              scan_out[0..7] of the partition and [34..39] of the top had no
                                          port buffer (p7, t6, sign-off electrical)
hold repaired to 30 ps, not 10 ps         hold missed by 21.9 ps at FF after a 10 ps repair (p7); the
(``margins.toml``)                        global-route estimate is up to 40% off extraction (RC correlation)
repair to 20% under each slew limit       4 partition and 5 top pins and the always-on enable net over
(``SLEW_MARGIN``)                         0.32 ns after extraction (p7, t6)
M8 and M9 mesh pitch halved at the top    VSS drop of 33.4 mV grew with the distance to the bumps (t6)
========================================  ==================================================================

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
