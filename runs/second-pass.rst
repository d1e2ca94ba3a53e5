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

=========.. list-table::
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
     - 11.61 mW idle against 47.42 mW at full load, 24.5% (t6 and p7: 24.1%)
     - fails
   * - ir-drop
     - VDD 1.577% + 0.491% = 2.07%, VSS 2.675% + 0.533% = 3.21% (t6 and p7: 3.28% and 5.20%)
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
     - 60.4% (p7: 54.7%), with the hold buffers of the 30 ps margin
     - passes
   * - channels
     - 10.8 um
     - passes

The flat sessions report 1,827 drivers without parasitics in each corner (the t6 and p7 sessions: 1,849).
``report_parasitic_annotation -report_unannotated`` on the SS session lists them: 1,815 are the outputs of the
clock builder's dummy loads (``clkload*/Y``, which drive no net), and 12 are the top's unread inputs
(m_axi_bid, m_axi_rid, m_axi_bresp[0], m_axi_rresp[0], reg_addr[0..1], allowed in its sign-off configuration).
No timed net lacks parasitics.
