Trial netlist: both levels placed at full size
==============================================

Both levels were taken through placement with the 1.1 GHz pixel clock, the scan flops swapped in and stitched,
the root and register-group clock gates in the netlist, 5% OCV and the setup uncertainties of the
specification. Figures are at SS (0.63 V, 100 C) with ideal clocks, as the flow reports them after detailed
placement.

Partition
---------

Run ``p4`` placed the frozen RTL (commit 884737c) on the 69.66 x 175.5 um core of commit 9700409. The flow's
report of the detailed placement reads::

    detailed place report_worst_slack
    worst slack max -35.00
    clk_pix period_min = 944.00 fmax = 1059.33
    Startpoint: u_ctrl/cells[0]$_SDFFCE_PP0P_
    Endpoint: u_port_rx/read_ptr_q[4]$_SDFFE_PP0P_

=================================  ===========  ===================================
figure                             run p4       note
=================================  ===========  ===================================
placed standard cells              31,112       taps included
standard-cell area                 4,577 um2
setup WNS / TNS                    -35.0 / -47  within 5% of the period (45 ps)
hold WNS                           +0.8 ps
SLVT share                         0.0%         5 of 29,322 cells, check-slvt
utilization (plan's definition)    49.0%        check-utilization; 53.8% after the tree and
                                                hold repair at global route
scan chains                        8            709 to 710 flops each, check_floorplan
=================================  ===========  ===================================

The worst path runs from the stripe-port control into the receive buffer's read pointer. Synthesis maps to RVT
and LVT only and lets repair bring in SLVT, because the first placement, mapped with SLVT allowed, had 27% SLVT
cells against the 25% cap.

Top
---

The top was placed with a scratch abstract of the partition written from the partition's clock-tree database,
so every figure that rests on the partition's own paths is an estimate. Four placements were judged, each
fixing the cause that the one before showed (the top flow notes give them all). The last, at a density of 0.75
so that the stream sequencer stays in the top strip, reads::

    detailedplace__timing__setup__ws -62.926
    detailedplace__timing__setup__tns -542.497
    detailedplace__design__instance__count__stdcell 20506

=================================  ===================  ==========================================
placement                          setup WNS at SS      what it showed
=================================  ===================  ==========================================
regions without groups, pins       -40.0 ps             channel stage flops spread over 120 um,
under partition 0                                       pixel ports and clk_pix under partition 0
stage groups held to regions       -195.9 ps            stream sequencer paths; pins still wrong
pins under their own partitions    -371.4 ps            sequencer spread along the north channel
density 0.75                       -62.9 ps             16,234 cells legalized in the top's rows
=================================  ===================  ==========================================

The last run misses the 5% target (45 ps) by 18 ps, on the command FIFO's read pointer in the top strip. The
top's own logic is 18,555 cells at synthesis against the 13,000 of the estimate; the staging FIFOs' and the
sequencer's flip-flops are most of it. SLVT is 0.4% of the top's cells (check-slvt). The channels are 10.8 um
wide (check-channels).
