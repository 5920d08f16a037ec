Release 1.1 build
=================

Release 1.1 is built by one ``make -j2 signoff THREADS=6`` in a fresh clone made at 3984c4b, with
an empty build folder and the lock beside the clone, in a single invocation (flow stages at eight
threads, sign-off runs and project scripts at six). It started at 09:49 and ended at 13:04, after 194 minutes, with exit status 0.

The invocation was paused twice, by a script that stopped the ``make`` process (its running
children went on) when a level's ``final`` stage was done. Each time the level's figures were
recorded from the build (``signoff run --only size,placement,routing,power,slack,corners,
parasitics,exceptions,constrained,sdc,clocks,electrical --record``, with ``levels`` at the top),
committed, and the clone was brought to that commit, and ``make`` went on: 09:49 to 10:34 at
3984c4b, paused 10:34 to 10:38 (record of the slice, 7bdda0c), then at 7bdda0c, paused 12:02 to
12:07 (record of the top, 635f2db, which also holds 40784d4's pending-list change), then at
635f2db. The commits between 3984c4b and 635f2db change ``runs/signoff.csv`` and
``signoff/pending`` only, no input of any flow stage, so every stage of the build is that of
635f2db, the release commit. Sign-off's ``record`` check compares each run with
``runs/signoff.csv``, which held the closure build's slack, wire length and power; without the
pauses both levels' sign-off would have failed on it.

Before it
---------

Reset pins
~~~~~~~~~~

``scripts/flat_timing.sh`` on the closure build's final netlists and SPEF (``runs/closure_build2.rst``)
with the new top SDCs, at SS, 4 threads: func setup +7.9 ps and hold +24.5 ps, shift setup
+4,696 ps, both modes pass, and no endpoint is unconstrained in either mode. The closure build's own
run of the script had listed ``u_rst_core/meta`` and ``u_rst_apb/meta`` as unconstrained in
``func`` and five endpoints in ``shift``. The bound is timed from the pins now: in ``shift`` the
worst path of the path-delay group runs from ``presetn`` to ``apb_prdata[30]`` at +5,257 ps.

A first clean build at 9fc1b65 (the reset constraints and the comparison script, without the
trunk route) built the top's tree step again: ``scripts/compare_placement.py`` between the closure
build's ``4_cts.odb`` and this one reads PLACEMENT KEPT (35,655 instances, 171,838 supply shapes,
no difference). The two builds' content stamps differ only in the top SDC, the synthesized
netlist's source-path attributes (the clones' paths) and the SDCs written from them; the global
placement and placement stamps are equal. That build's slice passed sign-off (SIGNOFF PASS, 29
checks, with the lock present); its top's detailed route was killed by the kernel's out-of-memory
killer at 19 GB while trial runs of the trunk route shared the machine, and the build was not
continued, since the trunk route superseded it.

The placement comparison
~~~~~~~~~~~~~~~~~~~~~~~~

On the closure build, from ``4_cts.odb`` to ``6_final.odb``, with the global route's repair named
by ``5_1_grt.odb``: slice PLACEMENT KEPT (the repair added, resized, moved or turned 50 cells);
top PLACEMENT KEPT (481 cells by the global route's repair, 56 cells of the hold repair on the
routed top, reported apart). Without the named step the slice reads 60 differences and the top
547, all of them the global route's repair (28 buffers added, 2 resized, 20 moved and 10 turned
in the slice). On the bad input of ``tests/cases/compare_placement`` (one buffer moved by one
site, one resized) it reads ``PLACEMENT CHANGED: 2 differences`` and exits 1.

The build
---------

Stage times: the slice through its tree step in 11 minutes, its global route 3 minutes, its trunk
route 10 minutes (step 0 272 s, step 1 240 s, step 2 nothing to route), its detailed route
1,160 s (2,288 s in the closure build at the same thread count); the top's trunk
route 24 minutes (611, 557 and 253 s), its detailed route 1,187 s (2,732 s in the closure
build) and its hold repair on the routed top 22 minutes. Trunk steps and their figures are
in ``runs/trunk_layers.rst``.

Sign-off (``make -j2 signoff``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``gsb_slice`` SIGNOFF PASS, 29 checks passed (lock included), 5 not applicable. ``gsb_top``
SIGNOFF OPEN, 30 checks passed, ``ir`` open on its 'tool:' row, 3 not applicable. The release
bars on the same build (``signoff run --release``, each with its own output folder, the top's
run beside the invocation's own sign-off of the top): slice SIGNOFF PASS, top SIGNOFF FAIL on
``ir`` alone, 30 checks passed.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - slice
     - top
     - closure build (slice; top)
   * - setup, func, SS / TT / FF
     - +14.3 / +307.4 / +373.8 ps
     - +40.5 / +249.5 / +318.0 ps
     - +7.9 / +300.8 / +372.5; +47.8 / +238.5 / +305.6
   * - hold, func, SS / TT / FF
     - +25.3 / +16.4 / +6.6 ps
     - +27.6 / +17.7 / +5.8 ps
     - +24.5 / +15.8 / +7.75; +31.8 / +18.7 / +8.9
   * - setup, shift, SS / TT / FF
     - +4,728.5 / +4,800.3 / +4,838.7 ps
     - +4,710.9 / +4,850.9 / +4,930.2 ps
     - +4,729.0 (SS); +4,767.3 (SS)
   * - hold, shift
     - as func
     - as func
     - as func
   * - clock latency, skew (own registers)
     - 204.2 ps, 18.5 ps
     - 467.9 ps, 45.5 ps
     - 200.7, 16.4; 456.6, 41.1
   * - static drop (sign-off)
     - 0.62% VDD, 0.54% VSS
     - 3.93% VDD, 3.71% VSS (tool row)
     - the same
   * - workload power
     - 39.6 mW
     - 173.4 mW with the slices
     - 39.6; 173.5
   * - placed cells
     - 42,493
     - 27,652
     - 42,493; 27,599
   * - hold cells
     - 1,068 (1,043 tree step, 25 global route's repair)
     - 4,358 (4,176, 75 and 107 from the hold repair on the routed top)
     - 1,068; 4,288
   * - wire length
     - 192,273 um
     - 260,108 um
     - 192,992; 259,302
   * - DRC beyond stock, router markers, LVS
     - 0, 0, clean
     - 0, 0, clean
     - the same

The hold cells are counted from the repairs' logs (``Inserted N hold buffers`` at the tree step
and the global route) and, for the routed top, from the repair's cell report, as in the closure
build's record. Before the hold repair on the routed top, on the flow's own extraction, the top
read setup +41.9 ps and hold -10.6 ps at its worst (112 endpoints short, 64.6 ps in all); the
repair added 107 HB4 cells at 8 ps of margin and read +40.5 ps and +5.8 ps after.

Project scripts (same invocation)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every script passed, so the invocation exited 0:

- floorplan, scan shift (block 80 chains, 19,671 of 19,671 flops, none exempted), four-state reset,
  SLVT share (slice 20.08%, block 18.73%), update latency;
- routing rules: slice 0.000 um off M5-M6, top 0.000 um off M6-M7 for ``clk`` and ``pclk``,
  reserved tracks clean at both levels;
- placement comparison: PLACEMENT KEPT at both levels (named step: slice 28 cells added, 2
  resized, 20 moved; top 244 added, 21 resized, 88 moved; hold repair on the routed top 107
  added);
- flat timing, both netlists, both modes, SS, TT and FF: func setup +14.3 / +236.0 / +326.6 ps,
  hold +23.2 / +13.2 / +2.9 ps; shift setup +4,612.3 / +4,754.5 / +4,842.7 ps, hold as func;
  FLAT TIMING PASS;
- insertion delay and skew through both levels over 19,601 clock pins: SS 537.8 ps and 64.9 ps,
  TT 431.0 ps and 70.8 ps, FF 375.0 ps and 78.6 ps (closure build 515.8 / 48.6, 411.7 / 56.9,
  357.6 / 66.4; limits 595 and 100);
- the top's own drop check: top VDD 0.705% (cells 0.509%), VSS 0.862%; both levels 1.325% and
  1.398% (limits 1.5% and 2.5%);
- view check: 51 checks passed, none failed.

The top's clock now arrives 22 ps later at SS through both levels, and its spread grew by 16 ps:
the latest pins are in slice 2's ``u_bank1``, the earliest in ``u_tileload``. The flat hold at
FF fell from +7.3 ps to +2.9 ps and the top's own hold at FF from +8.9 ps to +5.8 ps, both still
met; no margin or uncertainty was changed. The paths were not traced further in this build.

The top's tree step
~~~~~~~~~~~~~~~~~~~

The slice's tree step is the closure build's: the same content stamps for every stage up to and
including it (the synthesized netlist differs only in its source-path attributes) and PLACEMENT
KEPT between the two ``4_cts.odb``. The top's is not: the slice's new routing changed its
timing views, which the top's synthesis stamp reads and the top's timing-driven global placement
uses, so the top was placed and its tree built again. Between the closure build's top
``4_cts.odb`` and this build's, ``scripts/compare_placement.py`` reads PLACEMENT CHANGED with
15,534 differences (786 instances removed and 856 added, all buffers of the placement repair,
879 resized, 9,285 moved, 3,728 turned), with the same supply wiring. Within the build, the
route, trunk route and hold repair kept the top's own tree-step placement (PLACEMENT KEPT above).

The global placement stage's stamp does not include the slice's timing views, although the
top's timing-driven global placement reads them: in this clean build the stage ran anyway, but in
a kept build folder a change to the slice's views alone would leave the top's placement stale.

