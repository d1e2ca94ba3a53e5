CI time
=======

CI runs ``make ci`` through ``.ci/run`` in a fresh clone, so every piece starts from an empty ``build/``: both
benches with coverage and mutants, the partition's synthesis, floorplan and global placement, the top's
synthesis, and the early sign-off of both levels. The requirements aim at 20 minutes. We timed each piece
of ``make ci`` alone in a scratch clone of commit ``11a901f`` (run ``ci1``), then ran the pieces side by side
with the new ``ci`` target on the same commit (run ``ci2``).

Both runs shared the machine with other flow runs (load average 10 to 18 on 15 cores), so every figure
below carries that noise.

Pieces one at a time (ci1)
--------------------------

Each piece ran alone under ``/usr/bin/time -v`` on at most four threads. The benches ran the command of
their make target with ``-j 4`` in place of ``-j 8``, and both flows ran at their own ``NUM_CORES=4``.
The early sign-off takes no ``-j`` and used 305% of a CPU on the partition.

.. list-table::
   :header-rows: 1

   * - piece
     - wall s
     - CPU
     - inside
   * - ``test-model``
     - 10
     - 99%
     - 58 pytest cases
   * - ``bench-stripe`` (``-j 4``)
     - 556
     - 344%
     - design 9 s, bench 166 s, coverage 167 s, mutants 554 s, all started together
   * - ``bench-top`` (``-j 4``)
     - 1038
     - 356%
     - design 12 s, bench 137 s, coverage 138 s, mutants 1036 s, all started together
   * - ``check-xcheck``
     - 6
     - 99%
     - Icarus reset simulation
   * - ``check-selftest``
     - 82
     - 99%
     - eleven checks on their bad inputs
   * - ``techsetup``
     - 91
     - 99%
     - Liberty parsing in Python, one thread
   * - ``stripe-early``
     - 832
     - 129%
     - synthesis 173 s, floorplan 161 s, global placement 473 s, floorplan check and make about 25 s
   * - early sign-off of the partition
     - 59
     - 305%
     - run by hand, because ``stripe-early`` stopped at the floorplan check
   * - ``top-ci-early``
     - 149
     - 151%
     - synthesis 90 s, early sign-off 57 s
   * - sum
     - 2823
     -
     - 47 minutes

Inside each bench, the lock, design, bench, coverage and mutants checks start together and share the
``-j`` cores. The mutants check sets the bench's length. On the top it spent 62 s reading the RTL for the
mutants, 2 minutes building the mutated model beside the bench and coverage builds, 11.5 minutes on about
50 mutants (22:52:30 to 23:03:57), and 1.5 minutes more before its report. That middle phase scales with ``-j``.

The partition flow steps, from the ORFS logs:

.. list-table::
   :header-rows: 1

   * - step
     - s
   * - ``1_1_yosys_canonicalize``
     - 7
   * - ``1_2_yosys``
     - 131
   * - ``1_synth``
     - 34
   * - ``2_1_floorplan``
     - 72
   * - ``2_2_floorplan_macro``
     - 28
   * - ``2_3_floorplan_tapcell``
     - 29
   * - ``2_4_floorplan_pdn``
     - 32
   * - ``3_1_place_gp_skip_io``
     - 28
   * - ``3_2_place_iop``
     - 32
   * - ``3_3_place_gp``
     - 413

Note that ``3_1`` and ``3_2`` leave the database as it was (same sha1 as ``2_4``), because the pins are
placed by the floorplan script. They cost a minute of database loading.

The pieces depend on each other only through ``techsetup``, which both flows read. The benches need the
sources alone. The top's CI synthesis takes the partition as a black box of its RTL's ports, because a
fresh clone has no partition views. Only the self-test waits on another piece, since it runs the xcheck
script again in the same scratch folder, ``build/checks/xcheck``.

Changes
-------

The ``ci`` target now runs the pieces under ``make -j 8 --output-sync=target --keep-going``:

- Both benches, the model tests, the two project checks and both flows start together. Each piece prints
  its output when it ends, and every piece runs to its end when another one fails.
- ``check-xcheck`` and ``check-selftest`` run one after the other in one recipe, because of the shared
  scratch folder.
- Each flow runs in a sub-make with ``-j1``. A first trial under a parallel make stopped in the partition
  floorplan, because ORFS writes ``2_1_floorplan.sdc`` as a side effect of the floorplan
  database and has no rule for it:

  .. code-block:: text

     make[2]: *** No rule to make target '.../results/asap7/scl_stripe/base/2_1_floorplan.sdc', needed by
     '.../results/asap7/scl_stripe/base/2_floorplan.sdc'.

- The bench targets take their core count from ``BENCH_STRIPE_JOBS`` and ``BENCH_TOP_JOBS`` (8 when run
  alone, as before). ``make ci`` gives the top's bench 6 and the partition's 4, so that the benches and the
  two flows together fit the 15-core CI machine.

No check, limit or command line of ``signoff`` changed, and the flows run with their own settings. Run
``ci2`` placed the partition to the same database as ``ci1`` (``3_3_place_gp.odb`` sha1 ``6c667f9e``).

Side by side (ci2)
------------------

Run ``ci2`` was ``bash .ci/run`` in a clean clone, held to four CPUs with ``taskset`` and with both benches
at ``-j 2`` (``CI_BENCH_TOP_JOBS=2 CI_BENCH_STRIPE_JOBS=2``), so that it stayed within the four threads
that this machine could spare. Other runs used those CPUs too.

.. list-table::
   :header-rows: 1

   * - piece
     - ends at s (file times)
   * - ``techsetup``
     - 129
   * - ``check-selftest``
     - 565
   * - ``top-ci-early``
     - 786
   * - ``bench-stripe`` (``-j 2``)
     - 1143
   * - partition global placement
     - 1812
   * - ``bench-top`` (``-j 2``)
     - 2070

.. list-table::
   :header-rows: 1

   * - run
     - how
     - wall
   * - ``ci1``
     - pieces one at a time, four threads each
     - 2823 s (47 min)
   * - ``ci2``
     - side by side on four CPUs
     - 2072 s (34.5 min)
   * - CI machine
     - side by side on 15 cores, benches at ``-j 6`` and ``-j 4`` (estimate)
     - about 990 s (16.5 min)

On four CPUs the wall time is set by the CPU work itself, about 7,300 CPU seconds in ``ci1``. On the CI
machine the longest chain is ``techsetup`` and the partition flow with its early sign-off, 982 s in
``ci1``. The top's bench at ``-j 6`` should take about 800 s, from ``ci1``'s phases with the mutant runs
scaled by 4/6. That estimate was not measured, because no run here could use 15 cores.

Further savings on the flow chain
---------------------------------

Two changes would shorten the CI machine's longest chain. They touch files that the flow runs read, so
they were not applied:

- ``techsetup`` spends 107 of its seconds under the profiler in the brace matching of the Liberty reader,
  one character at a time in Python. Matching the braces with a regular expression took the set-up from
  91 s to 31 s in a trial, and every file that it writes was unchanged apart from the output path.
- The floorplan check and the partition's early sign-off read only the placed database. As two make
  targets they would run side by side, about 25 s earlier, and each would report when the other fails.

What failed and what was not measured
-------------------------------------

- ``stripe-early`` fails at this commit in both runs, on the floorplan check of the fresh placement:

  .. code-block:: text

     FAIL utilization: 46.2% of 9900 um2 outside the macros (target 53 +- 5 points)
     check_floorplan: 14 passed, 1 failed

  The recipe stops there, so the partition's early sign-off did not run in ``ci2``. It would have ended
  well before the top's bench, so the wall time of ``ci2`` stands.
- No run used the CI machine's core counts, so the 16.5 minutes are an estimate.
- The machine was shared throughout, and ``ci2``'s four CPUs were not reserved for it.

Run ci3
-------

``make ci`` in a clean clone of commit f12cb1a (the idle-power RTL, its bench run ``gating`` and the floorplan
check's placement target), with no CPU limit, while an eight-thread ECO round ran on the same machine: 17 min
43 s wall, 118 min of user time. Every piece passed: the model tests, both benches with coverage and mutants,
the four-state check and the self-tests, the partition through global placement with its floorplan check
(``check_floorplan: 15 passed, 0 failed``, 46.1% against 42.9 +- 5 points) and early sign-off, and the top's
early sign-off.
