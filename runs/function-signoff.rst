Function sign-off of the frozen RTL
===================================

The CI target's function part (``signoff run --only lock,design,bench,coverage,mutants``) was run on a fresh
clone at commit 1387d5d, with the RTL frozen at 884737c. Both levels pass; the partition is tested where it
stands, as ``dut.u_stripe0``. The tool's lines::

    signoff 1.6d: scl_stripe (block, asap7)
    PASS  bench        14 of 14 items passed, 76 s
            note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 78 s
    PASS  mutants      2 of 2 items passed, 309 s
    signoff 1.6d: scl_top (block, asap7)
    PASS  bench        16 of 16 items passed, 64 s
            note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 74 s
    PASS  mutants      2 of 2 items passed, 551 s
    figures: bench_gpixel_s=4.4004 bench_latency_cycles=13

=====================  ===========================  ===========================
figure                 scl_top                      scl_stripe
=====================  ===========================  ===========================
lines, branches        99.6%, 98.6%                 99.8%, 98.8%
mutants, all           27 of 30                     26 of 30
mutants, control       17 of 20                     18 of 20
=====================  ===========================  ===========================

The coverage figures are from the bench at commit 0587fb2; later commits added stimulus only.

Surviving mutants, each still to get a better test:

- top 16: the pixel reset pin inverted in the always-on gate's enable. The internal reset outlasts the port
  reset, so no port shows it.
- top 20, partition 10: a clock gate's test enable or clock inverted at the cell; the gate stays open and only
  power changes.
- top 29: the top's up-port receiver returns a credit during reset; every beat is taken the next cycle, so
  nothing overflows.
- top 97: the partition's line-count register never loaded; not yet understood, since the long frame in the
  timing run does not catch it.
- top 102 and 107: a bank's write-back address select stuck, probably seen only at the RAM's idle pins.
- partition 18: the bank-0 forwarding select (its line is also uncovered, ``scl_cbank.sv``, bank-0 forwarding).
- partition 25: bit 6 of the UNDERRUN event's row field, which needs 64 or more rows.
- partition 26: bit 4 of the swap guard counter; partition 96 and 107 (control).

The bench's runs take 47 s and 51 s of processor time in all, over the 40 s that the tool advises; it notes
this and passes. Not reached by coverage, all reachable: the column and line counters saturating (a line of
about 4,100 pixels, or over 8,192 lines without a sof), bank-0 forwarding, two register-file lines and four lines
of the stream sequencer.
