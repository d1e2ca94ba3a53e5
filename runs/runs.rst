Runs
====

One line per run that reached a stage worth keeping. WNS and TNS are setup at SS (0.63 V, 100 C) with 5% OCV,
hold is the worst hold slack at SS / FF, overflow is global-route overflow, DRC is the router's count, area is
standard-cell area without the macros. A run record (``.rst`` beside this file) gives the cause and fix where a
run decided something.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - area um2
     - record
   * - s1
     - scl_stripe
     - 9c03595
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 5,817
     - stripe-synth-sizing
   * - s4
     - scl_stripe
     - 1ae5ac7
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 4,633
     - stripe-synth-sizing
   * - p1
     - scl_stripe
     - 9a6237b
     - placement (80.0 x 202.5 um core)
     - +78.6
     - 0
     - -4.0 / -8.2
     - --
     - --
     - 5,340 with taps
     - flow notes
   * - p2
     - scl_stripe
     - 685ec68
     - global route (74.5 x 187.9 um core)
     - +22.3
     - 0
     - +21.8 / +9.9
     - 0
     - --
     - 5,670
     - flow notes
   * - t1
     - scl_top
     - 89199d6
     - global route (trial, scratch partition view)
     - -192
     - -12,853
     - --
     - 0
     - stopped
     - --
     - top flow notes
   * - p3
     - scl_stripe
     - 9700409
     - global route (69.7 x 175.5 um core, frozen RTL)
     - -50.3
     - -137
     - +10.0 (SS)
     - 0
     - --
     - 5,467 placed
     - flow notes
   * - p4
     - scl_stripe
     - 884737c
     - placement (frozen RTL)
     - -35.0
     - -47
     - +0.8
     - --
     - --
     - 4,577
     - trial-placement
   * - t2
     - scl_top
     - 0910297
     - placement (scratch partition view)
     - -62.9
     - -542
     - -61.4
     - --
     - --
     - --
     - trial-placement
   * - p5
     - scl_stripe
     - 5449637
     - detailed route, stopped in pass 12, not saved
     - -50.3 at global route
     - -137 at global route
     - +10.0 at global route
     - 0
     - 6 (from pass 6 on)
     - 5,467 placed
     - detailed-route
   * - t3
     - scl_top
     - 3d93cc7
     - clock tree (scratch partition view)
     - -296
     - -30,500
     - -418 (2,086 endpoints)
     - --
     - --
     - --
     - top-clock-tree
   * - p6
     - scl_stripe
     - 5a780e5
     - clock tree (frozen RTL, variant next)
     - +11.7
     - 0
     - +25.7 / +10.0
     - --
     - --
     - 54.3% utilization
     - partition flow notes
   * - t4
     - scl_top
     - b14a7a3
     - global route (partition views of run p7's global route)
     - +14.9 at global route (+69.1 placed)
     - 0
     - 0 misses at global route
     - 0
     - --
     - --
     - top-clock-tree
   * - p7
     - scl_stripe
     - ff00f84
     - GDS, whole sign-off run
     - +10.6 (sign-off, SS)
     - 0
     - -18.5 / -21.9 (sign-off)
     - 0
     - 6 (M4, stacked banks)
     - 5,057 (54.7% utilization)
     - partition-signoff
   * - t5
     - scl_top
     - 2a4c94c
     - GDS (final partition views of run p7)
     - +2.9 (flow's final report); +23.8 at global route
     - 0
     - 0 misses at global route
     - 0
     - 0 after 8 passes
     - 20,433 own cells, 2.5% SLVT
     - top-clock-tree
   * - t6
     - scl_top
     - 69186a9
     - GDS, whole sign-off run (enable registers left on their clock)
     - -5.5 (sign-off, SS; 2 endpoints)
     - -6
     - -10.1 / -20.7 (sign-off)
     - 0
     - 0 after 7 passes
     - 20,343 own cells, 2.4% SLVT
     - top-signoff
   * - p8
     - scl_stripe
     - a914290
     - GDS, whole sign-off run (banks a grid step apart, lockup latches, hold to 30 ps)
     - +7.7 (sign-off, SS)
     - 0
     - +20.3 worst of all corners (sign-off)
     - 0
     - 0 after 8 passes (106 min, 8 threads)
     - 5,586
     - second-pass
   * - t7
     - scl_top
     - a914290
     - GDS against the p8 partitions, whole sign-off run
     - -28.0 (sign-off, SS; 19 endpoints)
     - -210
     - +9.9 worst of all corners (sign-off)
     - 0
     - 0 after 7 passes (73 min, 6 threads)
     - 3,180 (24,913 own instances, 1.6% SLVT)
     - second-pass
   * - t7-eco
     - scl_top
     - a7f5d6c
     - ECO repair done, detailed route stopped (did not converge)
     - +13.5 (repair, SS, before routing)
     - 0
     - +30.0 (repair, FF)
     - --
     - 1,625, 1,066, 1,053, 740, then 721 through pass 20
     - 231 cells changed
     - second-pass
   * - t7-eco2
     - scl_top
     - 75ccb40 (before the clock-slew step)
     - ECO round with a full reroute of t7, routed and extracted, not adopted (t8 replaces t7)
     - -1.3 (after extraction, SS)
     - -2
     - +28.5 (FF)
     - --
     - 0 after 8 passes (6 threads)
     - 231 cells changed
     - third-pass
   * - t8
     - scl_top
     - 791b443
     - GDS against the p8 views, from the floorplan; flow's own final report
     - -33.1 (flow's report, SS)
     - -856
     - +1.1 / -1.2
     - 0
     - 0 after 8 passes (57 min, 8 threads)
     - --
     - third-pass
   * - t8-eco
     - scl_top
     - c892e7b
     - ECO round adopted as the top's final layout; whole sign-off runs
     - +12.4 (sign-off, SS)
     - 0
     - +0.4 worst of all corners (sign-off, FF)
     - --
     - 0 after 7 passes (68 min, 8 threads)
     - 3,187 (24,987 placed cells)
     - third-pass
   * - p8-eco
     - scl_stripe
     - c892e7b
     - ECO round trial, stopped by its 3-hour time-out in detailed route, not adopted
     - +30.4 (repair, SS, before routing)
     - 0
     - +30.0 (repair, FF)
     - --
     - 3 or 4 from pass 7 to pass 17 (6 threads)
     - 254 cells changed
     - third-pass
   * - p9
     - scl_stripe
     - 134e9b0
     - global route from the floorplan (taller core, M5 at 2.7 um, new tree); stopped in detailed route
     - +21.2 (after the repair at global route, SS)
     - 0
     - +30.0 (repair margin)
     - 0
     - --
     - --
     - fourth-pass
   * - p9a
     - scl_stripe
     - af1f268
     - GDS from p9's tree with new global-route layer adjustments; whole sign-off run
     - -20.5 (sign-off, SS, one endpoint)
     - -20.5
     - +21.3 (sign-off, FF)
     - 0
     - 0 after 6 passes (131 min, 8 threads, loaded machine)
     - 5,543 (40,705 placed cells)
     - fourth-pass
   * - t9
     - scl_top
     - 787876a
     - GDS against the p9a views (trial of the top's grid, tree and feeds, three threads); sign-off of grid, ir and drc only
     - +15.9 (after the repair at global route, SS)
     - --
     - +30.0 (repair margin)
     - 0
     - 0
     - --
     - fifth-pass
   * - p10
     - scl_stripe
     - 6b56af3 (placement at 787876a, tree at 060cea6)
     - GDS of the idle-power RTL; ECO round stopped by hand, not adopted; whole sign-off run
     - +1.7 (sign-off, SS)
     - 0
     - +22.2 (sign-off, FF)
     - 0
     - 0 after 6 passes (99.7 min, 12 threads)
     - 5,456 (sign-off cell area)
     - fifth-pass
   * - t10
     - scl_top
     - 6b56af3
     - GDS of the idle-power RTL against the p10 views; ECO round not needed; whole sign-off run
     - +60.8 (sign-off, SS)
     - 0
     - +1.1 (sign-off, FF)
     - 0
     - 0 after 5 passes (60.3 min, 8 threads)
     - 3,100 (sign-off cell area)
     - fifth-pass
   * - p11
     - scl_stripe
     - e159298
     - release run: GDS from an empty build folder in one make signoff; ECO round not needed; sign-off with the release bars
     - +12.4 (sign-off, SS)
     - 0
     - +19.2 (sign-off, FF)
     - 0
     - 0 after 5 passes (92.5 min, 12 threads)
     - 5,460 (sign-off cell area)
     - release-run
   * - t11
     - scl_top
     - e159298, global route at 9dc4ab0
     - release run: GDS against the p11 views; global route stopped once (GRT-0116) and make signoff started again; ECO round not needed; sign-off with the release bars
     - +62.2 (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0 after 7 passes (64.3 min, 8 threads)
     - 3,105 (sign-off cell area)
     - release-run
   * - p11-cts
     - scl_stripe
     - 302dd1f
     - tree stage again on p11's placement, tree step as released (database equal to p11's)
     - +19.6 (placement parasitics)
     - --
     - +13.8 / -0.6 (placement parasitics)
     - --
     - --
     - --
     - hierarchy-skew
   * - p11-feed
     - scl_stripe
     - 302dd1f with the proposed tree-step change
     - tree stage on p11's placement, long-wire repeaters fed ahead of their leaf driver; partition spread 40.9 ps at SS (p11-cts: 71.4)
     - +19.5 (placement parasitics)
     - --
     - +12.3 / -0.6 (placement parasitics)
     - --
     - --
     - --
     - hierarchy-skew
   * - p12
     - scl_stripe
     - 302dd1f
     - release run: GDS from an empty build folder in one uninterrupted make signoff; every stage database equal to p11's; ECO round not needed; sign-off with the release bars
     - +12.4 (sign-off, SS)
     - 0
     - +19.2 (sign-off, FF)
     - 0
     - 0 after 5 passes (79.8 min, 12 threads)
     - 5,460 (sign-off cell area)
     - release-run
   * - t12
     - scl_top
     - 302dd1f
     - release run: GDS against the p12 views in the same make signoff; final DEF and SPEF equal to t11's; ECO round not needed; sign-off with the release bars
     - +62.2 (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0 after 7 passes (64.5 min, 8 threads)
     - 3,105 (sign-off cell area)
     - release-run
   * - p11-move
     - scl_stripe
     - e85a65d
     - tree stage on p12's placement: repeaters fed and moved beside the leaf driver (partition spread 36.4 ps at SS, worst clock pin 53.4 ps)
     - +29.1 (placement estimate)
     - 0
     - +10.8 / -1.0
     - --
     - --
     - --
     - hierarchy-skew
   * - p12-grt1
     - scl_stripe
     - e85a65d with the first margins, not committed
     - global route on p13's tree with the first hold margins by class
     - --
     - --
     - --
     - 0
     - --
     - --
     - hold-repair
   * - p12-grt2
     - scl_stripe
     - e85a65d with margin 0 and the margins of 6e73bec, not committed
     - tree stage (hold margin 0) and global route with the hold margins by class on p12's placement
     - +40.9 (global-route estimate)
     - 0
     - +28.1 / +1.1
     - 0
     - --
     - 5,108 (design area less macros)
     - hold-repair
   * - p12-grt3
     - scl_stripe
     - 6e73bec
     - as p12-grt2, with the moved repeaters sized as tree buffers (tree 36.4 ps, worst clock pin 44.2 ps; 74.6 ps at global route)
     - +42.5 (global-route estimate)
     - 0
     - +28.1 / +3.2
     - 0
     - --
     - 5,117 (design area less macros)
     - hold-repair
   * - p13
     - scl_stripe
     - bfeb820 (calibration, e85a65d with the top tree changes 1b81491 and f74fbb4)
     - calibration run: GDS and sign-off with the release bars, the fed and moved tree, release 1.0's hold margins; SIGNOFF PASS; ECO round not needed; partition alone 58.6 ps of clk_pix spread at SS
     - +15.1 (sign-off, SS)
     - 0
     - +53.8 / +15.4 (sign-off)
     - 0
     - 0 after 6 passes (88.7 min, 12 threads, shared)
     - 5,448 (sign-off cell area)
     - calibration-run
   * - t13
     - scl_top
     - bfeb820 (calibration)
     - calibration run against p13's views: GDS and sign-off with the release bars after an ECO round with the flat 30 ps hold margin and a full reroute (600 cells, 81 min); SIGNOFF FAIL on slew (north clone of the always-on gate, SE 0.411 ns and ENA 0.382 ns against 0.32) and record; skew through the hierarchy 101.9 ps at SS, 66.9 at FF
     - +14.2 (sign-off, SS)
     - 0
     - +48.6 / +16.1 (sign-off)
     - 0
     - 0 after 62.4 min (8 threads); ECO reroute 0
     - 3,140 (sign-off cell area)
     - calibration-run
   * - t13-gap
     - scl_top
     - a54ce6e
     - global-route stage on t13's tree database with M2 and M3 closed in the partition gaps: the north clone's SE and ENA routed on M5, 194.1 and 244.3 ps of slew at the estimate (t13: 311.6 and 310.4 ps on M3); no overflow
     - +47.6 (global-route estimate, after repair)
     - --
     - +41.4 (SS, estimate)
     - 0
     - --
     - --
     - calibration-run
   * - t13-cts3
     - scl_top
     - a54ce6e
     - tree and global-route stages on t13's placement with repeaters on group-gate leaves fed and placed beside the feed's driver: top's own clk_pix registers 626.8 to 680.9 ps at SS and 331.5 to 398.4 ps at FF at global route (t13: 626.2 to 692.3 and 332.1 to 413.6)
     - --
     - --
     - --
     - 0
     - --
     - --
     - hierarchy-skew
   * - t12-feeds
     - scl_top
     - f74fbb4
     - tree stage and global route on t12's placement with the balanced partition feeds: feed pins within 1.0 ps at the tree stage and 0.2 ps at global route at SS
     - -8.4 (global route, before repair)
     - --
     - --
     - 0
     - --
     - --
     - hierarchy-skew
   * - p14
     - scl_stripe
     - d75918b
     - 664-row outline (69.768 x 181.44 um) with the release 1.1 partition flow, through global route (tree 40.9 ps, 73.7 ps at global route), 3,845 hold cells; detailed route started
     - +0.3 (global-route estimate)
     - 0
     - +27.5 / +6.2
     - 0 (M3 57.6%)
     - --
     - 5,160 (design area less macros)
     - hold-repair
   * - p15
     - scl_stripe
     - 0b567f5
     - first release 1.1 run: tree 40.9 ps at SS, 1,190 + 2,820 hold cells, detailed route 0 after 7 passes (93.3 min, 12 threads); ECO round for 41 slews and a clock pin at 106.9 ps (SS) stopped after 3 router passes (1,557, 622, 597 violations); sign-off by hand without the release bars: SIGNOFF FAIL on 41 slews and one clock pin at 100.6 ps at TT, 26 checks pass, IR 0.228%, 40.99 mW, die 12,659 um2
     - +6.5 (sign-off, SS)
     - 0
     - +23.3 / +7.0 (sign-off)
     - 0
     - 0 after 7 passes
     - 5,118 (sign-off cell area)
     - release-1.1-run
   * - p15-g3
     - scl_stripe
     - 1051e87 (partition slew margin 30%)
     - global-route stage on p15's tree: 58 slews mended with 78 buffers, 2,677 hold cells; a design repair after the mend stopped on EST-0104 (trials g2, g3), not adopted
     - +50.4 (estimate, after repair)
     - 0
     - --
     - 0
     - --
     - --
     - release-1.1-run
   * - t15
     - scl_top
     - 0b567f5
     - first release 1.1 run against p15's views, through global route before the session ended: top registers 628.6 to 687.4 ps at SS at global route, north clone SE and ENA 194.2 and 186.1 ps
     - +24.5 (global-route estimate)
     - --
     - +28.6 (SS, estimate)
     - 0
     - --
     - --
     - release-1.1-run
   * - p15-c1
     - scl_stripe
     - df1dbea (far registers; first form of the slow-input repeater)
     - tree and global-route stages on p15's placement: 4 registers 40.2 to 49.0 um from their leaf buffer given a buffer of their own, tree spread 40.9 ps at SS as on p15; 981 + 209 hold cells after the tree, 2,834 at global route, one repeater in front of a slow hold-cell input, no slew violation at the stage's end
     - +26.9 (global-route estimate)
     - 0
     - --
     - 0
     - --
     - --
     - release-1.1-run
   * - p15-s2
     - scl_stripe
     - df1dbea (repeater for slow hold-cell inputs only)
     - global-route stage on p15's tree: 2,678 hold cells, one repeater (hold_mend_1182, 252.2 ps, 80.2 um from its driver); one single-load wire left at 377.9 ps at the stage's end (98.6 um from place2247, under 224 ps at the design repair)
     - +16.0 (global-route estimate)
     - 0
     - --
     - 0
     - --
     - --
     - release-1.1-run
   * - p15-s3
     - scl_stripe
     - df1dbea
     - global-route stage on p15's tree: 2,678 hold cells, 1 repeater during the mend and 5 after it (two hold-cell inputs at 282.4 and 258.3 ps, three single-load wires of 98.6 to 105.8 um at up to 377.8 ps), no slew violation at the stage's end; 18.9 min on 4 threads
     - +16.0 (global-route estimate)
     - 0
     - --
     - 0
     - --
     - --
     - release-1.1-run
   * - p16a
     - scl_stripe
     - df1dbea
     - first record run (make signoff with --record): stopped at the tree step, clk_pix spread 66.1 ps at SS against 45 (u_cbank/forward_data_q[1] at 501.6 ps); 9 registers 40.4 to 49.8 um from their leaf buffer given a buffer of their own
     - --
     - --
     - --
     - --
     - --
     - --
     - release-1.1-run
   * - p16a-rb
     - scl_stripe
     - df1dbea without the far-register buffers
     - tree stage on p16a's placement: spread 66.1 ps at SS as with them, so the far-register buffers did not cause it
     - --
     - --
     - --
     - --
     - --
     - --
     - release-1.1-run
   * - p16a-rc
     - scl_stripe
     - f9261f3
     - tree stage on p16a's placement: the one register on clknet_2_0__leaf_clk_bank_regs, which drives nine leaf buffers, behind a buffer of its own; spread 41.7 ps at SS (u_ctrl/offset_q[5] at 435.5 to u_pixel_in/tag_swap at 477.2 ps)
     - --
     - --
     - --
     - --
     - --
     - --
     - release-1.1-run
   * - p16a-rcg
     - scl_stripe
     - f9261f3
     - global-route stage on p16a-rc's tree, 4 threads: 3,064 hold cells (8 mend passes, 25 endpoints left for their setup slack), 2 repeaters for slow hold-cell inputs and 2 for single-load wires; 3 slew violations left at the stage's end (scan_lockup_12/D 423.0 ps, u_cbank/_09638_/B and base_store_q[160]/QN 396.4 ps), worst setup into bank 2's addr_in[2] through two hold cells
     - -12.7 (global-route estimate)
     - -12.7
     - +3.2 (FF, estimate)
     - 0
     - --
     - --
     - release-1.1-run
   * - p16
     - scl_stripe
     - a7eb78b (record run, make signoff with --record)
     - through global route, then stopped: tree 41.7 ps at SS, 980 + 214 hold cells after the tree, 3,084 at global route with 50 endpoints kept for setup, 5 repeaters for slow wires, no slew violation; 24 SRAM inputs at up to -10.2 ps of hold at FF (bank clocks 21 to 26 ps after the registers' mean); GRT-0183 on clknet_0_clk_pix before the non-default rules were taken off
     - +0.5 (global-route estimate)
     - 0
     - -10.2 (FF, estimate)
     - 0
     - --
     - --
     - release-1.1-run
   * - p16-lf
     - scl_stripe
     - a7eb78b with SCL_MACRO_CLOCK_LIFT (not in the flow)
     - tree and global route on p16's placement with late bank clock pins fed one stage earlier: bank pins -7.1 to +8.6 ps of the registers' mean after four passes (p16: +0.6 to +26.2), tree 43.6 ps at SS; at global route 3,761 hold cells, 12 repeaters for slow wires, SRAM-input hold +2.6 ps at FF, but setup -27.6 ps into bank 3's addr_in[2] through two hold cells; not adopted
     - -27.6 (global-route estimate)
     - --
     - +2.6 (FF, estimate)
     - 0
     - --
     - --
     - release-1.1-run
   * - p16-dg
     - scl_stripe
     - 9a9c458 (flow unchanged; a reporting hook after the stage)
     - global route again on p16's tree, 8 threads: p16's figures again (setup +0.472 ps); the eight SRAM address pins under 0 ps of hold at FF (-10.2 to -0.1 ps, all from u_cbank/bank_slot_word) have 43.7 to 91.5 ps of setup at SS: the mend's undo, not setup, left them
     - +0.5 (global-route estimate)
     - 0
     - -10.2 (FF, estimate)
     - 0
     - --
     - --
     - release-1.1-run
   * - p16-hc
     - scl_stripe
     - 9a9c458 (one session on p16-dg's global route)
     - one BUFx2 stacked in front of each of the eight SRAM address pins that miss hold, four times: bank 1's addr_in[4] +32.2 ps of hold at FF and -72.3 ps of setup at SS for the first cell (-11.9 to +20.3, 102.1 to 29.8 ps); the eight pins lost 26.8 to 111.8 ps of setup for their first cell
     - --
     - --
     - +20.3 (FF, estimate, addr_in[4] after one cell)
     - 0
     - --
     - --
     - release-1.1-run
   * - p16-hb
     - scl_stripe
     - mend with cells further back on the hold path, without the allowance and the driver check (not committed)
     - mend on p16-dg's global route: no endpoint under its margin after eight passes, 407 hold cells, 16 slow-wire repeaters; the eight address pins +20.6 to +31.4 ps of hold at FF, but worst setup -23.0 ps at SS (not traced)
     - -23.0 (global-route estimate)
     - --
     - +11.6 (worst over both corners, estimate)
     - 0
     - --
     - --
     - release-1.1-run
   * - p16-hb2
     - scl_stripe
     - e300970 (one session on p16-dg's global route)
     - the committed mend: no endpoint under its margin after four passes, 417 hold cells, 15 slow-wire repeaters; the eight address pins +20.8 to +31.5 ps of hold at FF and 36.9 to 95.3 ps of setup at SS
     - +2.9 (global-route estimate)
     - --
     - +11.6 (worst over both corners, estimate)
     - 0
     - --
     - --
     - release-1.1-run
   * - p18
     - scl_stripe
     - 91e6f96 RTL, f1fc50a flow (bench of 5b7a02f without owed_load)
     - sign-off: SIGNOFF PASS with ``--record``; tree spread 42.4 ps at SS (47.5 ps with the 10 ps leaf balance), 4,228 hold cells at global route, ECO round for one slew
     - +31.2
     - 0
     - +23.7 / +9.6
     - 0
     - 0
     - 5,306.6
     - row-streaming-run
   * - t18
     - scl_top
     - 91e6f96 RTL, f1fc50a flow (bench of 5b7a02f without owed_load)
     - sign-off: SIGNOFF PASS with ``--record``; ECO round for hold at FF and one slew; skew 111.1 ps at SS and flat hold -6.1 ps at FF fail
     - +42.2
     - 0
     - +26.8 / +7.9
     - 0
     - 0
     - 3,288.1
     - row-streaming-run
   * - p19
     - scl_stripe
     - 8c08e4b RTL, 6be9f08 flow
     - sign-off: SIGNOFF PASS with ``--record`` (record lost with the machine); tree spread 38.0 ps at SS after the late-gate feeds (58.9 ps before), 4,068 hold cells at global route, ECO round for setup (-47.5 ps at extraction)
     - +19.5
     - 0
     - +26.3 / +10.3
     - 0
     - 0
     - 5,344.8
     - relayout-run
   * - t19
     - scl_top
     - 8c08e4b RTL, 6be9f08 flow
     - sign-off: SIGNOFF FAIL; extraction +39.7 ps setup and +10.7 ps hold at SS, the adopted ECO round -37.3 ps and -25.0 ps, and the north always-on gate's SE read 0.347 ns of slew (0.402 ns before the round) on 183 um of M5 through a partition gap
     - -37.3
     - --
     - -25.0 / -7.5
     - 0
     - 0
     - --
     - relayout-run
   * - t20
     - scl_top
     - 8c08e4b RTL, ecd6d53 flow (from t19's tree step)
     - detailed route: the gaps closed to M2, M3 and M5, 467 hold buffers at global route; lost with the machine during the detailed route
     - --
     - --
     - --
     - 0
     - --
     - --
     - relayout-run
   * - p20
     - scl_stripe
     - 8c08e4b RTL, ecd6d53 flow
     - sign-off: SIGNOFF PASS with ``--record``; every stage repeats p19 (tree spread 38.0 ps, extraction -47.45 ps, ECO round to +18.8 ps)
     - +19.5
     - 0
     - +26.3 / +10.3
     - 0
     - 0
     - 5,344.8
     - relayout-run
   * - t21
     - scl_top
     - 8c08e4b RTL, ecd6d53 flow; sign-off at 424f09c (bump sources of the 328.32 um die)
     - sign-off: SIGNOFF PASS with ``--record``; ECO round for 12 slew violations and hold at FF; skew 73.8 ps at SS and flat timing (+11.4 ps setup, +4.3 ps hold) pass
     - +24.7
     - 0
     - +22.5 / +14.3
     - 0
     - 0
     - 3,290.4
     - relayout-run
