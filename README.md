# Static color limiter (SCL)

The SCL sits between the scaler and the panel compensation block of an 8K WRGB OLED TV processor. It splits
each linear RGB pixel into white and color drive, keeps a leaky stress count for every emitter of every
4x4-pixel cell of the panel, and moves luminance away from whichever emitter of a cell is stressed. Four
partitions (`scl_stripe`, one per 1,920-pixel stripe) take one pixel per cycle at 1.1 GHz, 4.4 Gpixel/s in all.
The stress map lives in DRAM and is streamed a cell row at a time over a 128-bit AXI4 master in the top
(`scl_top`). The block is built in ASAP7 with OpenROAD-flow-scripts.

![placed top level, run t6: four partitions, the top strip at the east with the staging SRAMs, channel stages north and south](runs/pictures/scl_top_placed.png)

**Status: not signed off.** The RTL is frozen (commit 884737c) and passes the bench, coverage and mutant checks
of `signoff` at both levels. Both levels are routed to GDS and have had whole `signoff` runs, which end in
SIGNOFF FAIL with every miss listed in `signoff/pending`. The partition (run p7) meets setup at every corner
and passes gate-level simulation, equivalence, LVS, DRC and power, and misses hold by 21.9 ps at FF, IR drop
by 0.06 points of its 0.4% share, clock and data slew limits on a few pins, and six M4 spacing rules where
stacked banks abut. The top (run t6) passes equivalence, crossings, LVS and gate-level simulation of the
workload, DRC and its mutants, and misses setup by 5.5 ps on two endpoints, hold by 20.7 ps at FF, its 1.6% IR share at the
staging SRAMs (2.82% VDD, 4.78% VSS), and the same slew limits. An ECO stage for the routed databases exists
(`make stripe-eco`, `top-eco`) but no round of it has finished.

## Targets and results

Figures come from the run and commit named beside them; the runs table (`runs/runs.rst`) and its records
give the reports behind them. RTL freeze is at commit 884737c.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, four stripes | 4.4 Gpixel/s | 4.4004 Gpixel/s (`FIGURE gpixel_s`) | bench workload, function sign-off with the bench of 8af7d8f |
| pixel latency, port to port | at most 18 cycles | 13 cycles | bench workload, bench of 8af7d8f |
| setup at SS 0.63 V 100 C, 5% OCV, partition | 0 ps | +10.6 ps at sign-off, positive at every corner | run p7 (ff00f84) |
| setup at SS, top | 0 ps | +66.5 ps placed; -5.5 ps at sign-off on 2 of 7,823 endpoints (fails) | runs t5 (2a4c94c), t6 (69186a9) |
| hold at SS and FF, top | 0 ps | -10.1 ps at SS (8 endpoints), -20.7 ps at FF (31 of 7,772, port receivers and scan hops) | run t6 (69186a9) |
| hold at SS and FF, partition | 0 ps | misses at both corners, -18.5 ps at SS (4 endpoints) and -21.9 ps at FF (83 of 12,000, scan_in to SI hops and port inputs) | run p7 (ff00f84) |
| pixel-domain skew through the hierarchy | 100 ps | 157.6 ps at SS (fails), from a partition register at 518 ps to a partition bank clock at 675 ps | check-skew on runs t6 and p7 |
| flat timing of both levels | 0 ps | setup -5.5 ps at SS; hold -25.8 ps at SS and -20.7 ps at FF (fails) | check-flat-timing on runs t6 and p7 |
| port registers to the mean clk_pix arrival, partition | 45.45 ps (sign-off) | 34.2 ps at SS over 177 port registers | run p7 (ff00f84) |
| idle standard-cell power | at most 15% of full load | 10.92 of 45.39 mW at TT for the whole block, 24.1% (fails); the partition alone 19.6% | check-idle-power on runs t6 and p7 |
| SLVT share | at most 25% of cells | 0.8% of all cells (partition 0.5%, top 2.5%) | check-slvt on runs p7, t5 |
| utilization, partition (cells and taps over core outside the macros) | at least 53% | 54.7% at sign-off | check-utilization on run p7 |
| top channels | at most 12 um | 10.8 um | check-channels on run t5 |
| static IR drop, both levels added | 2% a rail | VDD 2.82% + 0.455% = 3.28%, VSS 4.78% + 0.427% = 5.20% (fails), worst at the top's read staging SRAM | check-ir-drop on runs t6 and p7 |
| RC correlation, nets over 20 um | 5% median, 15% at p90 | 11.5% median, 40.6% at p90 over 2,882 nets, 2.3 and 2.7 times the limits. The error is per net, and the signed median of +0.9% leaves no bias for a layer fit to remove | `make techsetup-rc-check` on run p7 |
| stage margins hold at sign-off | no endpoint | none: 0 of 12,095 partition and 0 of 8,306 top endpoints that met a stage margin fail sign-off setup | check-stage-margin on runs p7, t5 |
| partition size | about 24,000 cells (estimate) | 29,308 synthesized, 34,110 placed at sign-off | runs s5 (c9cb904), p7 (ff00f84) |
| top size, own logic | about 13,000 cells (estimate) | 16,363 synthesized with register-group gating, 20,433 placed at GDS | runs t3 (3d93cc7), t5 |
| bench coverage, lines and branches | 90% | top 99.64% / 98.90%, partition 99.75% / 98.75% | function sign-off with the bench of 8af7d8f |
| no control output unknown after reset (Icarus, four-state) | 0 unknown | 0 of 19 outputs | check-xcheck at 884737c |
| scan shift through every chain | every chain | 8 of 8 partition chains, 40 of 40 top chains | check-scan on the final netlists of p7 and t5 |
| mutants caught | 26 of 30, 14 of 20 control | top 28 and 18, partition 26 and 18 | function sign-off with the bench of 8af7d8f |

The locked limits give a planned size (`cells`) of 48,000 for the partition and 26,000 for the top, twice the
specification's estimates of 24,000 and 13,000; the lock is kept as it is and the item is listed in
`signoff/pending`.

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
| `doc/` | specification, ports and registers, design review, integration notes |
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
| `make model` | Murphi models (outside CI; about seven minutes) |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make stripe-place`, `stripe-cts`, `stripe-route`, `stripe-final` | partition flow, stage by stage |
| `make top-place`, `top-cts`, `top-route`, `top-final` | top flow, stage by stage |
| `make views` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) into `build/views/` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's checks |
| `make checks` | the project's own checks of the targets that `signoff` does not measure |
| `make techsetup-rc-check` | global-route capacitance against OpenRCX on a routed run (`TECHSETUP_RC_RUN`, the partition's by default) |
| `make stripe-eco`, `top-eco` | hold, then setup, repair of a routed level on its extracted parasitics, rerouting only the touched nets, into the `eco` variant under `build/eco_work/` |

The ECO targets are defined in `flow/common/eco.mk`, which the Makefile does not include yet. They are run as
`make -f Makefile -f flow/common/eco.mk stripe-eco` (or `top-eco`), and the level must be routed first because
neither target runs the flow before it.

`build/` holds every generated file; make a link from `build` to a folder under `/var/cache` to keep it
out of the checkout.
