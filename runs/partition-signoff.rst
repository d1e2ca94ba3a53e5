Partition sign-off
==================

Run ``p7`` took the frozen RTL (commit 884737c) from the clock tree of run ``p6`` through global and detailed
routing to GDS, with the flow at commit ff00f84: the stock global-route layer adjustment of 0.25, detailed
routing on eight threads and bounded to twelve passes. A first attempt with adjustments of 0.55 on M2 and M3
and 0.2 above, meant to move wires off the crowded lower layers, overflowed and spent 45 minutes in the global
router's extra iterations; it was stopped, and the stock setting kept.

==================================  ===============================================
stage                               figure
==================================  ===============================================
global route                        overflow 0, worst setup +20.1 ps, no hold miss
detailed route                      111 minutes on 8 threads; 10,516, 1,558, 1,004,
                                    36, 15 and then 6 violations after passes 0 to 6
final (flow's own report)           worst setup +10.6 ps, 4 hold misses
cells, utilization                  34,110 placed cells; 54.7% by the plan's
                                    definition (check-utilization)
==================================  ===============================================

The whole ``signoff run signoff/scl_stripe.toml`` on that layout ended SIGNOFF FAIL. Twelve checks failed only
because their pending rows were out of date, since nothing under them fails any longer: equiv, rtl,
structure, crossings, placement, macros, grid, antenna, drc, lvs, corners and parasitics. The rows were
removed. What remains:

- Gate-level simulation of the final netlist fails every bench run (latency 14 cycles for 13, wrong pixels from
  the first line), while the synthesized netlist passes, and equivalence proves the final netlist's 87
  outputs, 5,676 register next states, 5,675 register clocks and 592 macro inputs equal to the synthesized
  one. The cause is being traced; until then the gate-level result stands as a failure.
- Routing: six M4 spacing errors, one at rd_out[0] of each bank that sits on another bank. The pin lies
  0.048 um above the bank's lower edge, and the banks of a column abut, so the pin's wire is too close to the
  obstruction of the bank below. The same six stayed through passes 6 to 11 of run ``p5``. The fix is a row
  between stacked banks in ``macros.tcl``, which moves the floorplan and waits for the next pass.
- Hold at FF: -21.9 ps, 83 of 12,000 endpoints, all scan_in to SI hops and port inputs; at SS -18.5 ps (4
  endpoints) and at TT -13.1 ps (10). Setup holds at every corner (+10.6 ps at SS).
- Clock slew at TT: 156 ps against 60 ps at ``u_cbank/capture_data[16]``, 32 of 5,675 clock pins over.
- Data slew at SS: four pins over 0.32 ns (worst 0.354 ns). The eight scan_out ports are driven by their
  chains' last flops with no port buffer, because stitching comes after the port buffers are placed.
- Power and IR drop did not run, because the bench's runs had gained seed arguments and the configuration
  still named the workload run by its old arguments. They are run again on the same layout.

Passed: lock, size, design, bench, coverage (lines 99.75%, branches 98.75%, mutants 26 of 30 and 18 of 20),
exceptions, constrained, sdc; port skew 34.2 ps at SS against 45.45 ps (177 port registers).

RC correlation (``make techsetup-rc-check`` on run ``p7``): over 2,882 nets longer than 20 um, the global-route
capacitance differs from OpenRCX by 11.5% at the median and 40.6% at the 90th percentile, against 5% and 15%.
The signed median is +0.9%, so the per-layer values carry no bias that a fit could remove; the spread is per
net. This stays open.
