Hand-off views read back
========================

The block is handed off as two levels: the partition ``scl_stripe`` of run ``p8`` and the top ``scl_top``
of run ``t8-eco``, which places four partition instances and the four staging SRAMs. ``make views`` now
writes the views of both levels into ``build/views/scl_stripe/`` and ``build/views/scl_top/``, and
``make view-files`` copies them without running any flow step, after ``make signoff``. We built them into
a scratch folder (``VIEWS_DIR=build/views_trial``) and read them back as a chip team would, with
``scripts/views_readback.py``.

Views and their sources
-----------------------

Each level gets the same set of files. The layout results are those of the level's own flow, and the
SPEF files are the sign-off extraction of that layout.

.. csv-table::
   :header: "View", "File", "Source"
   :widths: 14, 30, 56

   GDS, "``LEVEL.gds``", "``6_final.gds`` of the level (the top's with the partition merged)"
   LEF, "``LEVEL.lef``", "the abstract that ``stripe-views`` or ``top-views`` writes"
   Liberty, "``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``", "one timing model a corner (SS, TT, FF)"
   netlist, "``LEVEL.v``", "``6_final.v`` of the level"
   SPEF, "``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``", "``build/signoff/LEVEL/parasitics/``"
   SDC, "``LEVEL_func.sdc``, ``LEVEL_shift.sdc``", "``constraints/``"

The rule holds every view to the layout that its level's sign-off read, and stops with a message naming
the file otherwise:

- The sign-off report (``report.json``) of each level must exist and must list the level's
  ``6_final.odb`` with the sha256 that the file has now.
- Every copied file that either report lists (the GDS, the SDC files, and for the partition its LEF,
  Liberty views and GDS, which the top's sign-off read) must still have the recorded sha256. A partition
  rebuilt after the top was signed off is therefore refused.
- The GDS, netlist, LEF and Liberty views must not be older than the layout, and the netlist must equal
  the one that sign-off exported from it.
- Each of the three SPEF corners must exist and name the level as its design.

``build/views/MANIFEST`` is written last and lists every file with its sha1 and source, under a line per
level that gives the sign-off folder, its verdict and the layout. The trial gave, among others::

   scl_stripe: sign-off build/signoff/scl_stripe (OPEN) of build/scl_stripe/results/asap7/scl_stripe/base/6_final.odb
   scl_top: sign-off build/signoff/scl_top (FAIL) of build/scl_top/results/asap7/scl_top/base/6_final.odb
   scl_top/scl_top_SS.spef            3473ae0c820abad893595935b6deb4d4510f5b86  build/signoff/scl_top/parasitics/SS.spef
   scl_top/scl_top_FF.spef            3473ae0c820abad893595935b6deb4d4510f5b86  build/signoff/scl_top/parasitics/FF.spef

Note that the three SPEF files of a level are identical: sign-off extracts with the kit's single set of
rules, so the corners differ in their Liberty views only. ``build/signoff/scl_top`` and the recorded run
``build/signoff/scl_top.final`` read the same layout (sha256 ``c63570be...``), and their SPEF files differ
only in the ``*DATE`` line. ``VIEWS_SIGNOFF_scl_top=build/signoff/scl_top.final`` takes the views from
the recorded run, which passes the same checks.

We made the rule fail on three bad inputs, each a sign-off folder in scratch space that links to the real
one:

.. code-block:: text

   views: scl_stripe: no FF extraction in /work/tmp/views/bad/signoff_stripe_nospef/parasitics
   views: scl_stripe: build/scl_stripe/results/asap7/scl_stripe/base/6_final.odb is not the layout that
     /work/tmp/views/bad/signoff_stripe_otherlayout signed off
   views: scl_stripe: build/scl_stripe/results/asap7/scl_stripe/base/scl_stripe_slow.lib is not the file
     that /work/tmp/views/bad/signoff_top_otherlib/report.json recorded

Each stopped ``make`` with status 2 and left no ``MANIFEST``.

Timing of the top with the partition views
------------------------------------------

``views_readback.py timing SS`` and ``timing FF`` run two sessions each on the views of ``t8-eco`` and ``p8``,
in func mode, from the view
folder alone. The hierarchical session links the top's netlist with the partition's Liberty view of the
corner (``scl_stripe_slow.lib`` or ``_fast.lib``) and reads the top's SPEF. The flat session links both
netlists and reads both SPEF files, as the project's flat check does. Both source
``scripts/flat_sta.tcl`` and the top's func SDC, so derates, clock-gate handling and port budgets are
those of sign-off. The hierarchical session gives exactly the top's sign-off figures (setup +12.39 ps at
SS, hold +0.38 ps at FF), and the flat one gives the last flat-timing check (+7.7 ps and +0.4 ps).

.. csv-table:: Worst slack in ps, func mode
   :header: "Check", "Paths", "Partition views", "Flat", "Worst endpoint"
   :widths: 10, 20, 12, 12, 46

   SS setup, all endpoints, +12.39, +7.71, "hier ``u_stream_seq/job_head_q[1][4]``; flat ``u_stripe0/u_cbank/g_bank[5].u_sram/u_ram/ce_in`` (estimate)"
   SS setup, top endpoints, +12.39, +12.39, "``u_stream_seq/job_head_q[1][4]`` in both"
   SS setup, into the partitions, +47.83, +33.98, "through ``u_stripe1/rst_pix_n`` in both, flat to ``u_gate_always/u_cell/ENA``"
   SS setup, inside the partitions, none, +7.71, "bank SRAM ``ce_in`` (estimate)"
   FF hold, all endpoints, +0.38, +0.38, "``u_stream_seq/cmd_data[25]`` in both"
   FF hold, top endpoints, +0.38, +0.38, "as above"
   FF hold, into the partitions, +69.03, +29.97, "through ``u_stripe3/scan_in[3]`` in both, flat to ``u_pixel_in/rgb_q[32]/SI``"
   FF hold, inside the partitions, none, +20.28, "``u_stripe1/u_cbank/acc_open_q`` (estimate)"

The other two checks, for completeness: hold at SS is +17.77 ps with the views against +15.94 ps flat,
and setup at FF is +279.44 ps against +234.13 ps, where the flat worst again lies inside a partition.

Over the 7,987 top setup endpoints and 7,936 top hold endpoints that both sessions report, the median
difference is 0.00 ps. The differences have three causes:

- Paths inside a partition do not exist in the hierarchical session. The flat figures there equal the
  partition's own sign-off (``p8``: setup +7.7 ps at SS, hold +20.3 ps at FF).
- The SDC measures the port budgets from a register with the mean clock arrival of the registers that the
  session sees. Flat, that mean includes the partitions' registers, so every path from or to a top port
  moves, by up to ±16.9 ps for setup at SS and from -21.3 to +24.1 ps for hold at FF (scan ports and the
  ``u_port_tx*`` scan inputs most).
- The partition's views carry no derate, and the top SDC's ``-cell_delay`` derate does not reach their
  setup and hold checks. Through ``u_stripe1/rst_pix_n`` the views give a 94.1 ps setup check where the
  flat path implies 107.9 ps, so the hierarchical slack is 13.9 ps better. A 5% ``-cell_check`` derate in
  the hierarchical session takes 4.7 ps of it (slack +43.12 ps). The rest was not separated; the views
  are written from the flow's ``6_final.spef`` rather than from the sign-off extraction, which is one
  candidate. Through ``u_stripe3/scan_in[3]`` at FF the 39.1 ps is 21.5 ps of port reference and 17.5 ps
  of hold check (240.2 ps in the view, 257.7 ps implied flat). An early ``-cell_check`` derate makes that
  hold check smaller still (+76.34 ps), so it does not cover the gap.

Both differences at the boundary are optimistic in the hierarchical analysis, which is what the top's
sign-off runs. They leave the flat figures positive on these layouts, and the flat check remains the
one that covers the boundary.

The top's own Liberty view
--------------------------

``views_readback.py liberty`` reads ``scl_top_slow.lib`` and ``scl_top_fast.lib`` alone in sta, each in
its own session, with a wrapper module that instantiates ``scl_top`` once with the ports of the top's
netlist. Every port of the netlist linked to a pin of the view. The slow view holds 483 clock-to-output
arcs, 382 setup and 379 hold checks, 6 combinational arcs and the clock-tree arcs of the three clock
pins.

Of the 938 pins, 72 have no arc at either corner, and each of them is expected:

- ``VDD`` and ``VSS``, which the Liberty view declares as plain inputs and the LEF as supply pins
- the 58 constant AXI output bits and the 12 unread input bits that the sign-off configuration allows
  (IDs, size, burst, the upper length bits, the aligned address bits, the strobes, the response IDs, one
  response bit each way and the byte bits of the register address)

For the figures the clocks are propagated, since the view gives its clock insertion delay through its
clock-tree arcs only, with zero port delays, a 20 ps input transition and the SDC's 5 fF load. Each is
compared at the port of the worst flat path of its group.

.. csv-table:: The top's view against the flat top, in ps
   :header: "Figure", "Port", "View SS", "Flat SS", "View FF", "Flat FF"
   :widths: 22, 22, 14, 14, 14, 14

   setup, "``vi1_rgb[14]``, ``vi2_rgb[14]``", -168.8, -131.3, -136.4, -115.0
   hold, "``vi3_rgb[34]``", 307.3, 355.7, 207.0, 233.1
   clock to output, "``vo3_wrgb[46]``", 804.7, 842.5, 426.6, 443.8
   setup (estimate), "``m_axi_wready``", 284.8, 292.4, 156.9, 163.8
   hold, "``m_axi_rdata[37]``, ``m_axi_bresp[1]``", 80.1, 129.6, 45.8, 71.1
   clock to output, "``m_axi_awvalid``", 476.9, 529.8, 252.1, 276.7
   setup, "``reg_req``", 125.9, 115.8, 54.9, 51.1
   hold, "``reg_req``", 39.3, 81.1, 26.8, 45.7
   clock to output, "``reg_ack``", 336.5, 382.2, 172.1, 191.9

The view's figures are plausible. Most of each difference is the 5% sign-off derate, which the views
leave out by design. With it taken out of the flat path, the pixel ports agree within 7 ps (setup
-174.7 ps, hold 313.9 ps and clock to output 802.4 ps at SS). At the AXI and register ports the view
stays 20 to 32 ps early at SS, in setup, hold and clock to output alike, because the views are written
without a driving cell on the inputs. With the SDC's ``BUFx2_ASAP7_75t_R`` on every input of the
wrapper, ``m_axi_awvalid`` goes from 476.9 to 499.8 ps and ``reg_ack`` from 336.5 to 360.2 ps, within
5 ps of the flat path without derate. A reader of the views must therefore give the clock ports their
real driver, derate the view's checks as well as its delays, and margin its hold checks.

The setup at ``m_axi_wready`` is an estimate, because its arcs include the write staging SRAM's read
enable (``u_write_fifo/u_ram_lo/u_ram/ren_in``), whose Liberty is typical only. At FF the flat worst path
from that port ends there.

The merged GDS
--------------

``views_readback.py gds`` opens ``scl_top.gds`` with the KLayout module of ``$PYTHON_EXE``.

.. csv-table::
   :header: "Item", "scl_top.gds", "scl_stripe.gds"
   :widths: 30, 35, 35

   top cell, "``scl_top``, 322.272 x 201.420 um", "``scl_stripe``, 71.388 x 177.660 um"
   cells under the top cell, 264, 209
   partition cell, "``scl_stripe``, placed 4 times, 209 child cells", "not applicable"
   undefined cells, "``fakeram7_128x64``, ``fakeregfile_128x64``", "``fakeram7_128x64``"
   empty cells, none, none
   layers with shapes, 45, 35

Every referenced cell is defined except the two SRAMs. The kit ships no layout for its fake SRAM views,
so the merge leaves their references without a structure; they count as expected and nothing else may be
undefined or empty. The partition cell inside the top has the outline of the partition's own LEF
(71.388 x 177.66 um) and the top's outline matches its LEF (322.272 x 201.42 um). The top carries the
base layers (well, fin, gate, active, select, LIG, LISD, V0), M1 to M9 with V1 to V8, pin layers on M1,
M2, M4 to M6 and M9, label layers on M4 to M6 and M9, the SLVT and LVT implants, SDT and the boundary, and two data layers
that the kit's layer table does not name (31/0 and 235/0). The partition stops at M6, as planned.

The script was seen to fail on a bad input: a copy of ``scl_top.gds`` in which the structure of
``NAND2x1_ASAP7_75t_R`` was removed while its references stayed.

.. code-block:: text

   READBACK gds cells under scl_top: 264, undefined 3 (NAND2x1_ASAP7_75t_R fakeram7_128x64 fakeregfile_128x64), empty 0 (none)
   READBACK FAIL gds: undefined or empty cells: NAND2x1_ASAP7_75t_R

It exited with status 1. The script is written to exit the same way when sta stops, when a Liberty pin
other than those listed above has no arc, or when a report that it reads is missing; those cases were
not tried.

What was not checked
--------------------

- ``make views`` with its ``stripe-views`` and ``top-views`` prerequisites was not run, because they
  would write into the partition and top result folders that runs in progress read. Only
  ``make view-files`` ran, into ``build/views_trial``.
- Timing was compared in func mode only, at SS for setup and FF for hold (and the other check at each
  corner in passing). Shift mode and the TT views were not read back.
- The partition's own Liberty and LEF views were read only through the top, not on their own.
- The GDS was checked for structure, outline and layers. DRC and LVS of the merged layout are sign-off's.
- Every figure that rests on an SRAM arc is an estimate, because the SRAM Liberty views are typical only:
  the flat worst paths inside the partitions and the AXI setup above.

Release views (p11, t11)
------------------------

The views that the release run's ``make signoff`` wrote (``build/views`` of that run, commit 9dc4ab0) were
read back in the same way, with ``views_readback.py`` of the same commit: ``timing SS``, ``timing FF``,
``liberty`` on their outputs, and ``gds``. All four passed.

.. csv-table:: Worst slack in ps, func mode, release views
   :header: "Check", "Paths", "Partition views", "Flat", "Worst endpoint"
   :widths: 10, 20, 12, 12, 46

   SS setup, all endpoints, +62.19, +12.41, "hier ``u_stream_seq/read_pending_q[7]``; flat bank 3 ``addr_in[0]`` of ``u_stripe0`` (estimate)"
   SS setup, into the partitions, +98.73, +87.24, "hier through ``u_stripe0/rst_pix_n``; flat to ``u_stripe3/u_gate_always/u_cell/ENA``"
   FF hold, all endpoints, +8.07, +2.25, "hier ``u_stream_seq/job_last_q[3][16]``; flat ``u_port_tx1/sd_data[27]/SI``"
   FF hold, into the partitions, +47.51, +23.67, "hier through ``u_stripe3/scan_in[4]``; flat ``u_stripe3/always_en_q/SI``"

The hierarchical session again equals the top's sign-off (+62.19 ps, +8.07 ps). Over the 8,007 top setup
and 7,956 top hold endpoints that both sessions report, the median difference is 0.00 ps, and the range is
-13.95 to +13.94 ps for setup at FF and -8.03 to +21.78 ps for hold at FF. The worst flat hold, +2.25 ps at
a top scan input, is 5.8 ps under the hierarchical one, from the port reference that the flat mean moves,
as on t8-eco. The top's own Liberty view gives the pixel outputs' clock to output 38 ps early at SS
(``vo2_wrgb[44]``, 811.2 ps against 849.5 flat) and the AXI outputs 69 ps early (``m_axi_wdata[3]``, 526.4
against 595.4), and its AXI and register input holds are 44 to 55 ps smaller than flat. These are the
differences explained above (the derate that the views leave out and the inputs' driving cell). The merged
GDS has 255 cells with ``scl_top`` as the only top cell, four ``scl_stripe`` instances of 71.388 x 185.760 um,
and the two SRAM types as the only cells without layout, as expected of the abstract SRAMs.

Release views (p12, t12)
------------------------

The views that the uninterrupted release run wrote (``build/views`` of the clone at commit 302dd1f) were read
back with ``views_readback.py`` of that commit: ``timing SS`` and ``timing FF`` side by side, then ``liberty``
on their outputs (a first ``liberty`` started beside them failed on the missing flat report, as it must), and
``gds``. All four passed, with every figure of the table above: +62.19 ps and +8.07 ps hierarchical, +12.41 ps
and +2.25 ps flat, 8,007 and 7,956 top endpoints with a median difference of 0.00 ps, and the same GDS
structure. The Liberty, LEF, netlist and SDC views have the same SHA-1 as those of p11 and t11 in both
manifests. The GDS files differ from them only in the date fields of their library and structure headers
(the records compared with those left out), and the SPEF files only in their ``*DATE`` line.
