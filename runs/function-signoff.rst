Function sign-off of the frozen RTL
===================================

The CI target's function part (``signoff run --only lock,design,bench,coverage,mutants``) was run at both levels
on the RTL frozen at 884737c, first with the bench of commit bea1405 and then with the bench of commit 8af7d8f.
The partition is tested where it stands, as ``dut.u_stripe0`` to ``dut.u_stripe3``. Both levels pass both times.
The tool's lines for the second run::

    signoff 1.6d: scl_top (block, asap7)
    PASS  bench        16 of 16 items passed, 189 s
            note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 198 s
    PASS  mutants      2 of 2 items passed, 1127 s
            note: survivor 20 (all): rtl/scl_icg.sv:9: u_stripe0.u_gate_always.scan_en inverted at pin SE of ...
            note: survivor 29 (all): rtl/scl_top_port_rx.sv:18: the value after 'if (rst) begin' stuck at 1, ...
            note: survivor 102 (control): rtl/scl_cbank.sv:488: 'wb_bank == 3'(b)' stuck at 1, ...
            note: survivor 107 (control): rtl/scl_cbank.sv:488: 'wb_bank == 3'(b)' stuck at 1 in ...
    signoff 1.6d: scl_stripe (block, asap7)
    PASS  bench        14 of 14 items passed, 150 s
            note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 157 s
    PASS  mutants      2 of 2 items passed, 600 s
    figures: bench_gpixel_s=4.4004 bench_latency_cycles=13

==================  ==================  ==================  =====================  =====================
figure              scl_top, bea1405    scl_top, 8af7d8f    scl_stripe, bea1405    scl_stripe, 8af7d8f
==================  ==================  ==================  =====================  =====================
lines, branches     99.64%, 98.63%      99.64%, 98.90%      99.75%, 98.75%         99.75%, 98.75%
mutants, all        27 of 30            28 of 30            26 of 30               26 of 30
mutants, control    17 of 20            18 of 20            18 of 20               18 of 20
simulated time      1,116 us            1,165 us            1,154 us               1,165 us
processor time      38.5 s              49.6 s              41.2 s                 40.1 s
==================  ==================  ==================  =====================  =====================

Processor time follows the machine's load (a load average of 14 during the second top run), so the simulated
time of the eleven runs is the figure to compare. The new checks add 4% to it.

Always-on gate at power-up (top mutant 16)
------------------------------------------

The mutant inverts the pin term of the top's always-on gate enable, so the gate is open out of reset and shut in
reset unless ``always_en_q`` is already set. It can only show from a power-up state with that register clear.
The mutant runs start from all ones unless a run says otherwise, so the register powered up set and the mutant was
the design itself. From a start with it clear, the pixel domain is frozen through the port reset. Where the
internal reset register also powered up clear, the partitions leave reset with their own state, and where it
powered up set, the synchronized reset comes a few cycles after the port reset ends and clears everything anyway.

We changed the power-up sequence of every run and gave every run its own random start (``+verilator+rand+reset+2``
with the seed set to the run's place in the list):

- All three resets start together. The fabric and register resets end after the minimum length, and the pixel
  reset is held for another minimum length. While it is held the AXI master must issue nothing, an ID read raised
  meanwhile must wait for the pixel domain, and a line of pixels sent meanwhile must be dropped.
- Every vo field (valid, sol, sof and wrgb) must read 0 from the 13th clk_pix cycle of any pixel reset on, the
  power-up reset included. Before, only vo_valid was checked.
- After power-up every top register must read its reset value, and each partition's PSTATUS and THRESH must read 0.

The mutant is now caught in the idle run (STATUS reads 0x278 after power-up) and would also fail the
reset_axi_sweep run (vo_valid in the reset). Of 40 random starts tried on a scratch build, six show it. The other
starts either power the register up set or reset the top fully a few cycles late, and no port shows those. Each
new check was seen to fail on a bad input: the register and output checks on this mutant, and the idle-master
check on a scratch top that raised ARVALID during the pixel reset.

Long frame (top mutant 97)
--------------------------

The mutant leaves a partition's LINES - 1 register at its power-up value, so lines past LINES count as inside the
raster. The timing run's long frame followed an early sof, whose own underrun already set the sticky bits, and the
sequencer reloads row 0 at the false swap, so neither pixels nor the map showed it. The timing run now sends a
21-line frame right after a full frame and checks that STATUS shows no underrun. With the mutant, stripe 2 reports
one.

Runt line in the slots (top mutant 101)
---------------------------------------

With the new seeds, the timing run no longer caught mutant 101 (held updates of a runt line never dropped from
their slots), which the old seed had caught by chance in the odd line lengths. The runt lines of the trace G case
are 4 pixels followed at once by a line start, so their update is dropped before it reaches a slot. Line 2 of that
case is now a runt of 24 pixels, whose held updates of cells 0 to 5 are in their slots when the line ends. The
mutant keeps them, the next line's updates find the slots full, and the map shows the stale cells.

Survivors
---------

No test change catches these, and we give the reason for each.

- Top 20 and partition 10: a clock gate's test enable or clock pin changed. The group gate stays open and only
  power changes.
- Top 29: the top's up-port receiver sends a credit in reset, so the partition leaves reset with 17 credits. The
  top's receiver takes every beat the next cycle and has no buffer that could overflow, so no port shows it.
- Top 102 and 107: a bank's address select takes the writeback address while the writeback reads another bank.
  This matters only when a load write and a writeback read meet in one cycle. A half is loaded only after its own
  writeback, and an underrun abandons an open load, so in all eleven runs no such cycle occurs (counted on a
  scratch build). It would need a load word still waiting at the exact cycle of an underrun swap.
- Partition 18: forwarding from bank 0's second update slot. In a scratch build neither the eleven runs nor 2,400
  random lines of 1 to 70 pixels filled that slot. Consecutive reads of one cell are merged, which leaves bank 0
  free for its first slot, and we found no input that keeps it busy long enough. The slot's two lines in
  ``scl_cbank.sv`` are the uncovered ones for the same reason.
- Partition 25: bit 6 of the UNDERRUN event's row. The top uses only the event type, so no register or port shows
  the row.
- Partition 26: bit 4 of the swap guard inverted before the decrement. The guard still counts 32 cycles from a swap
  to zero and is only compared with zero, so the mutant is equivalent. The tool's bounded proof did not reach
  32 cycles.
- Partition 96: a counter read of an invalid half that still reaches the bank. Its data is replaced by zero, and
  only the timing of streaming accesses changes.
- Partition 107: a write header's expect flag lasts one cycle. The top sends a write's data beat right after its
  header and within the credit round trip, so the data beat is always in the receive buffer when the header is
  taken. The partition alone fails this way (the tool's proof shows it), but not behind the top.

Not reached by coverage, all as before: the column and line counters saturating (a line of about 4,100 pixels, or
over 8,192 lines without a sof), bank 0's second update slot, two register-file lines and two lines of the stream
sequencer (two fewer than before, since the new seeds reach them).
