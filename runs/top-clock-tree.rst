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
