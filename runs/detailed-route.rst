Partition detailed route
========================

Run ``p5`` took the frozen partition (RTL 884737c, flow at 5449637) from global route into detailed route on four
threads. Global routing had no overflow (M2 35%, M3 48%, M4 13%, M5 26%, M6 0.6% of their tracks) and ended at
WNS -50.3 ps, TNS -137 ps at SS with hold +10.0 ps, 53.8% utilization by the plan's definition. The router's
own lines::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 90% with 3166 violations.
        elapsed time = 00:49:51, memory = 11694.15 (MB).
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 80% with 915 violations.
        elapsed time = 00:28:32, memory = 11745.30 (MB).
    [INFO DRT-0195] Start 3rd optimization iteration.
        Completing 90% with 275 violations.
        elapsed time = 00:27:28, memory = 11764.25 (MB).

The first pass took about 50 minutes and left about 3,200 violations, the second about 900 and the third about
300, each pass taking about half an hour; the run was still in its third pass when this session ended, so no routed database, GDS, extraction or sign-off run exists for
the partition yet. The violations are mostly end-of-line and spacing on M2 and M3, while global routing leaves M4 and M6 nearly
empty (the partition flow notes). Layer adjustments that move wires off M2 and M3 at global route, judged
there before the next detailed route, and eight threads in place of four are the next steps. The worst setup
path at global route runs from rst_pix_n to the always-on gate's enable, which the tightened reset budget of
the constraints addresses.

Later in the session the same route went on to 47, 12 and then 6 violations, which stayed from pass 6 to pass
11; it was stopped in pass 12 and nothing was saved. ``stripe-route`` now stops at 12 passes so that such a
route is kept (commit 8bf2836). The frozen RTL was then taken through the clock tree (run p6, variant ``next``):
setup +11.7 ps, hold +25.7 ps at SS and +10.0 ps at FF, port registers within -1.5 / +14.5 ps of the mean.
