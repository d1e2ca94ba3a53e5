Flow hand-over trial
====================

We took the production flow as a block team would receive it: a plain ``git clone`` of the repository at
commit 9442eca, with ``build/`` as an ordinary folder inside the clone, the installed tools, and nothing read
from the main build folder. The trial ran the technology set-up alone, then the partition flow through global
placement with the set-up that the clone had generated.

What was run
------------

.. list-table::
   :header-rows: 1

   * - step
     - command
     - wall time
     - result
   * - clone
     - ``git clone`` of the repository
     - --
     - no ``build/`` in the clone, and ``.gitignore`` keeps the one made later out of ``git status``
   * - set-up
     - ``make techsetup``
     - 1 min 57 s
     - ``build/techsetup/`` written; its six files equal the main build's set-up, apart from the absolute
       paths in ``techsetup.mk``
   * - synthesis
     - first ORFS call of ``make stripe-early``
     - 3 min 59 s
     - 29,528 cells
   * - floorplan
     - second ORFS call
     - 3 min 51 s
     - scan swap, macros, grid
   * - global placement
     - third ORFS call, up to ``3_3_place_gp.odb``
     - 10 min 0 s
     - scan stitch with 22 lockup latches
   * - floorplan check
     - ``scripts/check_floorplan.py`` on ``3_3_place_gp.odb``
     - 3 s
     - 15 passed, 0 failed

The three ORFS calls and the check are the recipe of ``stripe-early`` as ``make -n`` printed it, run in one
shell script with each ORFS call under a 40-minute time-out and the whole under ``nice -n 10`` and
``timeout 40m``. The partition flow pins ``NUM_CORES=4``. The whole took 17 min 53 s of wall time and 18.7 min
of CPU, with a peak of 1.15 GB of memory. Global placement took 8 min 38 s here against 3 min 48 s in the main build
folder's log, since the machine was shared with other flow runs.

Lines from the reports::

    29528 6.86E+03 cells
    Chip area for top module '\scl_stripe': 6862.463140
    [INFO IFP-0104] Effective utilization:                0.573
    scan: stitched clk_pix:0-7 with 22 lockup latches
    PASS utilization: 48.9% of 9336 um2 outside the macros (target 53 +- 5 points)
    PASS scan flops: 5675 scan flops, 0 plain flops or latches
    PASS scan balance: lengths 709 to 710
    PASS routing layers: signals on M1 to M6
    check_floorplan: 15 passed, 0 failed

Against the main build
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - clone at 9442eca
     - main build folder (partition databases of run p8)
   * - synthesized cells, area
     - 29,528, 6,862.46 um2
     - 29,528, 6,862.46 um2
   * - effective utilization at the floorplan
     - 0.573
     - 0.573
   * - lockup latches from the scan stitch
     - 22
     - 22
   * - floorplan check on ``3_3_place_gp.odb``
     - 15 passed, 0 failed
     - the same 15 lines, word for word

The set-up generated in a fresh clone reproduced the partition's synthesis and placement exactly, and nothing
beyond the installed tools and the clone was needed.

What was not run
----------------

- The last line of ``stripe-early``, the early sign-off of the placed partition, was left out, so the trial
  wrote no sign-off folder. CI runs it.
- The top flow, the RC correlation and the stage-margin check were not tried in the clone. They need a routed
  run and a whole sign-off run.
- Commit 5f7d57b, which adds 30 rows to the partition, came after the clone and was not tried.

What a new block meets
----------------------

The set-up runs unchanged, but a few of its files still carry SCL content:

- ``techsetup.mk`` defaults ``TECHSETUP_RC_RUN`` to the SCL partition's results folder, and its list of kit
  Liberty files for the correlation names the two SCL SRAMs, ``fakeram7_128x64`` and ``fakeregfile_128x64``.
- ``techsetup.mk`` uses ``PYTHON``, which only the project's Makefile sets.
- The reasons in ``techsetup.py`` name ``scl_icg`` and the two SCL levels, and the hold reason in
  ``margins.toml`` cites run p7 of the partition.
- The correlation and stage-margin scripts live in ``scripts/``, outside ``flow/techsetup/``, and
  ``check_stage_margin.py`` checks the two SCL levels unless it is given ``--level``.

None of these changes a generated list, RC table or margin.

Second trial at 74b70ba
-----------------------

The trial was repeated on a plain clone at commit 74b70ba, the flow of the release run with the set-up's
margin reasons reworded so that they name no SCL instance or run. The clone's ``build/`` was an ordinary
folder inside it. The same steps ran in one script, the ORFS calls under ``nice -n 10`` and ``timeout 40m``.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make techsetup``
     - 38 s
     - ``cells.toml``, ``dont_use_cells.txt``, ``margins.tcl`` and ``setRC.tcl`` equal the release run's byte
       for byte, and ``techsetup.mk`` differs only in the absolute paths of two files
   * - ``stripe-early`` recipe without its sign-off line
     - 10 min 35 s
     - 29,459 synthesized cells, 6,860.10 um2, effective utilization 0.547 at the floorplan, 23 lockup
       latches, peak memory 1.25 GB
   * - floorplan check on ``3_3_place_gp.odb``
     - 3 s
     - 15 passed, 0 failed

The synthesized netlist (``1_2_yosys.v``) and the scan chain report are identical to those of the release
run's build folder, and the floorplan check on the release run's ``3_3_place_gp.odb`` prints the same 15
lines. Of the SCL content listed above, none is left in ``flow/techsetup/`` (searched for SCL instance
names, SRAM names and run names): ``techsetup.mk`` sets ``PYTHON`` itself and leaves ``TECHSETUP_RC_RUN`` and
``TECHSETUP_RC_MACROS`` empty, and the SCL's Makefile sets both.

The top flow, the RC correlation and the stage-margin check were again not run in the clone.
