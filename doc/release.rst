Songyuan-GSB releases
=====================

Release 1.1
-----------

Release 1.1 hands the grid-sample backward engine to chip integration as the hard macro
``gsb_top``, with the hardened slice ``gsb_slice`` inside it. It is built from commit 635f2db
by one ``make -j2 signoff`` in a fresh clone with an empty build folder, in a single invocation
(194 minutes, the flow at eight threads; paused twice to record each level's new figures for
sign-off's ``record`` check), and its release bars were run on that build with
``signoff run --release`` at both levels (``runs/release_1_1.rst``). The contents are as listed for
release 1.0 below.

Changes since 1.0
~~~~~~~~~~~~~~~~~

- Hold repair on the routed top: the ``eco`` stage extracts the routed top, repairs hold at SS
  and FF with an 8 ps margin using the kit's hold cells, legalizes only the new cells and routes
  the top again (``runs/gsb_top_eco.rst``). It closed the top's hold miss at FF.
- Clock trunks routed first: between global and detailed routing, each level's trunk nets are
  routed alone on their layers, with the lower layers blocked outside 0.6 um of each trunk pin,
  and fixed; nets still off their layers are routed again alone inside their own windows; the
  other nets are then routed around them, and the top's hold repair keeps them
  (``flow/scripts/trunk_route.tcl``, ``runs/trunk_layers.rst``). The trunks are routed at default
  spacing instead of the tree's double spacing (the specification, section Layers and reserved
  tracks). No instance of the tree step's database is added, removed, moved, resized or swapped
  by it within the build; the comparison from each level's tree step to its final database shows
  this at both levels. The change is not routing-only at the top, measured against the closure
  build: the slice's new routing changed its timing views (its clock latency 200.7 to 204.2 ps
  at SS), which the top's synthesis and timing-driven placement read, so the top was placed and
  its tree built again, and its tree-step database differs from the closure build's in 15,534
  instances (``runs/release_1_1.rst``). The slice's tree step is the closure build's, stamps and
  database alike.
- Reset pins: the top's SDCs give ``rst_n`` and ``presetn`` a zero input delay on the clock of
  their synchronizers, so that their one-period bound (10 ns in ``shift``) is timed; before, the
  synchronizers' first flops were unconstrained (integration notes, section Resets). The top's
  tree-step database in a clean build with this change alone (9fc1b65) was the same as the closure
  build's.
- ``scripts/compare_placement.py`` and ``make compare-placement``: placement and supply wiring
  from each level's tree step to its final database, with fillers, the global route's repair and
  the top's hold repair reported apart. ``make -j2 signoff`` runs it.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - level or check
     - verdict
     - run
   * - ``gsb_slice``
     - SIGNOFF PASS
     - 29 checks passed (the lock among them), 5 not applicable, in the release build's
       ``make -j2 signoff``
   * - ``gsb_top``
     - SIGNOFF OPEN
     - 30 checks passed; only ``ir`` open, on its 'tool:' row
   * - ``signoff run --release``, both levels
     - slice SIGNOFF PASS; top SIGNOFF FAIL
     - on the same build: the slice passes every bar (29 checks); at the top the release bars
       fail the open ``ir`` row alone (30 checks passed)
   * - floorplan, scan shift, four-state reset, SLVT share, update latency
     - pass
     - ``scripts/check_floorplan.py``, ``scan_shift_sim.py``, ``xcheck_reset.sh``,
       ``vt_share.py`` (block 18.73%), ``latency_check.sh``
   * - routing rules
     - pass at both levels
     - ``scripts/route_rules.py``: trunk wiring on its layers beyond pin access, reserved tracks
       clean
   * - placement from the tree step to the final database
     - PLACEMENT KEPT at both levels
     - ``scripts/compare_placement.py``, with the global route's repair (slice 50 cells, top 353)
       and the top's hold repair on the routed top (107 cells) reported apart
   * - flat timing
     - pass
     - both modes at SS, TT and FF; figures below
   * - the top's own drop check
     - pass
     - 0.71% (VDD) and 0.86% (VSS) at the top, 1.32% and 1.40% over both levels (estimates)
   * - view check (``scripts/check_views.sh``)
     - pass
     - every view of both levels read back (51 checks), each LEF's outline and pins as in its
       database

``make -j2 signoff`` exited 0.

Rule reports
~~~~~~~~~~~~

``scripts/route_rules.py`` on the final databases of the release build, as printed by its ``make
-j2 signoff``. The slice:

.. code-block:: text

   PASS reserved M6 tracks (every 5) = 449 of 449
     trunk wiring: M2 164.340 um, M3 166.341 um, M4 108.900 um, M5 2131.700 um, M6 964.896 um
   PASS clk trunk nets without a routed wire = 0
   PASS clk trunk wiring off M5-M6 outside pin access = 0.000 um on 0 nets
   PASS signal nets of two or more pins without a routed wire = 0
   PASS shapes on reserved M6 tracks = 0 (0 signal patch, 0 signal via, 0 signal wire)

The top:

.. code-block:: text

   PASS reserved M7 tracks (every 4) = 1629 of 1629
     trunk wiring: M2 284.139 um, M3 288.849 um, M4 136.041 um, M5 58.968 um, M6 4008.240 um, M7 1608.128 um
   PASS clk trunk nets without a routed wire = 0
   PASS clk trunk wiring off M6-M7 outside pin access = 0.000 um on 0 nets
     trunk wiring: M2 5.508 um, M3 6.975 um, M4 3.459 um, M5 1.184 um, M6 20.456 um, M7 103.296 um
   PASS pclk trunk nets without a routed wire = 0
   PASS pclk trunk wiring off M6-M7 outside pin access = 0.000 um on 0 nets
   PASS signal nets of two or more pins without a routed wire = 0
   PASS shapes on reserved M7 tracks = 0 (0 signal patch, 0 signal via, 0 signal wire, 0 supply via)

Results
~~~~~~~

Figures marked as estimates rest on the kit's SRAM models, which are abstract and typical only,
each SRAM taken at 1.8 mW (integration notes, section SRAM power).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - specification
     - ``gsb_slice``
     - ``gsb_top``
   * - setup slack, func, SS / TT / FF
     - >= 0
     - +14.3 / +307.4 / +373.8 ps
     - +40.5 / +249.5 / +318.0 ps
   * - hold slack, func, SS / TT / FF
     - >= 0
     - +25.3 / +16.4 / +6.6 ps (an estimate where the path ends at an SRAM)
     - +27.6 / +17.7 / +5.8 ps
   * - setup slack, shift, SS; hold in shift
     - >= 0
     - +4,728.5 ps; as func
     - +4,710.9 ps; as func
   * - flat setup and hold, through both levels
     - >= 0
     -
     - func setup +14.3 ps at SS; hold +23.2 ps at SS, +13.2 ps at TT, +2.9 ps at FF; shift setup
       +4,612 ps at SS
   * - insertion delay and skew, flat
     - <= 595 ps, <= 100 ps
     -
     - 537.8 ps, 64.9 ps at SS; 431.0 ps, 70.8 ps at TT; 375.0 ps, 78.6 ps at FF
   * - static drop (estimate)
     - 2.5% over both levels
     - 0.62% VDD, 0.54% VSS
     - 0.71% VDD, 0.86% VSS at the top and 1.32% and 1.40% over both levels (own check);
       3.93% and 3.71% in sign-off (tool)
   * - power on the workload (estimate)
     -
     - 39.6 mW
     - 173.4 mW with the four slices
   * - placed cells; hold cells
     -
     - 42,493; 1,068
     - 27,652; 4,358 (4,176 from the tree step, 75 from the global route's repair, 107 from
       the hold repair on the routed top)
   * - SLVT share
     - <= 32%
     - 20.08%
     - 18.73% of the block
   * - trunk wiring off its layers beyond 1 um of a pin
     - none
     - 0.000 um (10.575 um on 26 nets in the closure build)
     - 0.000 um (18.274 um on 40 nets in the closure build)
   * - DRC, LVS
     - clean
     - 0 beyond stock, clean
     - 0 beyond stock, clean

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - item
     - figure
     - cause and state
   * - top static drop in sign-off
     - 3.93% VDD, 3.71% VSS
     - tool: each slice's current is put on one node a pin strap. The top's own check stands
       in and passes
   * - cell estimates
     - 41,179 and 19,611 after synthesis
     - the nineteen FP32 units; the locked cell limits are twice the estimates
   * - hold and skew margins
     - flat hold +2.9 ps at FF, flat skew 78.6 ps at FF
     - within the limits; smaller margins than the closure build's (+7.3 ps, 66.4 ps), from the
       top's later clock arrival after its trunks were routed again and its placement built
       again on the slice's new views
   * - the top's scan chains
     - placement-time chains
     - the top keeps the chains stitched at placement, since stitching them again after the
       tree crashed ``repair_design``; not part of this release's changes

Release 1.0
-----------

Release 1.0 hands the grid-sample backward engine to chip integration as the hard macro
``gsb_top``, with the hardened slice ``gsb_slice`` inside it. It is built from commit
d866819 by ``make`` in a clean clone, and signed off by that clone's ``make -j2 signoff``,
which also builds and checks the hand-off views. The slice's stages were built at 89d0869 in
the same clone, whose content stamps kept them when it was pulled to d866819, since nothing
that they read had changed. Release 1.0 is not signed off: it goes out from this routed
database with the open items below.

Contents
~~~~~~~~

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
~~~~~~~~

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
~~~~~~~~~~~~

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
~~~~~~~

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
~~~~~~~~~~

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
