Runs
====

Each row is one flow run at full size. Slack is the worst setup slack of
``core_clk`` at the SS corner with 5% derates and 35 ps of uncertainty; before
the clock tree the clocks are ideal, so hold is not judged there. Area is the
standard-cell area of the level without its SRAMs or slices. The records
beside this page give the diagnosis and the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 10 8 10 10 8 16

   * - run
     - depth
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - slice 1 (gsb_slice_place.rst)
     - 8
     - detailed placement
     - +61.5
     - 0
     - not judged
     - not routed
     - not routed
     - 5,083 (synthesis)
   * - top 1 (gsb_top_place.rst)
     - 8
     - detailed placement
     - +6.9
     - 0
     - not judged
     - not routed
     - not routed
     - 2,851 (synthesis)
   * - slice 2 (depth6.rst)
     - 6
     - detailed placement
     - +64.0
     - 0
     - not judged
     - not routed
     - not routed
     - 5,173 (placed)
   * - top 2 (depth6.rst)
     - 6
     - detailed placement
     - -2.7
     - -2.7
     - not judged
     - not routed
     - not routed
     - 3,304 (placed)
   * - slice clock tree (gsb_slice_cts.rst)
     - 6
     - global route
     - +15.4
     - 0
     - +25.3 SS, +10.8 FF
     - 0
     - not routed
     - 72% utilization
   * - slice routed (gsb_slice_signoff.rst)
     - 6
     - GDS, full sign-off
     - +1.8
     - 0
     - +11.8
     - 0
     - 0
     - 5,745
   * - slice rebuilt (gsb_slice_final.rst)
     - 6
     - GDS, SIGNOFF PASS
     - +8.1
     - 0
     - +12.3
     - 0
     - 0
     - 5,747
   * - top routed (gsb_top_final.rst)
     - 6
     - GDS, full sign-off
     - +44.0
     - 0
     - -10.6
     - 0
     - 0
     - 4,214
   * - top, tree step fixed (gsb_top_final.rst)
     - 6
     - GDS, full sign-off
     - +31.6
     - 0
     - +4.0
     - 0
     - 0
     - 4,219
   * - top tree step, clean clone (closure_build.rst)
     - 6
     - stopped in the tree step (signal 11 after the restitch)
     - not reached
     - not reached
     - not reached
     - not routed
     - not routed
     - not reached
   * - slice, clean clone (closure_build.rst)
     - 6
     - GDS, SIGNOFF PASS
     - +7.9
     - 0
     - +7.75
     - 0
     - 0
     - 5,534
   * - top, clean clone (closure_build.rst)
     - 6
     - GDS, full sign-off
     - +46.5
     - 0
     - -5.4
     - 0
     - 0
     - 4,265
   * - top, hold repair on the routed clean build (gsb_top_eco.rst)
     - 6
     - routed again, flow extraction
     - +47.8
     - 0
     - +8.1
     - 0
     - 0
     - 4,271
   * - slice, clean clone 2 (closure_build2.rst)
     - 6
     - GDS, SIGNOFF PASS
     - +7.9
     - 0
     - +7.75
     - 0
     - 0
     - 5,534
   * - top, clean clone 2, hold repair after routing (closure_build2.rst)
     - 6
     - GDS, full sign-off
     - +47.8
     - 0
     - +8.9
     - 0
     - 0
     - 4,271
   * - slice, release 1.1 build, trunks routed first (release_1_1.rst)
     - 6
     - GDS, SIGNOFF PASS
     - +14.3
     - 0
     - +6.6
     - 0
     - 0
     - 5,534
   * - top, release 1.1 build, trunks routed first, hold repair after routing (release_1_1.rst,
       and hold_margins_1_1.rst for its hold margins)
     - 6
     - GDS, full sign-off
     - +40.5
     - 0
     - +5.8
     - 0
     - 0
     - 4,277
   * - slice tree step, one leaf level on the 1.1 placement, four threads (clock_tree_power.rst)
     - 6
     - tree step
     - +26.6
     - 0
     - +9.2
     - not routed
     - not routed
     - not read
   * - top tree step, leaves, restitch and hold margins by class on the 1.1 placement, four threads
       (clock_tree_power.rst, gsb_top_restitch.rst)
     - 6
     - tree step
     - +2.3
     - 0
     - +8.2
     - not routed
     - not routed
     - not read
   * - slice, development build of the leaf tree (leaf_tree_build.rst)
     - 6
     - GDS, full sign-off (routing, lvs, clocks failed)
     - +18.1
     - 0
     - +5.8
     - 0
     - 1 short
     - 5,340
   * - top, development build of the leaf tree (leaf_tree_build.rst)
     - 6
     - GDS, full sign-off (electrical failed, ir open)
     - +45.0
     - 0
     - +7.4
     - 0
     - 0
     - 3,800
   * - slice routed again with 45 ps leaves and trunk M2 kept off other pins, four threads
       (clock_tree_power.rst)
     - 6
     - GDS, sign-off's routing, clocks, slack and power
     - +29.4
     - 0
     - +7.1
     - 0
     - 0
     - not read
   * - slice, build with the drain_last repair (drain_last_build.rst)
     - 6
     - GDS, full sign-off (SIGNOFF PASS)
     - +29.4
     - 0
     - +7.1
     - 0
     - 0
     - 5,353
   * - top, build with the drain_last repair, first run (drain_last_build.rst)
     - 6
     - GDS, full sign-off (SIGNOFF OPEN, ir on its tool row; trunk rule missed by 0.067 um)
     - +33.9
     - 0
     - +5.8
     - 0
     - 0
     - 3,847
   * - top, same build, route stage again with three trunk repair rounds (drain_last_build.rst)
     - 6
     - GDS, full sign-off (SIGNOFF OPEN, ir on its tool row)
     - +39.4
     - 0
     - +4.6
     - 0
     - 0
     - 3,847
