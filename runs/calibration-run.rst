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
