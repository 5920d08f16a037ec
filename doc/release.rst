Songyuan-GSB release 1.0
========================

Release 1.0 hands the grid-sample backward engine to chip integration as the hard macro
``gsb_top``, with the hardened slice ``gsb_slice`` inside it. It is built from commit
d866819 by ``make`` in a clean clone, and signed off by that clone's ``make -j2 signoff``,
which also builds and checks the hand-off views. The slice's stages were built at 89d0869 in
the same clone, whose content stamps kept them when it was pulled to d866819, since nothing
that they read had changed. Release 1.0 is not signed off: it goes out from this routed
database with the open items below.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - where
   * - RTL and its testbench
     - ``rtl/``, ``tb/``, with the reference model in ``model/``
   * - constraints by mode
     - ``flow/sdc/``
   * - synthesis, scan, floorplan, power grid, placement, clock tree and routing scripts
     - ``flow/``
   * - sign-off configuration and open items
     - ``signoff/``
   * - the project's own checks
     - ``scripts/``, with their faulty inputs in ``tests/cases/``
   * - documents
     - ``doc/``: the specification, the interface specification, the design review, the
       integration notes and this note
   * - run records
     - ``runs/``
   * - hand-off views of both levels
     - built by ``make views`` into ``build/views`` and not committed: GDS, LEF, Liberty at SS,
       TT and FF, netlist, SPEF and the SDC of the ``func`` and ``shift`` modes

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - level or check
     - verdict
     - run
   * - ``gsb_slice``
     - SIGNOFF PASS
     - 28 checks passed, 6 not applicable; the run inside ``make -j2 signoff`` failed its
       all-ones gate-level runs on a bench fault that d866819 fixed, and the same command run
       again passed
   * - ``gsb_top``
     - SIGNOFF FAIL
     - 26 checks passed; slack (hold at FF) fails, ir and record are open, and electrical
       failed only on a pending row that the fixed slew made stale (removed at 20b5a0a)
   * - ``signoff run --release``, both levels
     - slice SIGNOFF PASS; top SIGNOFF FAIL
     - the slice passes every bar (28 checks). At the top the release bars leave open slack
       (hold at FF), ir (the 'tool:' drop), record, and electrical, which failed only on
       the stale pending row of the release commit; 26 checks passed
   * - floorplan, scan shift, four-state reset, SLVT share, update latency
     - pass
     - ``scripts/check_floorplan.py``, ``scan_shift_sim.py``, ``xcheck_reset.sh``,
       ``vt_share.py`` (block 18.78%), ``latency_check.sh``
   * - routing rules
     - reserved tracks clean; trunk layers missed at both levels
     - excerpt below
   * - flat timing
     - fails on hold at FF
     - setup +7.9 ps at SS; hold +21.9 ps at SS and -6.7 ps at FF on 31 paths; insertion
       515.8 ps and skew 48.5 ps at SS, 357.5 ps and 66.3 ps at FF
   * - the top's own drop check
     - pass
     - 0.71% (VDD) and 0.86% (VSS) at the top, 1.32% and 1.40% over both levels (estimates)
   * - view check (``scripts/check_views.sh``)
     - pass
     - every view of both levels read back, each LEF's outline and pins as in its database

Rule reports
------------

``scripts/route_rules.py`` on the final databases of d866819, as printed by ``make -j2
signoff``. The slice:

.. code-block:: text

   PASS reserved M6 tracks (every 5) = 449 of 449
     trunk wiring: M2 163.881 um, M3 179.646 um, M4 198.651 um, M5 2149.536 um, M6 933.120 um
   PASS clk trunk nets without a routed wire = 0
   FAIL clk trunk wiring off M5-M6 outside pin access = 10.575 um on 26 nets
   reserved M6 tracks: 449 (every 5 of 2244) from 0.016 to 143.376 um; a shape is on a track
   when it overlaps the centre line widened by 0.016 um
   PASS signal nets of two or more pins without a routed wire = 0
   PASS shapes on reserved M6 tracks = 0 (0 signal patch, 0 signal via, 0 signal wire)

The top:

.. code-block:: text

   PASS reserved M7 tracks (every 4) = 1629 of 1629
     trunk wiring: M2 270.261 um, M3 352.641 um, M4 189.066 um, M5 127.264 um, M6 4029.396 um, M7 1520.832 um
   PASS clk trunk nets without a routed wire = 0
   FAIL clk trunk wiring off M6-M7 outside pin access = 22.364 um on 44 nets
     trunk wiring: M2 6.597 um, M3 9.435 um, M4 3.237 um, M5 0.704 um, M6 22.552 um, M7 101.952 um
   PASS pclk trunk nets without a routed wire = 0
   PASS pclk trunk wiring off M6-M7 outside pin access = 0.000 um on 0 nets
   reserved M7 tracks: 1629 (every 4 of 6514) from 0.016 to 416.784 um
   PASS signal nets of two or more pins without a routed wire = 0
   PASS shapes on reserved M7 tracks = 0 (0 signal patch, 0 signal via, 0 signal wire, 0 supply via)

Results
-------

Figures marked as estimates rest on the kit's SRAM models, which are abstract and typical only,
each SRAM taken at 1.8 mW (integration notes, section SRAM power).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - specification
     - ``gsb_slice``
     - ``gsb_top``
   * - setup slack at SS
     - >= 0
     - +7.9 ps
     - +46.5 ps
   * - hold slack at FF
     - >= 0
     - +7.75 ps (an estimate where the path ends at an SRAM)
     - -5.4 ps on 19 endpoints
   * - flat setup and hold, through both levels
     - >= 0
     -
     - +7.9 ps at SS, -6.7 ps at FF
   * - insertion delay and skew, flat
     - <= 595 ps, <= 100 ps
     -
     - 515.8 ps, 48.5 ps at SS; 357.5 ps, 66.3 ps at FF
   * - static drop (estimate)
     - 2.5% over both levels
     - 0.62% VDD, 0.54% VSS
     - 0.71% VDD, 0.86% VSS (own check); 3.93% and 3.71% in sign-off (tool)
   * - power on the workload (estimate)
     -
     - 39.6 mW
     - 173.5 mW with the four slices
   * - placed cells, SLVT share
     - <= 32% SLVT
     - 42,493, 20.08%
     - 27,543, 18.78% of the block
   * - DRC, LVS
     - clean
     - 0 beyond stock, clean
     - 0 beyond stock, clean

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - item
     - figure
     - cause and state
   * - top hold at FF
     - -5.4 ps on 19 endpoints; flat -6.7 ps on 31 paths
     - from the tile-load registers into slice 1's ``act_data`` pins. The slice's view now
       holds its own OCV, and the top's repair at 15 ps on the flow's estimates left the paths
       short. A larger margin on the slices' input pins or an ECO is the next step
   * - top static drop in sign-off
     - 3.93% VDD, 3.71% VSS
     - tool: each slice's current is put on one node a pin strap. The top's own check stands
       in and passes
   * - trunk layers
     - 10.6 um on 26 slice nets, 22.4 um on 44 top nets
     - three attempts recorded in ``runs/trunk_layers.rst``
   * - cell estimates
     - 41,179 and 19,611 after synthesis
     - the nineteen FP32 units; the locked cell limits are twice the estimates
   * - top record
     - no row in ``runs/signoff.csv``
     - until the top passes

The hold miss was closed after the release by a hold repair on the routed top
(``runs/gsb_top_eco.rst``), which release 1.0's databases do not carry. The
build with it (``runs/closure_build2.rst``) passes every sign-off check at the
top but the drop's tool row.
