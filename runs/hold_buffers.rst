Hold buffers
============

Hold repair in the tree step filled both levels with buffers that serve hold
alone: 4,408 in the routed slice (6_final.odb, 4,357 of them from the tree
step) and 8,014 in the routed top, all BUFx2 named ``hold*``. Each one toggles
with the flop that drives it. They were counted by what they feed, traced
through buffers and inverters, and by whether the launching and capturing
flops hang on the same leaf buffer of the clock tree.

Causes
------

.. list-table:: Hold buffers of the routed levels by what they feed
   :header-rows: 1
   :widths: 52 16 16

   * - load behind the buffers
     - slice
     - top
   * - scan input, link between two leaf buffers
     - 1,523
     - 3,799
   * - scan input, link on one leaf buffer
     - 590
     - 273
   * - scan input, first flop behind ``scan_in``
     - 78
     - 114
   * - scan input and functional logic on one flop output
     - 705
     - 794
   * - functional D behind an input port
     - 938
     - 2,340
   * - functional logic between flops
     - 427
     - 457
   * - SRAM pins
     - 134
     - 198
   * - slice inputs at the top
     - n/a
     - 0
   * - other
     - 13
     - 39
   * - total
     - 4,408
     - 8,014

About two thirds sit on scan links. In the slice, the 1,883 chain links
between flops on two leaf buffers took 1.07 buffers each and the 1,896 links
on one leaf buffer 0.43, so the skew between leaf buffers accounts for about
1,200 of them (1.44 against 0.36 a link at the top, where 3,040 of the 4,420
links cross). The rest of the scan share is the flow margin itself: in the
runs below, no link on one leaf buffer needed a hold cell at 11 ps of margin,
and 0.42 a link did at 15. Every buffer was a BUFx2, the slowest buffer that
``*xp*`` in ``DONT_USE_CELLS`` leaves, so a deficit of 20 ps took two cells.
The kit's hold cells HB1xp67 to HB4xp67 are in the LVT and SLVT Liberty, LEF
and GDS that the flow loads. At FF, HB4xp67 gives 29.6 ps at its smallest load
against 12.1 ps for BUFx2, for 1.4 times its area.

The flow margin was compared with sign-off per endpoint: the flow's placement
estimate of the routed database at both corners (``estimate_parasitics
-placement``, the functional SDC), against sign-off's FF slack of the same
database. Only endpoints whose estimate was under 20 ps count, since those
are the ones that hold repair set.

.. list-table:: Flow estimate minus sign-off FF hold slack (ps)
   :header-rows: 1
   :widths: 30 12 12 12 12 18

   * - endpoint class
     - endpoints
     - median
     - 99%
     - worst
     - sign-off worst
   * - slice scan input
     - 1,221
     - 0.1
     - 2.2
     - 4.6
     - +12.9
   * - slice scan input behind its port
     - 9
     - 2.1
     - 5.4
     - 5.4
     - +13.7
   * - slice functional D
     - 231
     - -0.1
     - 3.6
     - 4.5
     - +13.6
   * - slice functional D behind a port
     - 44
     - 0.9
     - 3.5
     - 3.5
     - +15.0
   * - slice SRAM pin
     - 249
     - -1.2
     - 4.1
     - 5.0
     - +12.3
   * - top scan input
     - 1,477
     - 0.1
     - 3.7
     - 6.2
     - +10.9
   * - top functional D behind a port
     - 123
     - -7.0
     - 1.8
     - 9.1
     - +9.1
   * - top slice input pin
     - 230
     - 3.7
     - 8.8
     - 9.9
     - +4.0
   * - top SRAM pin
     - 110
     - 0.4
     - 6.2
     - 6.4
     - +8.6

In the slice the estimate was never more than 5.4 ps optimistic, and flat
timing reads up to 6 ps less inside a block, so 11 ps of flow margin is backed
and the other 4 ps of the 15 were not. At the top the slice input pins need
9.9 ps and closed at +4.0 ps at sign-off, so its 15 ps stays. The top's extra
30 ps on the inputs of its own chains is backed by the gap of up to 30.1 ps
that those 16 endpoints showed in the routed top, and was left alone.

Changes
-------

- ``flow/scripts/scan_restitch.tcl`` (new) walks each chain again once the
  tree is built. A chain keeps its flops, its ports and its last flop, and each
  next flop is the nearest one left, counting 10 um extra for a flop on another
  leaf buffer. It traces every chain again afterwards and stops on a mismatch,
  and writes ``scan_chains_cts.rpt``. ``cts.tcl`` and ``cts_top.tcl`` source
  it after the branch balancing. The slice follows it with
  ``repair_design_helper``, because one restitched link pushed a 16-load flop
  output past the 320 ps slew limit at SS. The top's own ``repair_design``
  already follows.
- ``cts.tcl`` and ``cts_top.tcl`` split the repair into a setup pass and a hold
  pass, and free ``HOLD_CELLS`` for the hold pass alone with
  ``unset_dont_use``, barring them again after it.
- ``flow/gsb_slice/config.mk``: ``HOLD_SLACK_MARGIN = 11`` (was 15), and
  ``HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*
  HB4xp67_ASAP7_75t_*``. ``flow/gsb_top/config.mk``: the same ``HOLD_CELLS``,
  margin unchanged at 15. ``DONT_USE_CELLS`` is unchanged at both levels.

Results at the tree step
------------------------

Each run took a copy of the level's ``3_place.odb`` and ``3_place.sdc`` and ran
``make -C /opt/orfs/flow DESIGN_CONFIG=... WORK_HOME=build/holdwork/... NUM_CORES=4
do-cts`` (the command line's ``WORK_HOME`` was the one used). The reference
runs used the scripts as committed, with the other uncommitted edits of the
checkout. Slack was read again per corner from placement parasitics. Power is
OpenSTA's ``report_power`` at TT with the sign-off workload's activity set by
pin name on every pin except those of cells that the tree and repairs name
(``hold*``, ``place*``, ``clk*`` and the like), which the timer propagates.
Logic power leaves out the SRAMs (56.47 mW in the slice) and, at the top, the
slices.

.. list-table:: Slice, tree step
   :header-rows: 1
   :widths: 32 11 11 11 11 12 12

   * - run
     - hold cells
     - cell area (um2)
     - SS setup (ps)
     - FF hold (ps)
     - logic power (mW)
     - hold cells (mW)
   * - as committed (slice_base)
     - 4,357
     - 317.6
     - +21.5
     - +13.0
     - 18.320
     - 0.522
   * - hold cells only (slice_hb)
     - 2,843
     - 289.9
     - +20.3
     - +12.4
     - 18.111
     - 0.263
   * - restitch only, first ordering (slice_stitch)
     - 3,504
     - 255.4
     - +22.3
     - +10.6
     - 18.265
     - 0.419
   * - all three changes (slice_fin2)
     - 1,043
     - 106.4
     - +23.0
     - +9.4
     - 17.926
     - 0.076
   * - all but the restitch (slice_hb11)
     - 1,566
     - 159.8
     - +23.1
     - +9.4
     - 17.971
     - 0.121

.. list-table:: Top, tree step
   :header-rows: 1
   :widths: 32 11 11 11 11 12 12

   * - run
     - hold cells
     - cell area (um2)
     - SS setup (ps)
     - FF hold (ps)
     - logic power (mW)
     - hold cells (mW)
   * - as committed (top_base)
     - 7,853
     - 572.5
     - +0.6
     - +13.0
     - 8.106
     - 0.418
   * - restitch and hold cells (top_fin)
     - 3,344
     - 341.3
     - -1.1
     - +13.9
     - 7.903
     - 0.128

Top slack is the step's own report (worst of both corners), since it repairs
with SDC changes of its own. Timed again from the plain functional SDC the
same databases read -3.6 and -5.3 ps of SS setup on one endpoint
(``u_offset/u_add_high/stage1_aligned[0]``, before and after) and +5.1 and
+2.4 ps of FF hold on ``u_cdc/done_gray[0]`` scan input. No slew or
capacitance limit was broken in the final slice or top runs.

Every scan link on one leaf buffer needs no hold cell any more in the slice.
What is left is 392 cells on the 707 links that still cross leaf buffers, 323
on functional paths through the flops' inverters, 273 behind input ports, 24
at SRAM pins and 23 behind the ``scan_in`` ports. The restitch cut the
slice's crossings from 1,883 to 707, and its scan wiring went from 8,964 um to
8,811 um (longest link 88.9 um). At the top the crossings fell from 3,040 to
1,490 and the scan wiring grew from 15,433 um to 19,778 um. Two earlier
orderings grouped whole leaf clusters, and one of them made the top's scan
wiring 84,303 um long.

The slice was also taken through global routing (``do-5_1_grt``, which repairs
again at the same margin on global-route parasitics):

.. list-table:: Slice after global route
   :header-rows: 1
   :widths: 32 14 14 14 14 14

   * - run
     - hold cells added
     - setup WNS (ps)
     - hold WNS (ps)
     - utilization
     - wirelength (um)
   * - as committed (slice_base)
     - 51
     - +0.9
     - +14.7
     - 72.5%
     - 277,567
   * - all three changes (slice_fin2)
     - 25
     - +1.6
     - +11.0
     - 70.9%
     - 264,647

Neither overflowed (M3 at 49.1% and 47.2% of its resources).

Open points
-----------

Nothing was detailed routed or extracted, and no sign-off ran on these
changes. The 11 ps slice margin rests on the routed slice of the old flow,
whose hold buffers were BUFx2. HB4xp67 drives more weakly, so its delay may
follow wire load differently, and the routed slice's FF hold slack per class
must be compared with the table above before the margin is trusted. Flat
timing across both levels must be repeated too. Shift mode was not timed
here, although its hold checks are mostly the scan-input arcs that the
functional mode times as well, and the restitched chains were not flushed in
simulation. The HB cells have not yet been through detailed routing, DRC or
LVS on this design. The top lost 1.7 ps of setup on one endpoint at the tree
step. At the top, the 2,340 buffers behind input ports come from the input
budgets in the SDC, which were not changed.

Routed build
------------

The changes were built from a clean clone by ``make`` (commits 89d0869 to
d866819, eight threads). At the top the restitch was taken out before the
build finished: in the tree step ``repair_design`` stopped with signal 11
(``dbITerm::getInst`` from ``findFlatDbNet``) right after the restitch had
destroyed 33 buffers that served only the old links, and the restitch had
stretched the longest link along the band to 531 um. The top keeps the hold
cells and its 15 ps margin. Counts are of the final databases (``hold*``
instances and HB cells).

.. list-table:: Hold cells in the routed levels
   :header-rows: 1
   :widths: 34 22 22

   * - level
     - before (second session's build)
     - after (clean build)
   * - slice
     - 4,408 BUFx2
     - 1,068 (1,043 HB4xp67 from the tree step, 25 BUFx2 from global route)
   * - top
     - 8,014 BUFx2
     - 4,232 (4,093 HB4xp67, 139 BUFx2)
   * - block (top and four slices)
     - 25,646
     - 8,504

Sign-off's workload power of the slice, less its twelve SRAMs, went from 18.34
to 17.92 mW (96.49 mW less 78.15 mW before, 39.60 mW less 21.68 mW after; the
SRAM figure fell because sign-off now counts each SRAM at the specification's
1.8 mW alone). The slice's FF hold slack at sign-off went from +12.3 to
+7.75 ps with the 11 ps margin, and it passes; setup is +7.9 ps at SS.
