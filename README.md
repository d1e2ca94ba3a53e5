# Static color limiter (SCL)

The SCL sits between the scaler and the panel compensation block of an 8K WRGB OLED TV processor. It splits
each linear RGB pixel into white and color drive, keeps a leaky stress count for every emitter of every
4x4-pixel cell of the panel, and moves luminance away from whichever emitter of a cell is stressed. Four
partitions (`scl_stripe`, one per 1,920-pixel stripe) take one pixel per cycle at 1.1 GHz, 4.4 Gpixel/s in all.
The stress map lives in DRAM and is streamed a cell row at a time over a 128-bit AXI4 master in the top
(`scl_top`). The block is built in ASAP7 with OpenROAD-flow-scripts.

![placed top level, run t12 (release run; t11 the same): four partitions, the top strip at the east with the staging SRAMs, channel stages north and south](runs/pictures/scl_top_placed.png)

**Release 1.0 (commit 302dd1f, tag `release-1.0`, runs p12 and t12): SIGNOFF PASS at both levels with the release bars, but the
block is not signed off**, because two of the project's own checks fail after at least three recorded attempts
each:

- pixel-clock skew through the hierarchy, 125.4 ps at SS against 100 ps (76.5 ps at FF; runs t12 with p12),
  set by partition registers that hang behind long-wire clock repeaters (runs/hierarchy-skew.rst; the fix of
  the third and fourth attempts cut the partition's own spread from 71.4 to 40.9 ps in a tree-stage run on
  p11's placement, and is not yet in the flow);
- RC correlation of the global-route estimate, partition 12.4% median and 36.3% at p90, top 13.0% and 49.1%,
  against 5% and 15% (runs/rc-correlation.rst).

One `make signoff SIGNOFF_FLAGS=--release` built both levels from an empty build folder in a plain clone at
302dd1f, without a stop, in 4 h 21 min (18:26 to 22:47 UTC): the partition from RTL to views in 1 h 55 min,
the top from RTL to views beside the partition's sign-off in 1 h 48 min, then the top's sign-off and the
project checks. The layouts are the same as those of the closure runs p11 and t11, which the same flow had
given in a run resumed once. The partition p12 passes with setup +12.4 ps, hold +19.2 ps and clock-pin slew
43.6 ps, the top t12 with setup +62.2 ps, hold +8.1 ps and crossings. Idle power (12.9%), summed IR drop
(1.314%), flat timing, stage margins, scan shift, SLVT, utilization, channels, latency and the four-state
check pass. The release record is runs/release-run.rst.

Release 1.1 is not yet made. The flow after release 1.0 feeds the long-wire clock repeaters ahead of their leaf
driver at both levels, feeds the four partitions from a balanced tree, plans hold with one margin a class of
endpoint and corner, and gives the partition a 69.768 x 181.440 um outline. The calibration run (p13 with t13,
tag `calibration-1.1`, runs/calibration-run.rst) signed the partition off with its clk_pix spread at 58.6 ps
(103.0 ps in p12); its top failed sign-off on two slews of the always-on gate's north clone, and the skew
through the hierarchy read 101.9 ps at SS. The first release 1.1 run (p15, runs/release-1.1-run.rst) put
4,010 hold cells in the partition against 8,882 in release 1.0, but its partition needed an ECO round for 41
slews and one clock pin, whose changed-net route did not converge, and the session ended before the top's
route; the flow changes it led to are in that record. The record run (p16, `make signoff SIGNOFF_FLAGS=--record`)
was stopped after the partition's global route: the tree read 41.7 ps at SS and the route had no slew violation,
but 24 SRAM inputs kept up to -10.2 ps of hold at FF, since the bank clocks come 21 to 26 ps after the
registers' mean (same record). No record of the release 1.1 flow has been written yet.

## Targets and results

Figures come from the run and commit named beside them; the runs table (`runs/runs.rst`) and its records
give the reports behind them. The layouts of runs p10 to p12 and t10 to t12 are of the RTL and bench of commit 96b2fc7 (merged at 0ae82a4); the earlier runs are of 884737c.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, four stripes | 4.4 Gpixel/s | 4.4004 Gpixel/s (`FIGURE gpixel_s`) | bench workload, function sign-off with the bench of 8af7d8f |
| pixel latency, port to port | at most 18 cycles | 13 cycles | bench workload, bench of 8af7d8f |
| setup at SS 0.63 V 100 C, 5% OCV, partition | 0 ps | +12.4 ps at sign-off (p10: +1.7 ps) | run p12 (302dd1f) |
| setup at SS, top | 0 ps | +62.2 ps at sign-off, no ECO round (t10: +60.8 ps) | run t12 (302dd1f) |
| hold at SS and FF, top | 0 ps | passes at every corner, worst +8.1 ps at FF | run t12 (302dd1f) |
| hold at SS and FF, partition | 0 ps | passes at every corner, worst +19.2 ps at FF | run p12 (302dd1f) |
| clock-pin slew at TT, partition | 60 ps (sign-off) | 43.6 ps, no pin over (p10: 60.4 ps on 1 of 5,698 pins) | run p12 (302dd1f) |
| clock-pin slew at TT, top | 60 ps (sign-off) | 50.5 ps, no pin over (t10: 40.5 ps) | run t12 (302dd1f) |
| static IR drop, top and partition | 1.6% and 0.4% | top 1.044% / 1.042%, partition 0.271% / 0.269% (VDD / VSS) | runs t12 and p12 (302dd1f) |
| pixel-domain skew through the hierarchy | 100 ps | 125.4 ps at SS (fails; t10 with p10: 119.3 ps), from partition 0's u_stress register at 568.2 ps to partition 2's u_regs/cb_q[6] at 693.6 ps; 76.5 ps at FF | check-skew on runs t12 and p12 |
| flat timing of both levels | 0 ps | setup +12.4 ps at SS, hold +2.2 ps at FF, in both modes | check-flat-timing on runs t12 and p12 |
| port registers to the mean clk_pix arrival, partition | 45.45 ps (sign-off) | 18.7 ps at SS over 173 port registers | run p12 (302dd1f) |
| port registers to the mean clk_pix arrival, top | 45.45 ps (sign-off) | 33.6 ps at SS over 10 port registers (clk_fab: 48.1 of 62.5 ps over 368) | run t12 (302dd1f) |
| idle standard-cell power | at most 15% of full load | 5.38 of 41.88 mW at TT for the whole block, 12.9% (t8-eco with p8: 24.5%) | check-idle-power on runs t12 and p12 |
| SLVT share | at most 25% of cells | 0.8% of all cells (1,481 of 182,149) | check-slvt on runs p12 and t12 |
| utilization, partition (cells and taps over core outside the macros) | at least 53% | 55.7% | check-utilization on run p12 (302dd1f) |
| partition die area | goal at most 13,930 um2 | 13,261 um2 (71.388 x 185.76 um) | run p12 (302dd1f) |
| top channels | at most 12 um | 10.8 um | check-channels on run t12 |
| static IR drop, both levels added | 2% a rail | VDD 1.044% + 0.271%, VSS 1.042% + 0.269%: 1.314% at most (t8-eco with p8: 2.51%) | check-ir-drop on runs t12 and p12 |
| RC correlation, nets over 20 um | 5% median, 15% at p90 | partition: 12.4% median, 36.3% at p90 over 3,105 nets; top: 13.0% and 49.1% over 2,331 nets (fails; p8 and t8: 12.1%/36.0% and 11.5%/38.9%). Three attempts are recorded in runs/rc-correlation.rst | `make techsetup-rc-check` on runs p12 and t12 |
| stage margins hold at sign-off | no endpoint | none at either level (run p9a: 1 in the partition) | check-stage-margin on runs p12 and t12 |
| partition size | about 24,000 cells (estimate) | 29,451 synthesized, 27,591 at sign-off with buffers and ties aside | run p12 (302dd1f) |
| top size, own logic | about 13,000 cells (estimate) | 16,485 synthesized, 15,159 at sign-off with buffers and ties aside | run t12 (302dd1f) |
| bench coverage, lines and branches | 90% | top 99.64% / 98.93%, partition 99.75% / 98.78% | sign-off of runs t12 and p12 |
| no control output unknown after reset (Icarus, four-state) | 0 unknown | 0 (`CHECK xcheck PASS 0 0`) | check-xcheck in the release run (302dd1f) |
| scan shift through every chain | every chain | 8 of 8 partition chains, 40 of 40 top chains, 966 cycles | check-scan on the sign-off netlists of runs p12 and t12 |
| mutants caught | 26 of 30, 14 of 20 control | top 29 and 18, partition 26 and 18 | sign-off of runs t12 and p12 |

The size plan is the measured synthesis: 29,520 cells for the partition at `SEGMENTS` = 4 and 16,355 for the
top (sign-off of runs p8 and t8-eco), above the first estimates of 24,000 and 13,000 for the causes given in the
specification (*Cells and area*). The locked `cells` values (48,000 and 26,000) are sign-off's size ceiling, not
the plan: sign-off holds the synthesized count to 1.5 times them.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `scl_pkg.sv` holds sizes, beat codes and register offsets |
| `tb/` | self-checking top-level testbench (Verilator) and the SRAM simulation models |
| `model/` | bit-exact reference model in Python, its unit tests, and the generator of `tests/cases/` |
| `models/` | Murphi models of row streaming and of the counter loop (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | technology set-up generator, synthesis hook, ORFS configurations and Tcl hooks of both levels |
| `scripts/` | floorplan generation, timing triage, and the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the list of open items (`pending`) |
| `doc/` | specification, ports and registers, design review, integration notes, flow guide |
| `runs/` | table of runs, a record of each run that decided something, layout pictures |

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, rumur for `make model`, and the `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` at both levels signs the block off. The ASAP7 kit is taken from the
installed OpenROAD-flow-scripts platform.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, the lock, design and bench checks of `signoff` at both levels, the
four-state reset simulation, the self-tests of the project's checks, the partition's flow through global
placement with its floorplan and scan check, and the early sign-off of both levels.

Other targets:

| target | what it does |
|---|---|
| `make model` | Murphi models (outside CI; about ten minutes) |
| `make measure` | the specification's fabric-latency and commit-trip figures from a measurement bench on an 8K-timed raster (outside CI; about five minutes) |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make stripe-place`, `stripe-cts`, `stripe-route`, `stripe-final` | partition flow, stage by stage |
| `make top-place`, `top-cts`, `top-route`, `top-final` | top flow, stage by stage |
| `make views` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) into `build/views/`; the last were written by the release run's `make signoff` (p12 and t12, 302dd1f), from the layouts that `signoff run --release` passed at both levels |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's checks; the top is floorplanned and placed against the placed partition's early views while the partition is routed, the partition's sign-off, its idle-power run and the reset check go beside the top's flow, and the checks after both sign-offs side by side (`make signoff-checks`). Release 1.0's run took 4 h 21 min |
| `make checks` | the project's own checks of the targets that `signoff` does not measure |
| `make techsetup-rc-check` | global-route capacitance against OpenRCX on a routed run (`TECHSETUP_RC_RUN`, the partition's by default) |
| `make stripe-eco`, `top-eco` | ECO round on a routed level, on its extracted parasitics: register and macro clock pins over 60 ps of slew at SS (80 ps in the partition) get a buffer a cluster, then slew (20% under each limit), hold (a hold cell at each endpoint under 10 ps at SS or 8 ps at FF) and setup (30 ps) repair, and a detailed route of the whole level again along its global routes (`ECO_REROUTE=changed` reroutes only the touched nets and `auto` does so when at most 200 cells changed; neither is the default, since on runs t7 and p15 such a route stayed at hundreds of violations), in the `eco` variant under `build/eco_work/`. A round whose router leaves no violation replaces the level's final files (the routed ones stay as `6_route.*`). `make signoff` runs each once after a new route |

### Release procedure

A release compares its figures with the record in `runs/signoff.csv`, and `signoff` will not write the record in
a release run. A release whose figures move against the record therefore takes two runs of the same flow:

1. `make signoff SIGNOFF_FLAGS=--record` from an empty build folder, then commit the `runs/signoff.csv` that it
   wrote;
2. `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit with an empty build folder.

The flow repeats its layouts exactly when its inputs are the same, since every stage's thread count is pinned
(release 1.0's run gave the same layouts as the closure runs p11 and t11). Any change to a flow input between
the two runs needs a new record.

The ECO targets are defined in `flow/common/eco.mk`, which the Makefile includes. The level must be routed
first, because neither target runs the flow before it. The rounds run so far are recorded in
runs/second-pass.rst and runs/third-pass.rst.

`build/` holds every generated file; make a link from `build` to a folder under `/var/cache` to keep it
out of the checkout.
