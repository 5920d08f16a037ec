Songyuan-GSB release 1.0
========================

Release 1.0 hands the grid-sample backward engine to chip integration as the hard macro
``gsb_top``, with the hardened slice ``gsb_slice`` inside it. It is built from commit
**[to fill: commit of the make signoff run]** by ``make signoff``, which also builds and checks
the hand-off views. Fields in brackets are filled from that run's reports.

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
   :widths: 20 30 50

   * - level or check
     - verdict
     - run
   * - ``gsb_slice``
     - **[to fill: SIGNOFF verdict]**
     - **[to fill: report, checks passed and open]**
   * - ``gsb_top``
     - **[to fill: SIGNOFF verdict]**
     - **[to fill: report, checks passed and open]**
   * - ``signoff run --release``, both levels
     - **[to fill]**
     - **[to fill: what it leaves open]**
   * - floorplan, scan shift, four-state reset, SLVT share
     - **[to fill]**
     - **[to fill]**
   * - routing rules (trunk layers, reserved tracks)
     - **[to fill]**
     - **[to fill: excerpt of scripts/route_rules.py at each level]**
   * - update latency, flat timing
     - **[to fill]**
     - **[to fill]**
   * - view check (``scripts/check_views.sh``)
     - **[to fill]**
     - **[to fill]**

The block is signed off only when both levels give SIGNOFF PASS in one run and every script
passes. **[to fill: "Release 1.0 is signed off." or "Release 1.0 is not signed off: it goes out
from the best routed database, with the open items below."]**

Results
-------

Figures marked as estimates rest on the kit's SRAM models, which are abstract and typical only
(integration notes, section SRAM power).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - specification
     - ``gsb_slice``
     - ``gsb_top``
   * - setup slack at SS
     - >= 0
     - **[to fill]**
     - **[to fill]**
   * - hold slack at FF
     - >= 0
     - **[to fill]** (estimate where the path ends at an SRAM)
     - **[to fill]**
   * - flat setup and hold, through both levels
     - >= 0
     -
     - **[to fill]**
   * - insertion delay and skew at SS and FF, flat
     - <= 595 ps, <= 100 ps
     -
     - **[to fill]**
   * - static drop (estimate)
     - 1.0% slice, 1.5% top
     - **[to fill]**
     - **[to fill]**
   * - power on the workload (estimate)
     -
     - **[to fill]**
     - **[to fill]**
   * - placed cells, SLVT share
     - <= 32% SLVT
     - **[to fill]**
     - **[to fill]**
   * - DRC, LVS
     - clean
     - **[to fill]**
     - **[to fill]**

Open items
----------

Each entry of ``signoff/pending`` at the release commit, each failed script and each bar that
``signoff run --release`` leaves open is listed with its figure.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - item
     - figure
     - cause and state
   * - **[to fill]**
     - **[to fill]**
     - **[to fill]**
