RC correlation at global route
==============================

At global route the flow times each level on ``estimate_parasitics -global_routing`` with the per-layer table of
the technology set-up (``build/techsetup/setRC.tcl``). The specification holds the capacitance of every net over
20 um to 5% of OpenRCX at the median and 15% at the 90th percentile, at both levels. ``make techsetup-rc-check``
on run ``p8`` and on run ``t8`` as routed (before its ECO round) gives:

.. code-block:: text

   nets over 20 um: 3098
   capacitance error, global route against OpenRCX: median 12.1% (limit 5%), 90th percentile 36.0% (limit 15%), median signed -1.5%
   RC CORRELATION FAIL

   nets over 20 um: 2353
   capacitance error, global route against OpenRCX: median 11.5% (limit 5%), 90th percentile 38.9% (limit 15%), median signed +0.5%
   RC CORRELATION FAIL

The signed median is close to zero on both levels, so the spread is per net. These notes find its causes and
record three attempts to narrow it. Every session below read the ``p8`` and ``t8`` databases without writing them
and wrote only to a scratch folder, and the check's own dumps (``estimate.spef``, ``extracted.spef``,
``lengths.csv``) were reused.

What the check measures
-----------------------

- The check's estimate is the flow's own. ``estimate_parasitics -global_routing`` on each level's
  ``5_1_grt.odb``, with the routes stored there, gives the same capacitance as the check's estimate from
  ``route.guide`` on the routed database for 3,096 of 3,098 long nets (``p8``) and 2,351 of 2,353 (``t8``), and
  the same global-route endpoint slacks as the flow's ``endpoints_grt.rpt`` (``t8`` exactly, ``p8`` within 2 ps).
- The estimate is linear in the layer table. Estimates with a unit capacitance on one layer at a time give each
  net's effective length by layer, and their sum with the present table equals the estimate on every long net.
- The estimate ignores via capacitance. A table with 1 fF on every via (``set_layer_rc -via ... -capacitance``)
  gave a SPEF identical byte for byte to the present one.
- Neighbours carry most of the extracted capacitance. The coupling share of a long net is 60% at the median
  (42% at p10, 74% at p90) on ``p8`` and 61% (40%, 77%) on ``t8``.

Breakdown
---------

``scripts/rc_breakdown.py`` reads the check's dumps and the global route's segments (``grt::write_segments``) and
sets each factor against the error ``estimate/extraction - 1`` of the nets over 20 um. A physical factor is
corrected by putting the routed figure in place of the global-route one. Coupling share, net length and pin count
have no such substitute, so they are corrected by the best straight line in that factor, which is the most that an
estimate knowing the factor could gain. Figures in parentheses remove the corrected estimate's own median bias,
which a table refit could also remove.

.. list-table:: Error on nets over 20 um when one factor is corrected (median / p90, %)
   :header-rows: 1

   * - factor
     - Spearman p8
     - Spearman t8
     - p8 corrected
     - t8 corrected
   * - none
     -
     -
     - 12.1 / 36.0
     - 11.5 / 38.9
   * - coupling share of the extraction
     - -0.83
     - -0.71
     - 6.0 / 16.9
     - 8.0 / 25.3
   * - length, global route over routed
     - +0.43
     - +0.20
     - 17.1 / 29.4 (9.6 / 32.6)
     - 15.0 / 30.1 (11.9 / 36.6)
   * - pin stubs, share of the estimate
     - +0.41
     - +0.14
     - 13.5 / 26.4 (9.8 / 30.7)
     - 12.7 / 29.4 (10.8 / 34.8)
   * - routed length and layers, same table
     -
     -
     - 11.6 / 23.9 (9.3 / 27.4)
     - 10.5 / 29.4 (9.5 / 31.9)
   * - layer mix, fF/um global over routed
     - +0.19
     - +0.08
     - 12.2 / 35.8
     - 11.5 / 38.7
   * - routed vias per um (fit: -0.006 fF a via)
     - +0.30
     - +0.07
     - 13.2 / 31.1
     - 12.2 / 36.4
   * - routed net length
     - -0.02
     - +0.01
     - 11.9 / 38.0
     - 11.7 / 38.1
   * - pin count
     - +0.42
     - +0.13
     - 10.4 / 37.0
     - 12.1 / 39.0

The largest cause is the net's neighbours. Nets whose extraction has a coupling share under 45% are estimated
34.6% high at the median on ``p8``, and nets over 75% are 18.9% low (``t8``: +32.6% and -15.9%). A per-layer table
holds one typical coupling for every wire, so it cannot follow this, and even the routed length and layers leave
11.6% and 23.9% (``p8``). Split in logarithms, 0.0249 of the variance of 0.0466 (``p8``) lies between the table
and extraction on the routed geometry, and 0.0180 between the global route and the routed geometry (``t8``:
0.0334 and 0.0150 of 0.0485).

The second cause is length, and almost all of it is the estimate's pin stubs. The estimate draws a wire from
every pin to its gcell centre, about 0.30 um a pin at both levels, which the router does not build. Two-pin nets
come out 1% longer than routed at the median, nets of more than 20 pins 18% longer, and up to twice as long at
their 90th percentile (scan-enable fanouts among them on ``p8``). This cause sets most of the 90th percentile.
Layer assignment, vias and net length are not causes. The global router puts more of ``p8`` on M2 (22.8% of the
effective length against 11.9% routed), but M2 to M5 differ little per um. Pin count acts through the stubs.

Attempts
--------

The attempts were judged by ``scripts/techsetup_rc_check.py`` on SPEF files written in our own OpenROAD sessions
on each level's ``5_1_grt.odb`` (scratch folder ``build/rc_trial``). Attempts 2 and 3 were fitted to the dumps of
both levels together, and each was also fitted to one level and applied to the other to see how it carries over.

1. Per-layer refit. ``scripts/techsetup_rc_fit.py`` (the procedure of ``make techsetup-rc-fit``) was run on each
   level's dumps into a scratch file, ``flow/techsetup/techsetup.py --rc-fit`` wrote a scratch ``setRC.tcl``,
   and the estimate was run again. It moved M2 to 0.095 fF/um, which absorbs the stubs, and traded median for
   tail.
2. Usage-aware capacitance on the estimate's length. Each layer gets an isolated-wire capacitance and an
   addition for every other net in the gcells that the wire crosses, counted from the global route's segments.
   Each net of the estimate is scaled by the ratio of this to the present table on its own layer mix, so it keeps
   the estimate's length, stubs included.
3. Usage-aware capacitance on the route's own wire. As attempt 2, but each net's capacitance is computed on the
   length of its global-route segments, which leaves the pin stubs out. The estimate's RC tree and resistances are
   kept and its capacitances are scaled to that figure.

.. list-table:: Error on nets over 20 um (median / p90, %)
   :header-rows: 1

   * - estimate
     - fitted on
     - p8
     - t8
   * - present table
     -
     - 12.1 / 36.0
     - 11.5 / 38.9
   * - attempt 1, per-layer refit
     - p8
     - 14.3 / 29.8
     - 15.6 / 34.4
   * - attempt 1, per-layer refit
     - t8
     - 16.1 / 29.0
     - 15.4 / 30.5
   * - attempt 2, usage on the estimate's length
     - both
     - 6.6 / 19.6
     - 8.6 / 26.9
   * - attempt 2
     - p8
     - 6.6 / 20.2
     - 9.7 / 33.4
   * - attempt 2
     - t8
     - 7.2 / 19.7
     - 8.5 / 26.5
   * - attempt 3, usage on the route's wire
     - both
     - 5.9 / 16.0
     - 7.2 / 22.0
   * - attempt 3
     - p8
     - 5.5 / 15.9
     - 7.9 / 24.8
   * - attempt 3
     - t8
     - 6.2 / 16.4
     - 7.4 / 21.4

Attempt 3 is the best and misses on both levels, by 0.9 and 1.0 points on ``p8`` and by 2.2 and 7.0 points on
``t8``. Its fitted table, for the record:

.. list-table:: Attempt 3 table, fitted on p8 and t8 (fF/um)
   :header-rows: 1

   * - layer
     - isolated wire
     - each other net in the gcell
   * - M2
     - 0.1083
     - 0.0161
   * - M3
     - 0.0869
     - 0.0104
   * - M4
     - 0.1206
     - 0.0164
   * - M5
     - 0.0981
     - 0.0174
   * - M6
     - 0.1369
     - 0.0241
   * - M7
     - 0.1466
     - 0.0197

Two side tests found no better source. The placement estimate (Steiner trees on pin positions, with the set-up's
wire RC) gave 12.9% / 29.1% on ``p8`` and 13.1% / 31.5% on ``t8``, biased -7.7% and -6.4%. Smoothing the usage over
3 by 3 gcells, its square root, or a cap on it improved attempt 3 by 0.1 points at most. With the routed length by
layer in place of the global route's, a usage model of the same form reached 4.9% / 14.7% (``p8``) and 6.5% / 21.2%
(``t8``), so on the top about 21% at the 90th percentile is beyond what gcell usage can tell. That part is where
the detailed router puts a wire among the 15 tracks of its gcell, which the global route does not decide.

Effect on timing
----------------

Attempt 3 was also run as a global-route hook (a proposed ``flow/common/grt_parasitics.tcl``) in sessions on both
levels' ``5_1_grt.odb``, with the stage's SDC and SS libraries. Shorter nets gain most because the stubs are a
larger share of them: the signed median error of nets under 2 um falls from +107.0% to +31.8% and of nets from 2 to
5 um from +23.6% to +4.4% (``p8``; ``t8`` +104.9% to +30.2% and +24.2% to +3.3%).

.. list-table:: Global-route stage timing, present estimate and attempt 3
   :header-rows: 1

   * - figure
     - p8 present
     - p8 attempt 3
     - t8 present
     - t8 attempt 3
   * - worst setup slack (ps)
     - +10.27
     - +13.28
     - -6.99
     - -0.89
   * - violating endpoints
     - 0
     - 0
     - 8
     - 1
   * - median change of endpoint slack (ps)
     -
     - +10.2
     -
     - +8.5
   * - stage minus sign-off slack, median / p90 (ps)
     - -4.0 / +13.3
     - +12.8 / +23.6
     - -1.6 / +15.1
     - +7.0 / +23.2

The last row covers the endpoints whose sign-off slack is under 100 ps (500 on ``p8``, 446 on ``t8``). The present
estimate's excess capacitance on short nets has been covering the slack that the later stages lose, so with
attempt 3 the stage reads 12.8 ps above sign-off at the median on ``p8``, and its 90th percentile (+23.6 ps)
exceeds the 20 ps margin of the global-route stage. The ``t8`` sign-off is that of ``t8-eco``, whose ECO round
changed paths, so its row is only indicative. The stage-margin check passes at both levels with attempt 3's
global-route report in place of the flow's, but no endpoint fails sign-off setup on either level, so that pass
shows nothing.

Status
------

The target stays missed after three attempts. The best figures are attempt 3's: ``p8`` 5.9% / 16.0% and
``t8`` 7.2% / 22.0% (fitted on both levels), against 12.1% / 36.0% and 11.5% / 38.9% today. The cause is the
neighbour coupling of each routed wire, which carries 60% of a long net's capacitance and is decided only in
detailed routing. Adopting attempt 3 needs:

- the global-route hook at both levels, the dump of ``techsetup-rc-check`` writing the segments, and the check
  judging the rescaled estimate
- the global-route margin checked again, since the stage no longer reads pessimistic

Not run: a flow run with the hook in place, so the resizer's repair inside global routing (which keeps the
per-layer table) and the stage-margin check on a full run are untested. Each level was measured on one run only,
and the fit of attempt 3 was judged on the nets it was fitted to, apart from the cross-level rows.

The stored global route
-----------------------

The dump read the stage's ``route.guide`` with ``read_guides`` before its estimate. That command replaces the
global route that the routed database keeps (``[WARNING GRT-0008] The read_guides command does not allow
parasitics estimation from the guides file``, in both release dumps), while the stage's repair and hold mend
timed the stored route. We ran the dump on release 1.0's layouts (p12, t12) both ways, by hand with the make
target's environment, one thread a session:

.. list-table:: Nets over 20 um, global route against OpenRCX (limits 5% median, 15% p90)
   :header-rows: 1

   * - estimate
     - p12 median, p90, signed median
     - t12 median, p90, signed median
   * - guides read (as released)
     - 12.44%, 36.27%, +1.78%
     - 13.01%, 49.14%, +6.51%
   * - stored route
     - 12.44%, 36.27%, +1.78%
     - 13.01%, 49.14%, +6.57%

The figures stand. Each net keeps its total capacitance, since the estimate leaves out via capacitance, and only
3 nets over 20 um change on p12 (at most 0.83%) and 5 on t12 (at most 1.15%). The RC trees do not: the route
rebuilt from guides lacks vias, and 24,768 nets of p12 (14,888 of t12) fall into pieces. Timed on
``5_1_grt.odb`` at SS, p12's hold reads -40.6 ps with the guides and +33.5 ps on the stored route, whose
setup equals the stage's own report. The dump now estimates on the stored route. On ``6_final.odb`` that gives a
SPEF equal byte for byte to the one from ``5_1_grt.odb``, and on a database without a stored route the dump
stops (EST-0005). ``scripts/techsetup_rc_fit.py`` fits the same layer capacitances within 0.01% either way.
An ECO round that routes again was not tried, so whether its database still keeps the global-route stage's route
is not known.

Runs p20 and t21
----------------

``make techsetup-rc-check`` on the signed-off layouts of the record run (``6_final.odb``, after each level's
ECO round; the top with the partition's slow Liberty view as ``TECHSETUP_RC_LIBS``) fails as before:

- partition p20: median 12.6%, 90th percentile 33.5%, signed median +1.7%, over 3,181 nets over 20 um;
- top t21: median 12.6%, 90th percentile 50.2%, signed median +6.9%, over 2,281 nets over 20 um.

Both rounds routed their level again, so these databases are not the global-route stage's own; whether they
still keep that stage's route, which the dump estimates on, was not checked.
