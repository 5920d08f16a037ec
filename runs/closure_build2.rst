Clean build with the hold repair on the routed top
==================================================

Both levels were built by ``make`` in a clean clone with an empty build
folder, with the flow at eight threads. The clone was made at 09b4ffd and
built both levels through routing (``make route-gsb_top``). It was then pulled
to fd01c32, which adds the top's ``eco`` stage (``runs/gsb_top_eco.rst``);
the content stamps kept every stage up to routing, and ``make views-gsb_top``
ran the repair, the final report and the views. A record run of the top
followed (below), and ``make -j2 signoff`` ran at 7ff4f6e.

The slice came out identical to the build at d866819 in every sign-off
figure, and the top's routing before the repair matched that build's to the
micron (259,308 um), so the flow repeats at eight threads.

Sign-off
--------

``make -j2 signoff`` at 7ff4f6e gave SIGNOFF PASS at ``gsb_slice`` (28
checks). At ``gsb_top`` 28 checks passed, ``ir`` stayed open on its tool row
and ``record`` failed on one figure: the record run before it had been limited
to the checks that give figures and had left out ``levels``, so it recorded
the top's power without its slices (15.086 mW against 173.49 mW). The power
was recorded again from ``power`` and ``levels`` (d9b4178), and the top's
sign-off was run again with the same command at d9b4178
(``make -o signoff-gsb_slice signoff-gsb_top``): SIGNOFF OPEN, 29 checks
passed, ``record`` among them, and ``ir`` open on its tool row. The clone
was then pulled to 1b598cd, and one ``make -j2 signoff`` in it, with every
stage kept by its stamps, gave SIGNOFF PASS at ``gsb_slice`` and SIGNOFF OPEN
at ``gsb_top`` (29 passed, ``ir`` open). The figures below are the same in
all three runs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - figure
     - slice
     - top
   * - setup, func, SS / TT / FF
     - +7.9 / +300.8 / +372.5 ps
     - +47.8 / +238.5 / +305.6 ps
   * - hold, func, SS / TT / FF
     - +24.5 / +15.8 / +7.75 ps
     - +31.8 / +18.7 / +8.9 ps
   * - setup, shift, SS
     - +4,729 ps
     - +4,767 ps
   * - hold, shift, SS / TT / FF
     - as func
     - as func
   * - clock latency, skew (own registers)
     - 200.7 ps, 16.4 ps
     - 456.6 ps, 41.1 ps
   * - static drop (sign-off)
     - 0.62% VDD, 0.54% VSS
     - 3.93% VDD, 3.71% VSS (tool row)
   * - workload power
     - 39.6 mW
     - 173.5 mW with the slices
   * - placed cells
     - 42,493
     - 27,599
   * - hold cells
     - 1,068
     - 4,288 (4,232 from the tree step, 56 from the repair)
   * - DRC beyond stock, router markers, LVS
     - 0, 0, clean
     - 0, 0, clean

Project scripts
---------------

From the same ``make -j2 signoff``:

- Flat timing of both netlists passed in both modes at SS, TT and FF: func
  setup +7.9 ps at SS, hold +24.5 ps at SS, +15.8 ps at TT and +7.3 ps at FF
  (one path from ``u_tileload`` into ``u_slice1``; the next are inside the
  slices at +7.7 ps); shift setup +4,696 ps at SS.
- Insertion delay and skew through both levels: 515.8 ps and 48.6 ps at SS,
  411.7 ps and 56.9 ps at TT, 357.6 ps and 66.4 ps at FF, over 19,601 clock
  pins.
- Static drop (``scripts/top_ir.py``): top 0.71% (VDD) and 0.86% (VSS), both
  levels 1.32% and 1.40%.
- Floorplan, scan shift, four-state reset, SLVT share (slice 20.08%, block
  18.77%), update latency and the view check passed.
- The trunk-layer rule missed at both levels: slice 10.6 um on 26 nets, top
  18.3 um on 40 nets (22.4 um on 44 before the top was routed again).

``make -j2 signoff`` exited non-zero on the top's record and ``ir`` and on
the trunk rule.
