Row-streaming RTL laid out: runs p19, t19, t20, p20 and t21
===========================================================

What was run
------------

These runs lay out the RTL of commit 8c08e4b: the three row-streaming and commit fixes of 91e6f96, the refused
LOAD_START of 95da6d4 and the job list as four job registers. Runs p18 and t18 (runs/row-streaming-run.rst)
held the RTL of 91e6f96 only.

- p19 and t19: one ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a plain clone, with
  the flow of 6be9f08 (the late-gate rule of both tree steps and the top's hold margin at partition outputs).
  The partition signed off; the top's ECO round was adopted although it made timing worse, and the top failed
  sign-off.
- t20: the same clone moved to ecd6d53 (gap metal and the ECO adoption rule below) and ``make signoff`` started
  again; its stamps kept every partition stage and the top's stages up to the tree step. It was lost with the
  machine during its detailed route; no figure of it past global route was kept.
- p20 and t21: one ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a plain clone at
  ecd6d53 on the new machine. The partition's inputs are those of p19, so p20 repeats p19 with pinned thread
  counts.

Partition p19
-------------

The RTL of 8c08e4b first spread the partition's tree 58.9 ps at SS: the gates of ``u_regs`` sat behind the
builder's delay buffers, 45 ps after the leaves' target. Commit 6be9f08 feeds such a gate ahead of the tree
buffer in front of it (up to two levels) before the leaf passes, and the same placement then spread 38.0 ps.

The global-route estimate read setup -27.8 ps at SS, with 4,068 hold cells and 2 slow-wire repeaters after the
mend. The detailed route took 15.9 minutes on 12 threads to 0 violations. The flow's extraction read setup
-47.45 ps at SS (TNS -90.84 ps) and hold +10.26 ps at FF, and the ECO round repaired setup to +17.70 ps; after
its reroute the level read setup +18.80 ps, hold +26.25 ps at SS and +10.26 ps at FF, and the round was
adopted. The partition's sign-off::

    SIGNOFF PASS scl_stripe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +19.5 ps (``rst_pix_n`` to ``u_gate_always/u_cell/ENA``), hold +10.3 ps at FF, +26.3 ps at SS
and +15.9 ps at TT, port-register skew 14.1 ps, clock slew 49.95 ps at TT, cell area 5,344.8 um2 on a die of
12,659 um2, 30,427 synthesized cells, 41.44 mW on the bench's workload at TT, static IR drop 0.228% and
0.225%, bench lines and branches 99.76% and 98.81%, mutants caught 26 of 30 and 17 of 20 of the control set,
4.4004 Gpixel/s and a latency of 13 cycles.

Top t19
-------

The top's tree step fed two late register-group gates ahead of their tree buffers: ``u_link0`` one level and
``u_link3`` two levels. On t18's placement the gate of ``u_link3/u_up_edge`` (34 registers) had already been
41 ps after every other top register at the tree step (737.9 ps there against 743.8 ps routed), so it was late
from the tree step on, not made late by routing. After five feed passes the top's registers sat at 646.8 to
697.7 ps at SS and the partition registers within 0.6 ps of the top's mean; the partition's mean insertion was
487.8 ps at SS and 270.4 ps at FF. The hold margin of ee6a8b9 (15 ps more hold uncertainty on the 144 registers
that capture partition outputs) was in the tree step and the ECO round.

Global route placed 1,986 hold buffers; the detailed route took 28.1 minutes to 0 violations. The extraction
read setup +39.66 ps at SS, hold +10.66 ps at SS and +11.84 ps at FF, and one slew violation. The ECO round put
four buffers into three nets, moved one of them 43.4 um, rerouted the whole level and ended at setup -37.30 ps
and hold -25.00 ps at SS (-7.45 ps at FF) with two slew violations. The flow adopted it, and the top's sign-off
failed on slack and on slew: ``u_gate_always/u_cell_north/SE`` 0.3471 ns and ``ENA`` 0.3457 ns against 0.32 ns.

The layout before the round (``signoff run signoff/scl_top.toml -D top_layout=.../6_route.odb --only
slack,electrical``, output folder of its own) passed slack (+39.7 ps setup, +10.7 ps hold) and failed
electrical at the same pin, SE 0.4017 ns. The net runs from a BUFx16f at (142.8, 10.5) over 183.2 um of M5
and 20 um of M4 through the gap between partitions 1 and 2 to the gate at (163.2, 193.9); ENA takes the same
route. M5's resistance over that length is what the slew reads.

Commit ecd6d53 closes M2, M3 and M5 in the partition gaps, so a crossing takes M7, and the ECO round's own
global route does the same. The round is no longer adopted (it stops, and no ``6_1_fill.odb`` is written) when
it leaves a worst slack below zero and worse than before it, or adds slew or capacitance violations.

Run t20 took ecd6d53 from the top's global route: the gaps were closed ("M2, M3 and M5 closed" for three gaps)
and global route placed 467 hold buffers. The machine was replaced during its detailed route.

Partition p20
-------------

Every stage of p20 gave the figures of p19: the tree step fed the same late gates of ``u_regs`` and read::

    cts: clk_pix spread 38.0 ps at SS, u_ctrl/event_count_q[2]$_SDFF_PP0_/CLK at 504.8 to
         u_cbank/g_bank[1].u_sram/u_ram/clk at 542.8 ps (limit 45 ps)

Global route placed 4,068 hold cells with 68 pins kept free for setup, and the detailed-route stage took
15.1 minutes on 12 threads to 0 violations. The ECO round::

    eco: before   slow  setup WNS   -47.45 TNS     -90.84  hold WNS    26.25 TNS       0.00 ps
    eco: before   fast  setup WNS   262.52 TNS       0.00  hold WNS    10.26 TNS       0.00 ps
    eco: 16 new, resized or moved cells, 0 nets unrouted
    eco: after    slow  setup WNS    18.80 TNS       0.00  hold WNS    26.25 TNS       0.00 ps
    eco: after    fast  setup WNS   262.52 TNS       0.00  hold WNS    10.26 TNS       0.00 ps

The partition's sign-off (``signoff run signoff/scl_stripe.toml -j 6 --record`` inside ``make signoff``)::

    SIGNOFF PASS scl_stripe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are those of p19 above.

Top t21
-------

The tree step fed the same gates as in t19 and ended with the same arrivals::

    cts: after the feeds slow: top registers mean 660.2, 646.8 to 697.7 ps; partition pins 172.9 172.6
         172.3 171.9 ps; partition registers +0.6 +0.3 +0.0 -0.4 ps from the top's mean

Global route closed M2, M3 and M5 in the three gaps, placed 467 hold buffers and ended without overflow
(218,458 um). The detailed route took 28.3 minutes on eight threads to 0 violations (178,885 um). The
extraction read 12 slew violations and hold +6.92 ps at FF, and the ECO round (five cells, full reroute) was
adopted::

    eco: before   slow  setup WNS    24.14 TNS       0.00  hold WNS    22.97 TNS       0.00 ps
    eco: before   fast  setup WNS   276.05 TNS       0.00  hold WNS     6.92 TNS       0.00 ps
    eco: before   max slew 12, max capacitance 0 violations
    eco: after    slow  setup WNS    24.72 TNS       0.00  hold WNS    22.54 TNS       0.00 ps
    eco: after    fast  setup WNS   278.35 TNS       0.00  hold WNS    10.33 TNS       0.00 ps
    eco: after    max slew 0, max capacitance 0 violations
    eco: after    clock pins over 60 ps at SS: 0 of 3683, worst 53.9 ps

The first top sign-off of the run (at ecd6d53) passed, but ``make signoff`` then failed its own
``top-sources-check``: the committed bump source file lacked the east VSS column at x 318.064 um (32 supply
points), which the top's die of 328.32 um takes. That file had been generated on the t8 die, before the die
grew to its present size, and the earlier run records do not give this check's result. Commit
424f09c holds the file generated again (``make top-sources``); ``top-sources-check`` passed on it, and the
top's sign-off was run again in the same clone at 424f09c on the same layout (``signoff run
signoff/scl_top.toml -j 12 --record``), then ``make signoff-checks`` and ``make view-files``. Both top sign-offs
read the same worst drops (VDD 1.075%, VSS 1.142%)::

    SIGNOFF PASS scl_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

======================================= ============== ==============
figure                                  t18 (91e6f96)  t21 (8c08e4b)
======================================= ============== ==============
setup at SS                             +42.2 ps       +24.7 ps
hold, SS / FF                           +26.8 / +7.9   +22.5 / +14.3
clock-pin slew at TT                    39.2 ps        43.7 ps
port registers to the mean arrival      48.8 ps        49.9 ps (clk_fab)
synthesized cells                       17,571         17,255
cell area                               3,288.1 um2    3,290.4 um2
power (bench workload, TT)              185.6 mW       186.4 mW
static IR drop, VDD / VSS               1.069 / 1.136% 1.075 / 1.142%
bench lines / branches                  99.58 / 99.07% 99.35 / 98.43%
mutants caught, all / control           29 / 17        29 / 18
======================================= ============== ==============

``runs/signoff.csv`` is the record that the partition's sign-off and the top's second sign-off wrote.

Project checks
--------------

These ran on p20 and t21 after the top's second sign-off (``make signoff-checks``; check-xcheck inside
``make signoff``).

=============== ========================================== ======
check           figure                                      result
=============== ========================================== ======
xcheck          no control output unknown after reset       pass
latency         13 cycles (limit 18)                        pass
slvt            1.6% (limit 25%)                            pass
utilization     58.0% (limit 53% at least)                  pass
channels        10.8 um (limit 12 um)                       pass
ir-drop         VSS 1.142% + 0.225%, 1.367% (limit 2%)      pass
skew            73.8 ps at SS (limit 100 ps), 62.8 ps FF    pass
flat-timing     hold +4.3 ps at FF, setup +11.4 ps at SS    pass
stage-margin    no endpoint                                 pass
scan            8 partition and 40 top chains               pass
idle-power      6.244 of 43.905 mW, 14.2% (limit 15%)       pass
rc-correlation  partition 12.6% / 33.5%, top 12.6% / 50.2%  fail
=============== ========================================== ======

``make signoff`` itself ended with an error at ``top-sources-check`` (above); the rerun of that check, of the
top's sign-off, of the checks after both sign-offs and of ``make view-files`` passed. The RC correlation is
not part of ``make signoff``; it was run on its own (runs/rc-correlation.rst).

The skew check's ends at SS are partition 0's ``u_port_rx/buffer_q[175]`` at 676.8 ps and partition 2's bank
1 SRAM clock at 750.6 ps; at FF ``u_link1/u_down_edge/credit_out`` at 364.4 ps and a ``u_link1`` up-hop stage at
427.2 ps. The top's up-edge registers, the late end of t18, now lie inside the spread. Flat timing of both
levels read setup +11.4 ps at SS and hold +4.3 ps at FF in both modes; the top's sign-off, against the
partition's timing views, read setup +24.7 ps and hold +14.3 ps.

What is open
------------

- This is a record run. A release needs a second run with ``--release`` from a clean checkout of the commit
  that holds its record, and none was run.
- The RC correlation of the global-route estimate fails on these layouts as on the earlier ones
  (runs/rc-correlation.rst).
- The weaknesses of the bench and the RTL texts listed in the design review and in the row-streaming record
  stand: no formal equivalence between the job-list texts of 91e6f96, b38460d and 8c08e4b was run.

Surviving mutants
-----------------

The sign-offs of p20 and t21 passed their mutant bars, and these mutants survived the bench (as the reports
name them). No test has been written for them; they stay open:

- partition 10: ``rtl/scl_icg.sv`` line 9, ``u_gate_always.clk`` inverted at pin CLK of ``u_gate_reg.u_cell``;
- partition 18: ``rtl/scl_cbank.sv`` line 565, ``pixel_bank == 3'd0`` stuck at 0 in ``u_cbank.hit_extra``;
- partition 26: ``rtl/scl_stripe_ctrl.sv`` line 234, bit 6 of ``u_ctrl.underrun_row_q`` inverted on an underrun;
- partition 27: ``rtl/scl_cbank.sv`` line 385, ``guard_q[4]`` inverted in ``guard_q - 6'd1``;
- partition control 95, 97 and 108: ``wb_read_q`` stuck at 1 in ``u_cbank.wb_fifo_half_q``, ``use_q[6]``
  stuck at 1 in ``u_cbank.need_6``, ``u_ctrl.expect_data_q`` stuck at 0;
- top 20: ``rtl/scl_icg.sv`` line 9, ``u_stripe0.u_gate_always.scan_en`` inverted at pin SE of
  ``u_stripe0.u_gate_reg.u_cell``;
- top control 102 and 106: ``rtl/scl_cbank.sv`` line 510, ``wb_bank == 3'(b)`` stuck at 1 in a bank SRAM's
  address of partitions 2 and 3.

Pictures: ``runs/pictures/scl_stripe_p20_final.png`` and ``runs/pictures/scl_top_t21_final.png`` (the
partitions are drawn as blank abstracts), drawn from the runs' ``6_final.def`` by ``scripts/layout_picture.py``
and ``scripts/scl_top_picture.py`` (generated files).
