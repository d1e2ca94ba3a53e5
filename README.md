# Static color limiter (SCL)

The SCL sits between the scaler and the panel compensation block of an 8K WRGB OLED TV processor. It splits
each linear RGB pixel into white and color drive, keeps a leaky stress count for every emitter of every
4x4-pixel cell of the panel, and moves luminance away from whichever emitter of a cell is stressed. Four
partitions (`scl_stripe`, one per 1,920-pixel stripe) take one pixel per cycle at 1.1 GHz, 4.4 Gpixel/s in all.
The stress map lives in DRAM and is streamed a cell row at a time over a 128-bit AXI4 master in the top
(`scl_top`). The block is built in ASAP7 with OpenROAD-flow-scripts.

![routed top level, run t21: the four partitions in a row (drawn as blank abstracts), the top strip at the east with the staging SRAMs, channel stages north and south](runs/pictures/scl_top_t21_final.png)

**Current layout (runs p20 and t21, `make signoff SIGNOFF_FLAGS=--record`): SIGNOFF PASS at both levels.** The
layouts hold the RTL of commit 8c08e4b (the row-streaming and commit fixes of 91e6f96 and 95da6d4, and the top's
job list as four job registers) with the flow of ecd6d53; the top's sign-off ran at 424f09c, whose bump source
file follows the die, on the same layout. `runs/signoff.csv` is the record that these sign-offs wrote
(runs/relayout-run.rst). The partition passes with setup +19.5 ps and hold +10.3 ps, the top with setup +24.7 ps
and hold +14.3 ps, and every project check but one passes on these layouts: skew through the hierarchy reads
73.8 ps at SS and flat timing of both levels +11.4 ps setup and +4.3 ps hold. The RC correlation of the
global-route estimate stays open (12.6% median and 33.5% at p90 in the partition, 12.6% and 50.2% in the top,
against 5% and 15%; runs/rc-correlation.rst). The RTL on this branch is the RTL of the layouts. No ECO script or
metal patch of an earlier layout is kept: the ECO round of `flow/common/eco.tcl` is a stage of every
`make signoff`.

**Release 1.0 (commit 302dd1f, tag `release-1.0`, runs p12 and t12)** is the last release. It passed sign-off
with the release bars at both levels and failed the skew check (125.4 ps) and the RC correlation; its record is
runs/release-run.rst. Release 1.1 is not made: runs p20 and t21 are a record run, and a release needs a second
run with `--release` from a clean checkout of the commit that holds the record (see the release procedure
below); none has been run.

## Targets and results

Figures come from the run and commit named beside them; the runs table (`runs/runs.rst`) and its records
give the reports behind them. Runs p20 and t21 hold the RTL of 8c08e4b with the flow of ecd6d53.

| target | limit | measured | run |
|---|---|---|---|
| throughput, four stripes | 4.4 Gpixel/s | 4.4004 Gpixel/s (`FIGURE gpixel_s`) | bench workload in the sign-off of t21 |
| pixel latency, port to port | at most 18 cycles | 13 cycles | check-latency on t21's bench |
| setup at SS 0.63 V 100 C, 5% OCV, partition | 0 ps | +19.5 ps at sign-off | p20 |
| setup at SS, top | 0 ps | +24.7 ps at sign-off | t21 |
| hold at SS and FF, partition | 0 ps | passes at every corner, worst +10.3 ps at FF (+26.3 ps at SS) | p20 |
| hold at SS and FF, top | 0 ps | passes at every corner, worst +14.3 ps at FF (+22.5 ps at SS) | t21 |
| clock-pin slew at TT | 60 ps (sign-off) | partition 49.95 ps, top 43.7 ps | p20, t21 |
| static IR drop, top and partition | 1.6% and 0.4% | top 1.075% / 1.142%, partition 0.228% / 0.225% (VDD / VSS) | t21, p20 |
| pixel-domain skew through the hierarchy | 100 ps | 73.8 ps at SS, from partition 0's u_port_rx/buffer_q[175] at 676.8 ps to partition 2's bank 1 SRAM clock at 750.6 ps; 62.8 ps at FF | check-skew on t21 with p20 |
| flat timing of both levels | 0 ps | setup +11.4 ps at SS, hold +4.3 ps at FF, both modes | check-flat-timing on t21 with p20 |
| port registers to the mean clock arrival | 45.45 ps clk_pix, 62.5 ps clk_fab (sign-off) | partition 14.1 ps, top 49.9 ps (worst over its clocks, clk_fab) | p20, t21 |
| idle standard-cell power | at most 15% of full load | 6.244 of 43.905 mW at TT for the whole block, 14.2% | check-idle-power on t21 with p20 |
| SLVT share | at most 25% of cells | 1.6% of all cells (2,730 of 174,391) | check-slvt on p20 and t21 |
| utilization, partition (cells and taps over core outside the macros) | at least 53% | 58.0% | check-utilization on p20 |
| partition die area | goal at most 13,930 um2 | 12,658.7 um2 (69.768 x 181.44 um) | p20 |
| top channels | at most 12 um | 10.8 um | check-channels on t21 |
| static IR drop, both levels added | 2% a rail | VDD 1.075% + 0.228%, VSS 1.142% + 0.225%: 1.367% at most | check-ir-drop on t21 with p20 |
| RC correlation, nets over 20 um | 5% median, 15% at p90 | partition 12.6% median and 33.5% at p90 over 3,181 nets, top 12.6% and 50.2% over 2,281 nets (fails; runs/rc-correlation.rst) | `make techsetup-rc-check` on p20 and t21 |
| stage margins hold at sign-off | no endpoint | none at either level | check-stage-margin on p20 and t21 |
| partition size | about 24,000 cells (estimate) | 30,427 synthesized, 28,351 at sign-off with buffers and ties aside | p20 |
| top size, own logic | about 13,000 cells (estimate) | 17,255 synthesized, 15,843 at sign-off with buffers and ties aside | t21 |
| bench coverage, lines and branches | 90% | top 99.35% / 98.43%, partition 99.76% / 98.81% | sign-off of t21 and p20 |
| no control output unknown after reset (Icarus, four-state) | 0 unknown | passes | check-xcheck in the run of p20 and t21, and in CI |
| scan shift through every chain | every chain | passes (8 partition chains, 40 top chains) | check-scan on the sign-off netlists of p20 and t21 |
| mutants caught | 26 of 30, 14 of 20 control | top 29 and 18, partition 26 and 17 | sign-off of t21 and p20 |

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
| `make views` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) into `build/views/`; the last were written by the record run's `make signoff` (p20 and t21), from the layouts that `signoff run --record` passed at both levels |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's checks; the top is floorplanned and placed against the placed partition's early views while the partition is routed, the partition's sign-off, its idle-power run and the reset check go beside the top's flow, and the checks after both sign-offs side by side (`make signoff-checks`). Release 1.0's run took 4 h 21 min |
| `make checks` | the project's own checks of the targets that `signoff` does not measure |
| `make techsetup-rc-check` | global-route capacitance against OpenRCX on a routed run (`TECHSETUP_RC_RUN`, the partition's by default) |
| `make stripe-eco`, `top-eco` | ECO round on a routed level, on its extracted parasitics: register and macro clock pins over 60 ps of slew at SS (80 ps in the partition) get a buffer a cluster, then slew (20% under each limit), hold (a hold cell at each endpoint under 10 ps at SS or 8 ps at FF) and setup (30 ps) repair, and a detailed route of the whole level again along its global routes (`ECO_REROUTE=changed` reroutes only the touched nets and `auto` does so when at most 200 cells changed; neither is the default, since on runs t7 and p15 such a route stayed at hundreds of violations), in the `eco` variant under `build/eco_work/`. A round whose router leaves no violation, and which leaves no worst slack below zero and worse than before and no new slew or capacitance violation, replaces the level's final files (the routed ones stay as `6_route.*`). `make signoff` runs each once after a new route |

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
