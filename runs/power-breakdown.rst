Idle power breakdown
====================

The block's standard cells draw 11.64 mW idle against 47.43 mW at full load at TT, 24.5% against the
specification's 15% (check-idle-power on top run ``t8-eco`` with partition run ``p8``). The figure adds the top's
own cells to four copies of one partition, each level taken from its sign-off power run. We broke both states
down by level, clock domain and kind of cell to see where the idle power goes, and tried one of the fixes on a
copy of ``p8``.

What was run
------------

For each of the four sign-off power runs (``scl_stripe`` and ``scl_stripe-idle`` on ``p8``, ``scl_top`` and
``scl_top-idle`` on ``t8-eco``) we opened an OpenROAD session on sign-off's own inputs: the layout it exported
(``layout/final.odb``), its TT SPEF, the TT Liberty files, its port loads and drivers (``power/ports.sdc``) and
its activity (``activity/activity.tcl``). Sign-off writes no VCD or SAIF. Its activity is a toggle rate and duty
for every pin, counted from the testbench's workload and idle runs, and we read it as sign-off does, so every pin
is annotated. We then ran ``report_power`` and took each instance's power.

After the power was taken, the session read sign-off's mode SDC (``power/mode.sdc``) to sort the instances:

- Kind follows sign-off's own grouping (``power/clocks.log``): registers, clock-network cells (clock buffers,
  ICGs and any cell whose output carries a clock) and the rest as combinational logic. Macros (SRAMs, and the
  partitions at the top) are left out, as the check leaves them out.
- A register belongs to the clock of its clock pin and a clock-network cell to the clocks at its output. A
  combinational cell belongs to the clocks of the registers, macro outputs and input ports in its fan-in cone
  (``get_fanout``).
- A walk down each clock net from its port labels every clock cell and register with the first ICG above it,
  which is the root gate of the specification's Clock gating section.

Our totals agree with sign-off's ``report.json`` to within 0.1 uW at every run, kind by kind, because the
inputs and the activity are the same (``std`` below is ``power_mw`` less ``macro_power_mw``).

=======================  ==============  ==============  ==============  ==============
figure, mW               p8 full load    p8 idle         t8-eco full     t8-eco idle
=======================  ==============  ==============  ==============  ==============
ours, standard cells     10.3315         2.0967          6.1008          3.2540
sign-off                 10.3315         2.0967          6.1008          3.2540
=======================  ==============  ==============  ==============  ==============

Note that sign-off's ``leakage_power_mw`` of the partition (1.05 mW) is almost all SRAM. The eight
``fakeram7_128x64`` models leak 1.031 mW, which the check removes with the macros, and the partition's standard
cells leak 16 to 20 uW.

Breakdown by kind
-----------------

Dynamic power is internal plus switching power. Leakage is split by threshold voltage over all cells of the
level. The block column is the top plus four partitions.

=================  ========  ========  ==========  ==========  ==========  ==========
mW                 p8 full   p8 idle   t8-eco      t8-eco      block       block
                                       full        idle        full        idle
=================  ========  ========  ==========  ==========  ==========  ==========
clock tree         2.722     0.669     2.994       1.769       13.881      4.444
registers          3.593     0.446     2.320       1.392       16.693      3.178
combinational      4.000     0.962     0.772       0.076       16.772      3.922
leakage RVT        0.005     0.006     0.003       0.003       0.023       0.029
leakage LVT        0.006     0.008     0.006       0.007       0.029       0.037
leakage SLVT       0.005     0.006     0.007       0.007       0.028       0.031
total              10.332    2.097     6.101       3.254       47.427      11.641
=================  ========  ========  ==========  ==========  ==========  ==========

Leakage of all standard cells is 0.1 mW idle, under 1% of the idle figure. The idle power is dynamic.

Breakdown by clock and root gate
--------------------------------

Every cell of the partition is on clk_pix. At the top, clk_fab and clk_reg have no root gate and clk_pix has
three (the specification's Clock gating section). A combinational cell fed from two clocks is counted as mixed
(1.6 uW at full load).

========================================  ========  ========  ==========  ==========
dynamic power, mW                         p8 full   p8 idle   t8-eco      t8-eco
                                                              full        idle
========================================  ========  ========  ==========  ==========
clk_pix tree above the root gates         0.076     0.076     0.356       0.356
GATE_ALWAYS / u_gate_always tree          0.598     0.592     1.072       1.072
GATE_ALWAYS / u_gate_always registers     0.471     0.416     1.292       1.214
GATE_PIPE tree                            1.407     0.000     --          --
GATE_PIPE registers                       2.524     0.030     --          --
GATE_BANK tree                            0.642     0.000     --          --
GATE_BANK registers                       0.598     0.000     --          --
GATE_REG tree and registers               0.000     0.000     --          --
u_gate_stream tree                        --        --        1.190       0.001
u_gate_stream registers                   --        --        0.808       0.000
clk_pix combinational                     4.000     0.962     0.687       0.076
clk_fab tree                              --        --        0.370       0.334
clk_fab registers                         --        --        0.218       0.176
clk_fab combinational                     --        --        0.083       0.000
clk_reg, all                              --        --        0.008       0.008
========================================  ========  ========  ==========  ==========

What stays busy when idle:

- Partition, 0.96 mW of combinational logic. The testbench's idle run keeps vi_rgb toggling at the full rate
  with vi_valid low (5.4e8 transitions per second a bit). The input register ``rgb_q`` and the next stage
  ``rgb`` in ``scl_pixel_in`` load every cycle, and the first stages of the decomposition follow them: 0.696 mW
  in ``u_decomp``, 0.050 mW in ``u_pixel_in`` and 0.160 mW in the hold buffers on the input ports.
- Partition, always-on branch. Its tree takes 0.592 mW and its registers 0.416 mW, of which 0.241 mW are the
  134 registers of ``u_pixel_in``, 0.064 mW the port receiver, 0.055 mW the port transmitter and 0.047 mW the
  control.
- Top, always-on branch. Its tree takes 1.072 mW (133 cells spanning the four stripes). The 576 channel stage
  registers of ``u_link0`` to ``u_link3`` take 0.767 mW and the port transmitters and receivers 0.420 mW. The
  channel data registers hold the same value while idle (their outputs do not toggle), so this is clock-pin
  power alone: ``scl_chan_stage`` loads ``out_data`` and ``out_kind`` every cycle.
- Top, clk_fab: 0.334 mW of tree and 0.176 mW of registers (AXI master and the FIFOs' fabric sides), with
  nothing to do.

Savings
-------

Each saving is from the tables above. The full-load figure also moves where a fix stops activity during the
workload's blanking (vi_valid duty 0.62) or while the stripe ports are quiet (sd_valid duty 0.07), and the
ratio is taken against the moved figure. The rows add up from the top.

==================================================  ============  ============  ============  ==========
fix                                                 idle saving   full-load     block idle    share
                                                    mW            change mW     mW
==================================================  ============  ============  ============  ==========
none (t8-eco with p8)                               --            --            11.64         24.5%
pixel input register loads only with a valid        3.8           -1.5          7.84          17.1%
pixel (``rgb_q`` on vi_valid, ``rgb`` on valid_q)
channel stage and port data registers load only     1.0           -0.75         6.84          15.1%
with a valid word (top always-on branch)
gate clk_fab (and clk_reg) at the root while no     0.5           0             6.34          14.0%
AXI4 or register transfer is pending
threshold voltage by timing need, every LVT and     0.06          -0.05         6.28          13.9%
SLVT cell to RVT (bound)
==================================================  ============  ============  ============  ==========

- The input register fix takes the 0.241 mW of ``u_pixel_in`` registers, the 0.696 mW of ``u_decomp`` and the
  0.050 mW of ``u_pixel_in`` logic from each partition. The registers would sit behind one synthesis ICG group,
  whose own clock pin stays. The 0.160 mW of port hold buffers stays, since it follows the port.
- The channel fix takes about 0.72 mW of the 0.767 mW of link registers (34 of the 36 registers of a stage) and
  about 0.3 mW of port registers. The leaf buffers that would then drive only the new ICGs are not counted. They
  are part of the 1.07 mW tree and could add up to about 0.5 mW more.
- A root gate on clk_fab can save at most the 0.51 mW that the domain draws idle. Its enable logic and the
  crossing registers that must see a new request stay on.
- Threshold voltage recovery cannot help. Swapping every LVT and SLVT standard cell to RVT would save 12.8 uW
  per partition and 13.2 uW at the top when idle, 65 uW for the block (RVT leaks 0.10 of LVT and 0.01 of SLVT in
  the TT Liberty files, averaged over the cells used). The trial below made 3,576 such swaps in ``p8`` and
  moved the share the wrong way, because the RVT cells lowered the full-load power more than the idle power.

The first two fixes are RTL changes (``scl_pixel_in``, ``scl_chan_stage`` and the port transmitter and
receiver) and need both levels rebuilt. Without the clk_fab gate the block lands at about 15.1%, so we would
make all three.

Threshold voltage recovery trial
--------------------------------

A trial script (not kept in the flow, see the end of this section) swaps LVT and SLVT cells to their RVT twin in place wherever the setup slack
through the cell stays above ``SCL_VT_RECOVERY_MARGIN`` (20 ps by default) and hold and slew stay met. It runs
in passes from the largest slack down (``SCL_VT_RECOVERY_STEPS``, 200 ps to 0 ps over the margin), times the
design again after each pass, undoes a swap that broke timing and leaves that cell alone from then on. A pass
that left any corner's worst slack lower than both the margin and its value before the pass is taken back whole.
Clock-network cells and cells marked dont_touch are never swapped.

A swap needs no routing change. For every one of the 212 masters, the RVT twin in
``asap7sc7p5t_28_R_1x_220121a.lef`` has the same SIZE, CLASS, SITE, pins and obstructions as the LVT and SLVT
master, apart from the threshold implant layers (a script compared the LEF files master by master).

We ran it on a copy of the ``p8`` database (``6_final.odb`` copied into ``build/vt_trial/``) in the flow's own
session: ORFS ``run`` with the partition's configuration, the slow and fast Liberty files, the SDC and sign-off's
``p8`` extraction read at both corners, on two threads. The script found 4,831 of the 10,173 LVT and SLVT
instances usable. The others are fillers, decaps and taps (physical only), clock-network cells, and cells whose
twin is on the don't-use list. It swapped 3,576 cells (3,553 LVT, 23 SLVT) and undid 1,204 swaps.

The first version took the timer's incremental figures after each swap. It reported a worst setup slack of
-1,133.8 ps at SS, while ``report_checks`` in the same session and a fresh load of the written database both gave
+7.71 ps, and it had left one new slew violation (324.17 ps against 320 ps at
``u_decomp/r11_residue_q[5]$_DFF_P_/D``) that it did not check. The script now updates timing in full after each
set of swaps and undoes any swap that drives a pin over its slew limit. The figures below are from that version.

==============================  ============  ============
``p8`` copy                     before        after
==============================  ============  ============
setup WNS at SS                 +7.71 ps      +7.71 ps
hold WNS at SS                  +47.19 ps     +60.18 ps
setup WNS at FF                 +237.95 ps    +237.95 ps
hold WNS at FF                  +19.69 ps     +21.88 ps
TNS, setup and hold             0             0
slew and capacitance            0             0
violations
cells RVT / LVT / SLVT          69,844 /      73,420 /
                                9,656 / 517   6,103 / 494
leakage at SS                   135.8 uW      106.6 uW
leakage at FF                   9.07 uW       7.36 uW
full load at TT                 10.332 mW     10.288 mW
idle at TT                      2.097 mW      2.089 mW
==============================  ============  ============

The TT rows come from our power session on sign-off's ``p8`` layout with the same 3,576 swaps applied and
sign-off's activity. The partition's idle power falls by 8.1 uW (5.5 uW leakage and 2.6 uW dynamic) and its
full-load power by 43.8 uW, most of it the lower internal power of the RVT cells. Across four partitions that
is 0.03 mW idle and 0.18 mW at full load, so the idle share moves from 24.54% to 24.57%. The swap is worth making
for leakage at the slow corner (21% lower) but does nothing for the idle target.

The script took 517 s on the shared machine, and the whole trial 11 minutes 9 seconds with 120 s of loading and a
peak of 1.6 GB. Most of the time is the full timing update after each set of swaps.

What was not run
----------------

- The first three fixes in the savings table were later made in the RTL (input stage, stripe-port and
  channel-stage data registers, clk_fab root gate) and tested by the bench, but no layout or power run has been
  made with them, so their savings are still the estimates from the tables above.
- The recovery script is not part of the flow: at 0.1 mW of leakage in the whole block's idle power it cannot
  move the idle share, and its trial script was not kept.
- The trial database went through no router, DRC, LVS or sign-off run. Timing came from the flow's own session
  (SS and FF Liberty files, the SDC without sign-off's mode settings) with sign-off's SS extraction at both
  corners, since sign-off's SS and FF SPEF files of ``p8`` are the same file.
- The recovery script was not tried on the top.
- SRAM power is out of these figures, as it is out of the check.

