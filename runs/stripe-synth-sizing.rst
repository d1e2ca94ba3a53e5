Partition synthesis and the choice of SEGMENTS
==============================================

We synthesized ``scl_stripe`` with the ORFS flow of ``flow/scl_stripe`` (hierarchical, ABC speed script, empty
adder map, RVT, LVT and SLVT allowed) as soon as its RTL compiled, to set ``SEGMENTS`` before placement.

The first netlist was about twice the estimate. Yosys's design hierarchy report of run ``s1`` (RTL at
commit 9c03595, ``SEGMENTS`` = 8) reads::

    46388  8568.44 scl_stripe
    11940 1.43E+03 scl_cbank$scl_stripe.u_cbank
    10089 1.31E+03 scl_decomp$scl_stripe.u_decomp
     6020  766.485 scl_stress$scl_stripe.u_stress
    12991  1.6E+03 scl_stripe_regs$scl_stripe.u_regs

The double-buffered curves (1,920 flip-flops at 8 segments, each with a hold multiplexer) and their read-back
are the largest single item, so we set ``SEGMENTS`` to 4, the smallest accepted value. The ABC area script was
tried too and was worse (run ``s2``). Register groups that share an enable were then gated by Yosys's
``clockgate`` ahead of flip-flop mapping (run ``s4``), which removes a hold multiplexer per flip-flop.

=====  ========  =====================  =========  ==============  ===========
run    commit    change                 cells      cell area um2   flip-flops
=====  ========  =====================  =========  ==============  ===========
s1     9c03595   first synthesis, S=8   46,388     5,817           6,555
s2     9c03595   ABC area script, S=8   54,430     6,405           --
s3     4300875   S=4                    39,805     5,039           5,688
s4     1ae5ac7   S=4, clock gating      35,538     4,633           5,688
s5     1ec8839   RTL size pass          29,308     --              --
=====  ========  =====================  =========  ==============  ===========

Cell area excludes the eight SRAMs (2,752 um2). Run ``s5`` followed an RTL pass that changed no function, latency or port: register groups written so that
reset lies inside their enable (one ICG a group instead of a multiplexer a flip-flop), active register copies
held inverted, shared multiplier rows where k cannot exceed 2048, and delay stages of alternating polarity so
that QN-only flip-flops need no inverter between them. The partition is still about 1.4 times the estimate at
``SEGMENTS`` = 4, so the estimate is missed with every accepted setting. The causes are the nine pipelined
12x12 multipliers of the decomposition (about 10,000 cells with their pipeline registers), the held-update and
forwarding store of the counter loop, and the inverter that every ASAP7 flip-flop (QN only) needs where Q is
read. No function was cut. The partition core is therefore sized from the measured area, not from the plan's
63 x 160 um, which would be about 80% full.
