Top sign-off
============

Run ``t5`` is the top of commit 2a4c94c routed against the final views of partition run ``p7``: placed with
+66.5 ps, the regional clock tree, no global-route overflow, and no detailed-route violation after eight
passes in 54 minutes on eight threads. Its whole ``signoff run signoff/scl_top.toml`` gave:

- Setup passes at every corner in both modes. Hold misses by 8.0 ps at FF (22 of 7,772 endpoints, scan hops
  in the stream sequencer), 2.2 ps at TT and 1.8 ps at SS.
- Equivalence fails on two registers, ``cfg_en_q`` and ``stream_en_q``. The clock-tree hook had moved the
  registers that start a root gate's enable onto the gate's own output, which the first tree needed for
  timing. A register behind its own gate keeps its state while the gate is off, so its next state differs.
  The same two registers differ from the RTL, and gate-level simulation of the final netlist reads DRAM
  outside the map 652 ns into every run. Power and IR drop, which take their activity from that simulation,
  could not run. The hook no longer moves them (commit 69186a9), and run ``t6`` repeats the flow from the
  clock tree.
- Clock slew at TT: 156 ps against 60 ps at the first stage of a register-port synchronizer, 24 of 3,563
  clock pins over. The same figure appears in the partition; both are short gated nets driven by an ICGx1.
- Data slew: seven pins over 0.32 ns at SS (worst 0.374 ns) and the always-on gate's enable net, which now
  reaches three regional copies, at 0.329 ns at TT. The six top scan_out ports have no port buffer.
- Crossings: rst_pix_n reaching the regional copies of the always-on gate was not yet listed; the list now
  names them.
- Passed: lock, size, design, bench, coverage, sdc, constrained, exceptions; placement, grid, structure,
  parasitics, corners, lvs and macros passed apart from pending rows that no longer had anything under them.

Project checks on the routed levels (``t5`` with ``p7``):

=========================  ==========================================  ============
check                      figure                                      limit
=========================  ==========================================  ============
flat-timing                setup +2.9 ps at SS; hold -33.1 ps at SS,   0 ps
                           -23.0 ps at FF (both modes)
skew                       324.4 ps at SS (enable register at 352 ps   100 ps
                           to a partition bank clock at 676 ps)
scan                       40 of 40 top chains, 8 of 8 partition       every chain
                           chains shift through (966 cycles)
latency                    13 cycles                                   18 cycles
slvt                       0.8% of all cells (top 2.5%, partition      25%
                           0.5%)
channels                   10.8 um                                     12 um
=========================  ==========================================  ============

Run ``t6`` repeated the top from its clock tree with the enable registers left on their clock (commit 69186a9):
leaves at 508 to 558 ps at SS, setup +40.2 ps after the tree, +27.2 ps and no hold miss at global route, and
no detailed-route violation after seven passes in 55 minutes. Its whole sign-off run:

- Equivalence with the synthesized netlist, the RTL comparison, crossings, placement, grid, structure,
  routing, parasitics, corners, macros and LVS pass, and the workload now runs on the final netlist, so power
  is measured.
- Setup misses by 5.5 ps at SS on two endpoints, the enable of the stream sequencer's register-group gate.
  Hold misses by 10.1 ps at SS, 14.3 ps at TT and 20.7 ps at FF (31 endpoints, partition port receivers and
  scan hops). These are what the ECO stage is for; no ECO round on the top has run yet.
- IR drop is 2.82% on VDD and 4.78% on VSS against the top's 1.6%, worst at the read staging SRAM, whose M4
  bars reach the grid only through the M5 straps. The grid over the staging SRAMs needs its own straps.
- Clock slew at TT (153 ps against 60 ps on 30 pins) and data slew (five pins at SS, the always-on gate's
  enable net at TT) stay as in ``t5``.

Project checks on ``t6`` with ``p7``: flat timing gives setup -5.5 ps at SS and hold -25.8 ps at SS and -20.7 ps
at FF in both modes, and the clk_pix spread through the hierarchy is 157.6 ps at SS against 100 ps, now set by
the partition itself (a register at 518 ps to a bank clock at 675 ps) rather than by the top's enable
registers (324.4 ps in ``t5``).

The whole run on ``t6`` also passed DRC, LVS, bench, coverage and mutants, and was recorded in
``runs/signoff.csv``. With the top's idle run, the block's standard cells draw 10.92 mW idle against 45.39 mW
at full load (24.1%, check-idle-power), and the static drop of the two levels adds up to 3.28% on VDD and
5.20% on VSS (check-ir-drop), both against their limits of 15% and 2%.
