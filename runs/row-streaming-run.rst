Row-streaming and commit fixes: run p18, t18
=============================================

What was run
------------

The RTL of commit 91e6f96 fixes three faults of row streaming and commit: a LOAD_END taken in the cycle of its
row's underrun no longer sets the half valid, a half goes active again only once it has sent every writeback
beat that it owes (so a stripe owes at most two writebacks, and the partition's event queue and the top's job
list are sized for the bounds that follow), and COMMIT goes out once every stripe has reported a frame start
after the request. One ``make signoff SIGNOFF_FLAGS=--record`` was started from an empty build folder in a
plain clone at 91e6f96 at 23:36 UTC. It was stopped by its own tree check and restarted at f1fc50a (the same
RTL with the leaf balance below) at 23:55 UTC, reusing the synthesis, floorplan and placement stages.

The row-streaming model found a deadlock after the run had started (design review row 82). Its fix, commit
95da6d4, refuses a LOAD_START for a half that owes writeback beats instead of holding it. It is RTL only: the
layouts of p18 and t18 do not hold it. The bench of commit 5b7a02f was put into the run's clone before the
sign-offs, without the test owed_load, which fails on the run's RTL as it should (the stripe deadlocks).

Partition p18
-------------

The first tree step stopped on its own check::

    cts: clk_pix spread 47.5 ps at SS, u_ctrl/event_q[139]$_DFFE_PP_/CLK at 459.5 to
         u_pixel_in/tag_row[10]$_SDFF_PP0_/CLK at 507.1 ps (limit 45 ps)
    Error: cts.tcl, 90 the clk_pix tree spreads over 47.5 ps, above 45 ps

The event queue grew from four to six entries, and its registers sat in a leaf left 10 ps before the leaves'
target (the arrival that 90% of the registers reach), which the leaf balance allowed. The late end is the
far registers of u_pixel_in, 19 of them behind buffers of their own (9 in p17). The leaf balance now takes
every leaf to within 5 ps of the target (commit f1fc50a). On the same placement the tree step delayed 488,
137 and 3 leaves in three passes and read::

    cts: clk_pix spread 42.4 ps at SS, u_ctrl/read_pending_q$_SDFF_PP0_/CLK at 465.3 to
         u_pixel_out/vo_wrgb[8]$_SDFF_PP0_/CLK at 507.7 ps (limit 45 ps)

Global route had no overflow (284,957 um). The mend left 4,228 hold cells with 51 pins kept free for setup and
13 slow-wire repeaters (3 in p17). The estimate read setup -20.1 ps at SS, all of it on the decomposition's
level-3 multiplier registers (u_decomp/l3_carry_q[16] -20.07, l3_sum_q[13] -14.40, l3_sum_q[14] -13.73). The
detailed route took 18.2 minutes on 12 threads to 0 violations (231,741 um). The flow's extraction then read
setup +16.49 ps at SS and hold +9.11 ps at FF, with one slew violation, so the ECO round ran::

    eco: before   slow  setup WNS    16.49 TNS       0.00  hold WNS    24.96 TNS       0.00 ps
    eco: before   fast  setup WNS   255.45 TNS       0.00  hold WNS     9.11 TNS       0.00 ps
    eco: before   max slew 1, max capacitance 0 violations
    eco: 14 new, resized or moved cells, 21 nets unrouted
    eco: full reroute, the wires of 37009 more nets destroyed, guides kept
    eco: after    slow  setup WNS    31.17 TNS       0.00  hold WNS    23.72 TNS       0.00 ps
    eco: after    fast  setup WNS   256.02 TNS       0.00  hold WNS     9.59 TNS       0.00 ps

The first partition sign-off of the run used the clone's old bench and failed bench, coverage, mutants and
gatesim on the timing run, whose scoreboard still took a half back while it owed writeback beats. Every
layout check passed. With the bench of 5b7a02f the partition sign-off passed (``signoff run
signoff/scl_stripe.toml -j 6 --record``, 02:12 UTC)::

    SIGNOFF PASS scl_stripe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

======================================= ============== ============
figure                                  p17 (e300970)  p18
======================================= ============== ============
setup at SS                             +39.9 ps       +31.2 ps
hold (worst corner)                     +8.3 ps        +9.6 ps (FF)
tree spread at the tree step, SS        41.7 ps        42.4 ps
hold cells at global route              3,165          4,228
synthesized cells                       --             29,789
cell area                               5,150.5 um2    5,306.6 um2
power (bench workload, TT)              40.99 mW       41.22 mW
static IR drop                          --             0.228%
bench lines / branches                  --             99.76% / 98.81%
mutants caught, all / control           --             86.7% / 85.0%
======================================= ============== ============

Top t18
-------

The top was floorplanned and placed against the partition's early views beside the partition's route. Its tree
put the partition registers 4.2 to 5.2 ps before the top's mean at SS (2.7 to 3.6 ps at FF), with the top's
registers at 618.0 to 687.1 ps at SS; 3,800 hold buffers at the tree and 1,587 at global route (217,696 um, no
overflow). The detailed route took 34.1 minutes on eight threads to 0 violations (178,243 um). The extraction
read setup +41.64 ps at SS and hold +3.49 ps at FF with one slew violation, and the ECO round (hold cells under its
8 ps FF margin, the slew) routed the level again::

    eco: after    slow  setup WNS    42.17 TNS       0.00  hold WNS    26.81 TNS       0.00 ps
    eco: after    fast  setup WNS   232.92 TNS       0.00  hold WNS     7.88 TNS       0.00 ps
    eco: after    clock pins over 60 ps at SS: 0 of 3683, worst 54.7 ps

The top's sign-off (``signoff run signoff/scl_top.toml -j 12 --record``, ended 03:00 UTC)::

    SIGNOFF PASS scl_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` is the record that these two sign-offs wrote.

Project checks
--------------

=============== ========================================== ======
check           figure                                      result
=============== ========================================== ======
xcheck          Icarus aborts elaborating the RTL of        fail
                91e6f96 (the top's job list, an array of
                structs with member writes)
latency         13 cycles (limit 18)                        pass
slvt            1.6% (limit 25%)                            pass
utilization     57.6% (limit 53% at least)                  pass
channels        10.8 um (limit 12 um)                       pass
ir-drop         VSS 1.136% + 0.225%, 1.361% (limit 2%)      pass
skew            111.1 ps at SS (limit 100 ps), 100.4 ps FF  fail
flat-timing     hold -6.1 ps at FF (setup +31.2 ps at SS)   fail
stage-margin    no endpoint                                 pass
scan            every chain                                 pass
idle-power      13.6% (limit 15%)                           pass
=============== ========================================== ======

The Icarus failure is a limit of the simulator's parser, not of the function. Commit b38460d wrote the job list
as flat fields with variable part-selects and the merged event entry whole. Icarus and the bench (Verilator)
passed it, but in CI the top's mutant run without a mutant, on the RTL as Yosys reads it, failed take_back with
row 1's counters written at row 0; this was not traced further. Commit 8c08e4b writes the job list as four job
registers and keeps the waiting ones by a case on which stay; the bench, the mutant runs and check-xcheck pass
on it. No formal equivalence between these texts and that of 91e6f96 was run.

Skew and flat timing fail on the same registers. The latest clk_pix arrival of the whole block is the top's
``u_link3/u_up_edge/out_kind[0]`` at 743.8 ps at SS, 56.7 ps after the latest top register of the tree step
(687.1 ps), and the earliest is partition 2's ``u_pixel_in/rgb[12]`` at 632.7 ps. Flat timing at FF reads hold
-6.07 ps at ``u_link3/u_up_edge/out_data[0]`` and -5.23 to -4.61 ps at four ``u_link2/u_up_edge`` registers,
which capture the partitions' up ports. Read against the partition's timing view, the top's sign-off saw
these endpoints at +7.88 ps or more, so the view is about 14 ps optimistic there. The top's up-edge registers
grew later from the tree step to the routed layout; the next top run needs their clocks held to the tree step's
arrival, or a hold margin on these endpoints that covers the view's error. Neither was tried in this run. The
flat path at FF (check-flat-timing's report on these layouts)::

    330.6  u_stripe3/u_port_tx/out_data[0]$_SDFFCE_PP0P_/CLK   launch, partition 3
    446.2  u_link3/u_up_edge/out_data[0]$_DFFE_PP_/D            after five BUFx2 hold cells
    444.7  u_link3/u_up_edge/out_data[0]$_DFFE_PP_/CLK          capture clock, 93.6 ps after the
                                                                top registers' mean of the tree step
     -6.1  slack (VIOLATED)

What is open
------------

- The layouts hold the RTL of 91e6f96. Commits 95da6d4 (a LOAD_START for a half that owes is refused), b38460d
  and 8c08e4b (the job list and event queue written for Icarus and Yosys) are RTL only here; runs p20 and t21
  lay them out (runs/relayout-run.rst).
- The skew through the hierarchy (111.1 ps) and flat hold (-6.1 ps) above.
- This run is a record run. A release needs a second run with ``--release`` from a clean checkout of the commit
  that holds its record, and none was run.

Pictures: ``runs/pictures/scl_stripe_p18_final.png`` and ``runs/pictures/scl_top_t18_final.png`` (the partitions
are drawn as blank abstracts), drawn from the runs' ``6_final.def`` by ``scripts/layout_picture.py``
(generated files).
