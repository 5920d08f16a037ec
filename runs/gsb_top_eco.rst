Hold repair on the routed top
=============================

The clean build at d866819 left the top 5.4 ps short of hold at FF on 19
endpoints, all of them ``act_data`` pins of the slices driven from the
tile-load registers. The flow's own final report, on its extraction of the
routed top, showed the same paths 6.7 ps short (25 endpoints), so the miss was
already in the flow's results and not a difference between the flow and
sign-off. The hold requirement of these pins comes from the slices' fast
views (87.7 ps on ``u_slice1/act_data[33]``, with the slice's latency and 5%
OCV), and the tree step had repaired them on estimated wires at a 15 ps
margin. The capture clock reaches the slices through the channel trunk and
the launch clock through the north trunk and a clock gate, and the routed
trunks put the two about 20 ps nearer each other than the estimates did.

Cause and fix
-------------

The paths are repaired where their real delays are known. A stage of its own
(``flow/scripts/eco_hold.tcl``, the top's ``eco`` stage between routing and
the final report) loads the routed top, extracts it with the flow's rules,
reads the parasitics once for each corner and repairs hold with the kit's
hold cells and a margin of 8 ps (``ECO_HOLD_MARGIN``). The new cells are
legalized with every other cell locked, their nets get new guides from an
incremental global route, and the top is then routed again on its guides.
Keeping the other nets' wiring was tried first: read back from the database,
the routed top showed about 261,000 markers in the first fifth of the
router's first pass, on single nets at wire ends, so the router would have
rerouted them anyway. The whole detailed route on the kept guides converged
as the flow's own did.

The 8 ps cover the change that the new routing brings and the 1.3 ps by
which flat timing read these paths worse than the top's sign-off in the
clean build.

Trial on the clean build's routed top
-------------------------------------

The stage was first run on the routed top of the clean build at d866819, at
eight threads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (flow extraction, SS and FF)
     - before
     - after
   * - worst setup
     - +46.48 ps
     - +47.82 ps
   * - worst hold
     - -5.43 ps (FF, ``u_slice1/act_data[33]``)
     - +8.06 ps (FF, a scan input in ``u_offset``)
   * - endpoints under the 8 ps margin
     - 56
     - 0
   * - hold cells added
     - none
     - 56 (HB4xp67): 44 in ``u_tileload``, 11 at the top level, 1 in ``u_offset``
   * - router markers
     - 0
     - 6,688, 734, 319, 3, 0 over five passes
   * - antenna violations
     - 0
     - 0

The detailed route took 42 minutes, while another eight-thread run shared
the machine.
