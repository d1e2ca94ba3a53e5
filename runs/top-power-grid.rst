Top power grid and bump sources
===============================

Sign-off of run t8-eco read the top's static drop as 1.795% on VDD (12.56 mV, at ``u_stripe1``) and
1.976% on VSS (13.83 mV, at ``u_stripe2``), against the top's share of 1.6% (11.2 mV). The analysis
feeds the grid at the bump points and takes each partition as one sink of 42.0 mW. Its own lines::

    Net              : VDD
    Worstcase IR drop: 1.26e-02 V
    Percentage drop  : 1.79 %
    Net              : VSS
    Worstcase IR drop: 1.38e-02 V
    Percentage drop  : 1.98 %

Bump sources
------------

The 512 feed points are now written by ``scripts/bump_sources.py`` from the die and core in the floorplan
generator's ``floorplan.mk`` and the M9 stripe of ``flow/scl_top/pdn.tcl``. The lattice (16 um pads,
43.2 x 50.4 um per rail, the other rail half a step away, eight points 2 um apart, one extra VSS column at
the east edge) is held in constants. For the t8 die the output equals the hand-typed lists of the
configuration, line for line and as parsed. With ``--layout`` the script checks each point against the M9
wires of its net in a DEF. On the t8 final DEF every point lands on its strap, and with the M9 offset moved
by 2 um all 512 points are reported off their straps and the script fails. For the grown die (about
335 x 209.5 um, core origin unchanged) the points stay the same, because no further column or row fits. That was
reasoned, not run, and it does not hold for the die as built now (328.32 x 205.2 um): the generator gives it
a ninth VSS column at x 318.064 um, which the committed file lacked until run t21 (runs/relayout-run.rst).

Where the drop accrues
----------------------

We ran sign-off's own IR scripts again on its exported t8-eco database, wrote the resistor network with
``write_pg_spice`` and solved it with the same sinks and sources. The solve reads 12.73 mV for ``u_stripe1``
(VDD) and 14.06 mV for ``u_stripe2`` (VSS), 1.3% and 1.6% above the tool, which is close enough to split the
drop. The analysis ties each partition's sink to every one of its 33 M6 pins at a single point, under the
partition's centre, so each pin carries its 1.8 mA along the 0.288 um strap to the nearest M7 strap. The
table gives the current-weighted voltage at each level of the vias inside the worst partition.

.. csv-table:: Drop by segment in the worst partition (own solve of run t8-eco)
   :header: "Segment", "VDD, u_stripe1 (mV)", "VSS, u_stripe2 (mV)"
   :widths: 40, 20, 20

   "M6 pins, entry to the M6-M7 vias", 6.25, 7.42
   "M6-M7 vias", 0.19, 0.16
   "M7 straps to the M7-M8 vias", 0.98, 1.49
   "M7-M8 vias", 0.08, 0.08
   "M8 straps to the M8-M9 vias", 1.97, 1.72
   "M8-M9 vias", 0.07, 0.07
   "M9 straps to the bumps", 3.17, 3.10
   "Total", 12.71, 14.04

About half of the drop runs along the partitions' M6 pins between the point where the analysis feeds
them and the M7 straps, which stand every 10.8 um for each net. The vias carry little, and making the
M6-M7 vias ideal lowers the VDD figure by 0.2 mV only. The mesh above M7 and the distance to the bumps
take the other 40%. The partitions whose centre lies near an M7 strap of the net see less (``u_stripe0``,
8.69 mV on VDD).

Grid change
-----------

M7 is repeated at the partition's M6 pitch, 5.4 um for each net, over the whole die, and M8 at the same
pitch. The old M7 straps stay
where they were and one strap pair is added between each two pairs, so every partition M6 pin meets an M7
strap of its net every 5.4 um. The top routes about 5.3 mm of signal on M7 (run t8-eco), so the added
straps cost it little.

Each grid was built by pdngen on a copy of sign-off's t8-eco database, with the old supply wires and pins
removed first, and analysed with sign-off's script unchanged (the layer resistances, partition and cell
power and the 512 bump points). Rebuilding the unchanged ``pdn.tcl`` gives the sign-off figures exactly.

.. csv-table:: Worst static drop of the top (pdngen and analyze_power_grid on the t8-eco database)
   :header: "Grid", "VDD", "VSS"
   :widths: 40, 20, 20

   "t8-eco, as signed off", "1.795% (12.56 mV)", "1.976% (13.83 mV)"
   "t8-eco grid rebuilt", "1.795% (12.56 mV)", "1.976% (13.83 mV)"
   "M7 at 5.4 um", "1.496% (10.47 mV)", "1.568% (10.98 mV)"
   "M7 and M8 at 5.4 um", "1.170% (8.19 mV)", "1.123% (7.86 mV)"

With M7 at 5.4 um both rails are under the top's share, VSS by 0.2 mV only. Repeating M8 at 5.4 um as
well (1.6 um wide, 1.1 um apart) lets each M7 strap reach the mesh every 5.4 um and brings both rails to
about 1.15%, with the worst point moved to the staging SRAMs (``u_read_fifo/u_ram_lo`` on VDD,
``u_write_fifo/u_ram_hi`` on VSS) and the partitions at 7.61 mV (VDD) and 7.76 mV (VSS). M8 carries no
signal, so we propose both changes. M9 and the bumps stay as they are. pdngen warns
(PDN-0110) that 33 M7 straps at x = 74.74 um touch the west edge of ``u_stripe1``'s pins by 8 nm and get no
via, which costs nothing.

Not checked
-----------

- The figures are on the t8-eco placement. The grown partition and die, and the partition's M5 at 2.7 um,
  were not built.
- The grid change was not routed. DRC (the 1.1 um M8 spacing among them), the router's checks and timing
  of the top with the added M7 straps were not run.
- The partition's own share (0.4%) is judged by its own sign-off and is not part of these figures.
- Every SRAM power figure in the analysis is an estimate, because the SRAM views are abstract.
