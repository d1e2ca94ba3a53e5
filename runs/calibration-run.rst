Calibration run for release 1.1 (runs p13 and t13)
==================================================

Release 1.1 changes the clock trees, the hold margins and the partition's outline, and the margins and the
outline must be read from a layout with the new tree. The calibration run is that layout: both levels built with
the new trees and release 1.0's flat 30 ps hold margins, routed and signed off, and then measured for skew, for the
hold error of the global-route estimate by class, and for congestion.

What was run
------------

``make signoff SIGNOFF_FLAGS=--release`` in a clone at commit ``bfeb820`` (tag ``calibration-1.1``): e85a65d with
the top's tree changes of 1b81491 and f74fbb4 taken on before the top's tree stage started. The clone reused
release 1.0's build folder, so the content stamps restarted the partition at its tree stage. The top started
again at synthesis, because the new partition views are newer than its databases. The run started at 04:35 UTC,
on a machine shared with the trials of this release (the partition's detailed route took 88.7 minutes on 12
threads, against 79.8 minutes in release 1.0's run).

.. list-table:: Calibration run against release 1.0
   :header-rows: 1

   * - figure
     - release 1.0 (p12, t12)
     - calibration (p13, t13)
   * - partition tree step
     - as released
     - long-wire repeaters fed ahead of their leaf driver and moved beside it
   * - partition clk_pix spread at the tree stage, SS
     - 71.4 ps
     - 36.4 ps
   * - partition hold cells, tree step and global route
     - 1,316 and 7,566
     - 1,316 and 7,370
   * - partition setup at SS, sign-off
     - +12.4 ps
     - +15.1 ps
   * - partition hold at FF / SS, sign-off
     - +19.2 / +45.6 ps
     - +15.4 / +53.8 ps
   * - partition clock-pin slew at TT
     - 43.6 ps
     - 52.0 ps
   * - partition port skew
     - 18.7 ps
     - 18.1 ps
   * - partition IR drop, power
     - 0.271%, 41.04 mW
     - 0.271%, 41.04 mW
   * - partition cell area (sign-off)
     - 5,460.5 um2
     - 5,447.9 um2
   * - partition detailed route
     - 0 after 5 passes, 79.8 min
     - 0 after 6 passes, 88.7 min (shared machine)
   * - partition sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - partition alone, clk_pix spread at sign-off, SS / FF
     - 103.0 / 67.0 ps
     - 58.6 / 51.5 ps
   * - RC correlation, partition (median, p90)
     - 12.4%, 36.3%
     - 12.8%, 35.7%

The partition's latest register at SS is now ``u_regs/tol_n_q[4]`` (503.8 ps) and its earliest
``u_stress/g_emitter[0].s3_carry_q[19]`` (445.2 ps), partition alone on sign-off's netlist and SPEF
(``scripts/skew_breakdown.py --level stripe``). The four far ``u_regs`` registers no longer lead. The worst clock
pin at TT rose from 43.6 to 52.0 ps, because the far repeaters moved beside their leaf driver drive the far wire
themselves; the flow now moves only those within 10 um (record *Pixel-clock skew through the hierarchy*).

Hold error by class
-------------------

The record *Hold repair at global route* (section *The calibration run*) gives p13's estimate-to-sign-off error by
class. Every class stays inside the margin taken from p12 except the bank inputs at FF (19.8 ps against 16 ps),
whose margin is now 20 ps.

Congestion
----------

p13's global route has no overflow, with M2 at 41.1% and M3 at 53.9%, the same as release 1.0's, and its detailed
route converged in six passes. The 664-row outline was tried on its own (run p14, the release 1.1 partition flow
through global route and two passes of detailed route): no overflow, M2 at 43.7% and M3 at 57.6%, and 12,868 and
1,587 violations after the first two passes against p13's 11,689 and 1,641. Its route was stopped there to give
the machine to the calibration's top.

The top
-------

The top t13 was routed against p13's views with the repeater feed within 10 um and the balanced partition feeds.
Its detailed route ended with no violation after 62.4 minutes. The ECO round's check then read hold -8.42 ps at FF
on ``u_stream_seq/job_last_q[3][21]`` (five endpoints under zero, TNS -43.4 ps, all in ``u_stream_seq``) and two
slew violations. That round is release 1.0's, with the flat 30 ps hold margin: it changed 600 cells, destroyed the
wires of 23,708 more nets and routed the whole top again, which is the cost that the review's second finding
foresaw and that the round's new 10/8 ps margins avoid.

The round ran from 08:28 to 09:49 UTC (81 minutes with its finish steps). Its repair took hold at FF to +30 ps
and setup at SS to +45.9 ps, and the full reroute ended with no violation but left setup at +14.2 ps (from
+49.8 ps before the round) and the same two slew violations, since its buffers stand at the drivers. The round's
layout was adopted, and sign-off read it.

.. list-table:: The top against release 1.0 (sign-off of t13, build/signoff/scl_top/report.json of the run)
   :header-rows: 1

   * - figure
     - release 1.0 (t12)
     - calibration (t13)
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL: electrical, record
   * - setup at SS (func)
     - +62.2 ps
     - +14.2 ps, ``always_en_q`` to ``u_gate_always/u_cell_north/ENA``
   * - hold at FF (func)
     - +8.1 ps
     - +16.1 ps, into ``u_stream_seq/job_last_q[1][15]``
   * - slew (electrical)
     - passes
     - ``u_gate_always/u_cell_north/SE`` 0.411 ns and ``ENA`` 0.382 ns at SS against 0.32 ns (0.402 and 0.374 at FF)
   * - clock-pin slew at TT
     - 50.5 ps
     - 46.8 ps
   * - port skew, clk_pix / clk_fab at SS
     - 33.6 / 48.1 ps
     - 37.5 / 55.9 ps (limits 45.45 and 62.5)
   * - IR drop VDD, power at TT
     - 1.044%, 184.4 mW
     - 1.044%, 184.6 mW
   * - detailed route
     - 0 after 7 passes, 64.5 min
     - 0 after 62.4 min; ECO round with full reroute, 81 min
   * - record
     - passes
     - fails on setup (0.0142 against the recorded 0.0608 ns); no ``--record`` in this run

The record check compares with runs/signoff.csv, which release 1.0 wrote; a release whose figures move on
purpose is run with ``--record`` as well.

The two slews are the north clone of the always-on root gate, whose enable and scan-enable come from the south
channel. Both wires crossed between partitions 1 and 2 in the 1.6 um gap on M3 for 187 um (36 ohm/um against
19 on M5), where no row holds a repeater, and sign-off read them at up to 1.32 times their global-route slew
(311.6 and 310.4 ps). With M2 and M3 closed in the gaps at global route, t13's tree routed both on M5 and read
194.1 and 244.3 ps there, on a trial of the top's global-route stage on t13's tree database. The repair now aims
30% under each slew limit, so that a ratio of up to 1.43 still passes.

Project checks
--------------

.. list-table:: Project checks on t13 with p13 (make signoff of the calibration run)
   :header-rows: 1

   * - check
     - release 1.0
     - calibration
   * - skew, SS / FF
     - 125.4 / 76.5 ps, fails
     - 101.9 / 66.9 ps, fails
   * - flat timing
     - +12.4 / +2.2 ps
     - +14.2 / +14.4 ps (setup SS, hold FF), passes
   * - idle power
     - 12.9%
     - 13.0%
   * - summed IR drop
     - 1.314%
     - 1.314%
   * - utilization
     - 55.7%
     - 55.6%
   * - channels, latency, scan, SLVT, stage margins, xcheck
     - pass
     - pass (channels 10.8 um, latency 13, SLVT 0.9%)

Skew through the hierarchy is now set by the top's own registers. At SS the earliest pin is
``u_link0/u_up_edge/credit_out`` (564.0 ps) and the latest ``u_stream_seq/ctrl_data[34]`` (665.9 ps); the
partitions' registers lie from 593.5 to 659.0 ps (``scripts/skew_breakdown.py`` on the run's sign-off netlists and
SPEF). The 432 registers of the always-on gate's north clone average 583.8 ps against 619.6 ps for all, though
the tree step had them at its target; the strip's registers grew by about 48 ps from the tree stage to sign-off
and the north channel's by less. The latest pins hang behind a register-group gate of ``u_stream_seq`` that the
builder's ``clkbuf_leaf_6_clk_stream`` reached through two long-wire repeaters, 26 um beyond its own feed and
74 um from the gate; the tree step fed repeaters on register leaves only, so this one stayed behind the leaf
driver. The tree step now feeds repeaters on leaves of register-group gates too and places a fed repeater beside
the feed's driver when its loads lie nearer to it (record *Pixel-clock skew through the hierarchy*, sixth
attempt).
