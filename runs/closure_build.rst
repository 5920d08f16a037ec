Clean build of both levels
==========================

Both levels were built by ``make`` in a clean clone of the repository, with the
flow at eight threads, and signed off by ``make -j2 signoff`` in that clone. The
slice was built at 89d0869; the clone was then pulled to d866819, and the
content stamps kept the slice's stages and rebuilt the top from synthesis.

What the build changed
----------------------

- The slice's views carry its 5% OCV in their setup and hold arcs
  (``flow/scripts/abstract.tcl``).
- Hold repair uses the kit's hold cells, the slice's margin is 11 ps and its
  chains are stitched again after the tree (``runs/hold_buffers.rst``).
- The top's tree step plants a repeater every 120 um on long nets and every
  repair keeps 30% of the slew and capacitance limits.
- The top's grid and bumps (``runs/gsb_top_ir.rst``); sign-off counts each SRAM
  at 1.8 mW alone.
- The reset synchronizers and the START and done accounting of the top
  (``doc/design_review.rst``, cases C and D, F1 to F6 and G1 to G4).

Failures on the way
-------------------

The top's first tree step stopped::

  [INFO FLW-0926] scan restitch: 4475 links, 3166 between leaf buffers before and 1527 after, 33 buffers removed
  Signal 11 received
   5# rsz::RepairDesign::repairDriver(...)

The restitch at the top was taken out (b8a74d5), and the top was built again
from its tree step; the slice's stages were left as built.

The slice's first sign-off failed 16 of 24 gate-level runs, all of them the
runs that start every flop at one, with drain beats shifted by one lane. The
dispatch's ready read 1 at the second clock edge, before the synchronized reset
reached the logic, and the bench handed its first ograd beat over there and
counted it as delivered. The bench now offers and takes nothing before the
third edge, as the interface specification allows (e261a13, d866819). The
slice's sign-off was then run again by hand with the same command and passed.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - figure
     - slice
     - top
   * - sign-off
     - PASS, 28 checks
     - 26 passed; slack, ir and record open
   * - setup at SS, func
     - +7.9 ps
     - +46.5 ps
   * - hold at FF, both modes
     - +7.75 ps
     - -5.4 ps (19 endpoints)
   * - clock latency, skew (own registers)
     - 200.7 ps, 16.4 ps
     - 457.2 ps, 42.1 ps
   * - worst slew at SS
     - within 320 ps
     - 272.1 ps
   * - static drop (sign-off)
     - 0.62% VDD, 0.54% VSS
     - 3.93% VDD, 3.71% VSS (tool)
   * - workload power
     - 39.6 mW
     - 173.5 mW with the slices
   * - placed cells
     - 42,493
     - 27,543
   * - hold cells
     - 1,068 (4,408 before)
     - 4,232 (8,014 before)
   * - DRC beyond stock, router markers, LVS
     - 0, 0, clean
     - 0, 0, clean

Flat timing of both netlists: setup +7.9 ps at SS, hold +21.9 ps at SS and
-6.7 ps at FF on 31 paths from ``u_tileload`` into slice 1's ``act_data``, the
paths that the top's sign-off also misses. Insertion delay 515.8 ps at SS and
357.5 ps at FF, skew 48.5 ps and 66.3 ps. The top's hold repair ran at 15 ps
on the flow's estimates of the same paths and left them short; a larger margin
on the slices' input pins or an ECO on the routed top is the next step, and
neither was run.

The project's scripts on the final databases: floorplan, scan shift, four-state
reset, SLVT share (18.78% of the block), update latency, the top's own drop
check and the hand-off view check pass; the trunk-layer rule misses at both
levels (``runs/trunk_layers.rst``) and flat timing misses on the hold paths
above.
