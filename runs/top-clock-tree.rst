Top clock tree
==============

Run ``t3`` built the top's clock tree on the placement of run ``t2`` (scratch view of the partition at its
69.66 x 175.5 um core, written from the partition's clock-tree database; the partition's insertion taken as
423 ps at SS). The hooks detach the partition and staging-SRAM clock pins before the tree, balance the leaves
with delay buffers, hang each SRAM clock on a leaf of its own tree, and feed each partition pin at the top
registers' mean less the partition's insertion. From ``clock_balance.rpt``:

==================================================  ===================================
item                                                figure (SS unless noted)
==================================================  ===================================
top clk_pix registers as the builder left them      636.6 to 1,243.5 ps
after gate and leaf balance (10% to 90%)            1,118.5 to 1,146.7 ps, 2,336 buffers
top registers' mean, SS and FF                      1,153.1 ps and 642.4 ps
partition clock pins                                724.2 to 739.6 ps (15 ps apart)
partition registers against the top's mean          +3 ps at SS, -26 ps at FF
setup after the tree's repair                       WNS -296 ps, TNS -30.5 ns
hold                                                2,086 failing, worst -418 ps
==================================================  ===================================

Diagnosis: the gated trees are slow. The top's registers sit about 1.15 ns behind the clk_pix port and the root
gates' clocks arrive about 700 ps before their registers, so the enable paths of the root and register-group
gates, and the paths into the enable registers that were moved beside their gates, miss by up to 300 ps. The
5% derates on that much unshared latency cost the partition-to-top paths about 50 ps each way. The worst hold
miss is a scan hop from a moved enable register, stitched before the move. The feeds are balanced at SS only,
so at FF the partitions arrive 26 ps early against the 20 ps budget.

Next: a faster gated tree (stronger root gates placed at the centre of their registers, a trunk of our own to
the top strip), re-stitching the moved registers, and balancing the feeds at both corners. The top has not been
routed.

Second tree: regional root gates and an own trunk
-------------------------------------------------

Runs on the placement of ``t2`` showed where the time went. The builder itself left the clk_pix registers at
557 to 745 ps before legalization, but it had centred each gated tree's upper levels on all of that gate's
sinks, which for the always-on and stream gates lie in the strip and in both channels. Those buffers sat over
the partitions or in the 1.6 um gaps between them, where no row lies, and legalization moved them by up to
90 um (``clkbuf_regs_1_clk_pix``, ``clkbuf_0_clk_always_regs``). The latest register then sat 941 ps behind the
port, and the leaf balance dragged every leaf up to that. The root gates were ICGx1 cells taking 121 ps to
drive their first tree buffer.

Fix, in ``pre_cts.tcl``: each root gate is an ICGx4 cloned once for every region that holds its loads, the
clk_pix port gets a trunk of our own to the gates of each region, and the builder is given only the gated nets
and the other clocks. In ``post_cts.tcl`` the root gates are balanced against each other before the leaves.
A trunk of our own all the way into the strip, with the old single gate tree below it, was tried too and was
worse (709 to 876 ps), and ``-obstruction_aware`` changed nothing.

Run ``t4`` (commit b14a7a3, partition views written from the partition's global-route database of run
``p7``) then placed with setup repaired to the placement margin and built the new tree:

==================================================  ====================  ====================
item (SS unless noted)                              t3                    t4
==================================================  ====================  ====================
worst setup slack after placement, ideal clocks     -62.9 ps              +69.1 ps
top clk_pix registers as the builder left them      636.6 to 1,243.5 ps   250 to 576 ps
after gate and leaf balance (10% to 90%)            1,118.5 to 1,146.7    541.6 to 558.5 ps
delay buffers for the balance                       2,336                 232
top registers' mean, SS and FF                      1,153.1 and 642.4 ps  576.5 and 320.8 ps
partition clock pins (SS)                           724 to 740 ps         167 to 182 ps
setup after the tree's repair                       -296 ps               +40.4 ps
hold endpoints before repair                        2,086 failing         723 failing
global route: worst setup, hold misses, overflow    --                    +14.9 ps, 0, 0
==================================================  ====================  ====================

Run ``t5`` repeated the flow from the floorplan with the final views of the routed partition (run ``p7``),
whose abstract blocks the partition's whole outline on M1 to M6 and whose insertion is 318 to 482 ps at SS.
Placement met with +66.5 ps, the tree put the partition pins at 163 to 178 ps against a target of 172 ps
(partition registers within 12 ps of the top's mean of 575 ps at SS), global route had no overflow, no hold
miss and +23.8 ps, and detailed routing on eight threads took 54 minutes to reach no violation after eight
passes (6,719, 924, 509, 12, 3, 2, 2, 0). The flow's final report gives +2.9 ps at SS.
