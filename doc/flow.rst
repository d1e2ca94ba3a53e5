===============
Production flow
===============

The SCL is built with OpenROAD-flow-scripts on its installed ASAP7 platform. The flow has two
parts. The technology set-up is generated from the kit by ``flow/techsetup/`` and holds the cell
lists, the per-layer RC and the stage margins. It is the part that the next ASAP7 blocks take
unchanged. Everything else (floorplan, power grid, clock tree, scan and ECO) is set by each block
in its own configuration and hooks, as ``flow/scl_stripe/`` and ``flow/scl_top/`` do here.

The set-up only removes cells from use or tightens figures against the platform's own settings,
and every group of cells and every margin carries its reason in the files it writes.

Technology set-up
=================

``make techsetup`` runs ``flow/techsetup/techsetup.py``. It took 1 minute 57 seconds on one
thread in the hand-over trial, most of it in reading Liberty files. It reads the following from
the installed kit (``$FLOW_HOME/platforms/asap7``) and the repository:

- the platform's ``config.mk``, for its own don't-use list,
- the first SS NLDM Liberty file of each of the AO, INVBUF, OA, SIMPLE and SEQ groups, in RVT,
  LVT and SLVT,
- the platform's ``setRC.tcl``, the OpenRCX rules ``rcx_patterns.rules`` and the technology LEF
  ``asap7_tech_1x_201209.lef`` (pitch and width of each metal),
- ``flow/techsetup/margins.toml``, the setup margin of each stage and the hold margin with their
  reasons,
- ``flow/techsetup/rc_fit.toml`` when it exists, the layer capacitances fitted to extraction.

It writes ``build/techsetup/``:

.. csv-table::
   :header: "File", "Contents"
   :widths: 24, 76

   ``techsetup.mk``, "make variables for a block's flow (see below)"
   ``cells.toml``, "don't-use groups, clock-tree and hold-fix cells, each with its reason and Liberty figures"
   ``dont_use_cells.txt``, "every barred cell of the kit, one a line"
   ``setRC.tcl``, "per-layer RC for placement and global routing, M8 and M9 included"
   "``margins.toml``, ``margins.tcl``", "the stage margins, as read and as Tcl variables"

The present set-up bars 282 cells in 17 patterns, builds clock trees from ``BUFx4f``, ``BUFx6f``,
``BUFx12f`` and ``BUFx16f`` in RVT with ``BUFx16f`` at the root, and repairs hold with ``BUFx2``
and ``BUFx4`` in RVT.

.. csv-table::
   :header: "Stage", "Setup margin (ps)"
   :widths: 50, 50

   synthesis, 150
   floorplan, 120
   place, 70
   cts, 65
   grt, 50
   drt, 10
   signoff, 0
   "hold, every stage", 30

The generator stops with an error rather than write a set-up it cannot justify: when the
platform's list no longer bars ``SDF*``, a pattern matches no cell of the kit, a chosen tree or
hold cell is missing, barred or not a buffer, a tree buffer's rise and fall differ by more than
10% or its slew passes 80 ps at 40 ps and 20 fF, or the margins are out of order, rise from one
stage to the next, do not end at 0, or lack a reason. The notes beside the generator
(*Technology set-up*) give the RC source of each layer.

Taking the set-up into a block
==============================

A block's targets depend on ``techsetup`` and read ``build/techsetup/techsetup.mk`` in one of two
ways.

- On the ORFS make command line, as the partition does (``flow/scl_stripe/stripe.mk``). Each
  variable is read from the file with ``sed`` when the recipe runs, so the file need not exist
  when make starts.
- By ``include`` in the ORFS configuration, as the top does (``flow/scl_top/config.mk``). The file
  must then exist before ORFS reads the configuration.

In both cases ``DONT_USE_CELLS`` goes on the command line, because the platform's ``config.mk``
assigns it with ``=`` and only a command-line value overrides it.

.. csv-table::
   :header: "Set-up variable", "Taken as"
   :widths: 40, 60

   ``TECHSETUP_DONT_USE_CELLS_SYNTH``, "``DONT_USE_CELLS`` of the synthesis call. It keeps the platform's bar on every scan flop."
   ``TECHSETUP_DONT_USE_CELLS``, "``DONT_USE_CELLS`` from the floorplan on, with the synthesized netlist taken as it is (``make -o`` on ``1_1_yosys_canonicalize.rtlil`` and ``1_2_yosys.v``)"
   ``TECHSETUP_RC_TCL``, ``LAYER_PARASITICS_FILE``
   ``TECHSETUP_CTS_BUF_LIST``, ``CTS_BUF_LIST``
   ``TECHSETUP_CTS_ROOT_BUF``, "the tree builder's ``-root_buf``, through the clock-tree hook, since ORFS has no setting for it (``cts_pre.tcl`` reads it as ``SCL_CTS_ROOT_BUF``)"
   ``TECHSETUP_HOLD_CELLS``, "read by each hook that repairs hold, which bars every other buffer for that call"
   ``TECHSETUP_HOLD_MARGIN_PS``, ``HOLD_SLACK_MARGIN``
   ``TECHSETUP_SETUP_MARGIN_<STAGE>_PS``, "``SETUP_SLACK_MARGIN`` of the make call of that stage. Synthesis takes its margin as a shorter ``ABC_CLOCK_PERIOD_IN_PS`` (the clock period less 150 ps)."
   ``margins.tcl``, "sourced by a hook that repairs timing outside a stage's own call, for ``::techsetup_setup_margin(<stage>)`` (the top's detailed-placement hook)"

Note that the partition's configuration fixes ``ABC_CLOCK_PERIOD_IN_PS`` at the full 909 ps, and
only the top subtracts the synthesis margin.

What a block sets itself
------------------------

.. csv-table::
   :header: "Stage", "Settings of the block"
   :widths: 18, 82

   design, "RTL, SDC by mode, corners (setup at SS, hold at SS and FF), macro LEF and Liberty, the flavours in use, and its own additions to the synthesis don't-use list (here ``*_ASAP7_75t_SL``, so that SLVT enters only by repair)"
   synthesis, "hierarchy, the register-group clock gating script and its group size, the clock period given to ABC"
   floorplan, "die and core (fixed, or written by a script from the blocks inside), pin placement, macro placement and halos, the scan swap to ``SDFH*`` flops"
   power grid, "``PDN_TCL``: rails, straps, the layers of the supply pins and the macro grids"
   placement, "density, the scan stitch by location (``SCAN_CHAINS``), region groups. The stitch puts a synchroniser's second stage right behind its first stage, so that no chain or lockup latch takes a first stage's output (its name pattern, ``stage_q[0]``, must match the netlist's escaped names)"
   clock tree, "the hooks around the builder (macro clock pins, port-register skew, repairs with the set-up's margins and hold cells), with the flow's own repair skipped. In both levels, a register-group gate whose latest register lies later than the balance's target by more than half the delay of the tree buffer in front of it (or in front of its chain of single-load repeaters) is fed ahead of that buffer, up to two levels, before the balance delays the early leaves: the balance only delays. On the partition placement of the RTL of 8c08e4b this took the tree's spread from 58.9 to 38.0 ps at SS (u_regs's gates had sat 45 ps after the target behind the builder's delay buffers), and on t18's placement it took the top's latest register from 687.1 to 668.2 ps at SS at the tree step, with u_link3/u_up_edge's 34 registers, 41 ps behind every other register of the block before, now inside the spread. In the partition, a leaf buffer whose slowest register clock pin reads over ``SCL_LEAF_SLEW_PS`` (45 ps) at SS after the tree takes the next size of the tree's buffer list, up to two sizes, before the balance (run p10's worst leaf read 54.4 ps at SS after the tree and 60.4 ps at TT after routing). ``flow/common/hold_mend.tcl`` bounds the resizer's hold repair and puts a hold cell in front of each endpoint that it leaves: the resizer stalled on endpoints it could not mend in the partition (fifth-pass record)"
   global route, "the partition's ``pre_global_route.tcl`` sets the layer adjustments and replaces the stage's repair by the setup repair and hold cells in front of endpoints, each pass between incremental global routes. The top's runs the stage's own repair and then a detailed placement and a full global route, since after the repair's hold buffers the incremental route of the release run ended with congestion (GRT-0116). The top's ``pre_global_route.tcl`` closes M2, M3 and M5 in the 1.6 um gaps between partitions, so that a wire crossing from the south channel to the north one takes M7: on run t19 the scan-enable of the north always-on gate crossed on 183 um of M5 and read 0.402 ns of slew at sign-off against 0.32 ns"
   hold margins at a level's boundary, "the top's ``hold_margin.tcl``, sourced after each reading of the SDC in the tree step and in the ECO round (``SCL_HOLD_MARGIN_TCL``), gives the registers that capture a partition output 15 ps more hold uncertainty than their clock's, with the clock's setup uncertainty kept, since a pin's uncertainty replaces its clock's in OpenSTA. Flat timing of runs t18 and p18 read one of them 14 ps worse than the top's sign-off against the partition's fast view (-6.1 ps at FF). Sign-off's SDC is unchanged"
   routing, "routing layers, slew margin, the detailed router's pass limit and thread count"
   ECO, "``flow/common/eco.mk``: setup margin (30 ps), slew margin (20% on the routed parasitics), clock-slew threshold and buffer, reroute of the whole level or of changed nets. The clock-slew trigger reads the pins that sign-off judges (register, latch and macro clock pins, not a clock gate's input) at SS: 60 ps at the top, 80 ps in the partition, whose register clock pins read 0.64 to 0.70 of their SS slew at TT (run p10). The top's round routes with the gap metal of the top's global route (``SCL_ECO_GRT_TCL``). A round is not adopted (it stops and writes no ``6_1_fill.odb``, so the routed layout stays final) when it leaves a worst setup or hold slack below zero and worse than before it, or more slew or capacitance violations than before: run t19's round went from +39.7 ps setup and +10.7 ps hold at SS to -37.3 ps and -25.0 ps and was adopted"
   reports, "each stage's hook calls ``write_stage_endpoints STAGE`` (``scripts/stage_endpoints.tcl``) for the stage-margin check"

Checking the set-up on a new block
==================================

RC correlation
--------------

On a routed run of the block:

::

   make techsetup-rc-check TECHSETUP_RC_RUN=<results folder> TECHSETUP_RC_LIBS="<Liberty of its hardened blocks and other macros>"

It reads the run's ``6_final.odb`` and ``route.guide``, writes each net's capacitance from the
global-route guides with the set-up's RC and from OpenRCX (``scripts/techsetup_rc_dump.tcl``,
under ``build/techsetup/rc/``), and holds the nets over 20 um to 5% at the median and 15% at the
90th percentile (``scripts/techsetup_rc_check.py``). A run with fewer than 20 such nets fails.
The set-up gives ``TECHSETUP_RC_RUN`` no default, and the check fails when it is unset.
``TECHSETUP_RC_MACROS`` names the kit macros whose Liberty is loaded. The SCL's own Makefile sets
both to its partition and its two SRAMs, and a new block sets them in its own.

Where the error has a bias per layer, ``make techsetup-rc-fit`` fits the M2 to M7 capacitance to
the same dumps and writes ``flow/techsetup/rc_fit.toml``. It is committed, ``make techsetup`` is
run again, and the check is repeated on a run routed with the new RC.

On the SCL both levels fail: the partition at 12.1% median and 36.0% at the 90th percentile over
3,098 nets (run p8), the top at 11.5% and 38.9% over 2,353 nets (run t8, before its ECO round).
The signed medians are -1.5% and +0.5%, so the error is per net and a layer fit cannot remove it.

Stage margins
-------------

Each stage's hook writes the setup slack of every endpoint to ``endpoints_<stage>.rpt`` in the
stage's reports folder, for synthesis, floorplan, place, cts, grt and drt. After a whole sign-off
run of the block:

::

   python3 scripts/check_stage_margin.py --level <block> \
     --signoff-timing build/signoff/<block>/timing --reports build/<block>/reports/asap7/<block>/base

The check fails on every endpoint that fails sign-off setup and yet met a stage's margin, and on
every one that a stage did not time. The margins after the tree (65 ps) and at global route (50 ps) come
from one register-read endpoint of the SCL partition that met the earlier 40 and 20 ps and failed sign-off
by 20.5 ps (run p9a), and the global-route margin also from the RC correlation of runs p8 and t8. ``make check-stage-margin`` runs it on the two SCL levels,
where no endpoint failed on runs p8 and t8-eco.

Files outside the set-up
------------------------

The correlation and the margin check use scripts that live in ``scripts/`` rather than in
``flow/techsetup/``, and a block team takes them with it: ``techsetup_rc_dump.tcl``,
``techsetup_rc_check.py``, ``techsetup_rc_fit.py``, ``stage_endpoints.tcl``,
``check_stage_margin.py`` and ``checking.py``. The hooks in ``flow/common/`` (scan swap and
stitch, clock-tree hooks, ECO round) read the set-up as described above, but they carry SCL
settings and variable names and serve a new block as examples only.

The hand-over was tried from a plain clone, as recorded in *Flow hand-over trial*.
