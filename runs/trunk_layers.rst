Trunk wiring off its layers
===========================

The routed slice (run of the second session, ``6_final.odb`` of the 11:18 build)
has 29.5 um of its 3,669 um of trunk wiring off M5-M6 beyond 1 um of a pin, on
25 of 423 trunk nets, and the routed top 23.1 um of 6,435 um off M6-M7 on 44 of
706 core-clock trunk nets and 0.6 um on one of 16 APB trunk nets
(``scripts/route_rules.py``). The router reports no marker on either level.

Cause
-----

Every off-layer shape of 0.06 um or more was read against its net's
global-route guides and the reserved-track obstructions.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - case
     - slice
     - top
   * - inside a pin gcell's guide, which admits M1-M4 (M1-M5 at the top) over
       the whole gcell
     - 14 shapes, 27.1 um
     - 21 shapes, 35.6 um
   * - off the guide, next to a reserved track
     - 18 shapes, 7.7 um
     - 47 shapes, 16.9 um
   * - off the guide, clear of reserved tracks
     - 13 shapes, 19.1 um
     - 19 shapes, 9.8 um

Lengths are whole shapes, so they exceed the part beyond 1 um of a pin. The
guides at each pin gcell let the router run trunk wire on M3 or M4 up to about
3 um from the pin. Nearly every short track change lies within 80 nm of a
reserved-track obstruction: the tree's non-default rule adds 64 nm of spacing,
so a trunk can use only 2 of every 5 M6 tracks in the slice and 1 of every 4 M7
tracks at the top, and where none is free the router steps down a layer. The
rest is competition with signal nets, most of it ``clkmacro_3_column_clk`` on M3
beside an SRAM column.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - attempt
     - what was run
     - result
   * - 1. reroute by ECO
     - the 25 slice nets' wires destroyed and routed again on the routed slice
     - did not converge
   * - 2. trunks first
     - the trunk nets alone, other nets removed, M1-M4 blocked outside each
       trunk pin +- 0.8 um, detailed route restricted to the trunk layers, then
       the wires copied into the full database as fixed wires (4 threads)
     - 0.9 um off M5-M6 on 5 of the 295 nets the pass kept, but 180 to 183
       markers after the first iteration (21 shorts against reserved M6
       tracks, 25 against supply straps, 23 between trunk nets); holding the
       other nets as special nets crashed the router (signal 11 in
       ``dbITerm::setAccessPoint``). Not wired into the flow.

   * - 3. default spacing and clipped guides
     - on the globally routed slice, the trunk nets' non-default rule (double
       spacing) taken off, so that every free M6 track serves them, and their
       M1-M4 guides clipped to 0.3 um around each pin (a 1 um window clipped
       nothing, since every lower-layer trunk guide is one 0.57 um pin gcell);
       then the stock detailed route of the whole slice (4 threads, 31 min)
     - 0 router markers after 8 iterations; 19.6 um off M5-M6 beyond 1 um of a
       pin on 9 nets, of which 15.5 um is ``clkmacro_3_column_clk`` on M3 beside
       an SRAM column although its M5 guide covers that stretch (the router
       treats guides as a cost, not a limit); reserved tracks clean; slow-corner
       latency 176.1 to 229.9 ps against 174.1 to 226.7 ps, skew 53.7 ps against
       52.7 ps. Not wired into the flow, since the rule is still missed.

The copy step of attempt 2 was checked on its own: all 423 trunk wires of the
routed slice copied into the globally routed database gave the same per-layer
lengths and the same 29.548 um.

Three attempts have missed the rule, so it stays open with the best figure, 19.6 um on
9 nets in the slice (attempt 3, not built into the flow), and 29.5 um on 25 nets and 23.1 um
on 44 nets in the built layouts. Not run: a full route around fixed trunk wires, and any
attempt at the top. A remaining way is to route ``clkmacro_3_column_clk`` and the other eight
nets by hand-placed trunk wires before detailed routing.

The hold repair on the routed top routes the whole top again on its guides. In
the clean build at 7ff4f6e the top then read 18.3 um off M6-M7 on 40 trunk
nets, against 22.4 um on 44 before; the slice was unchanged at 10.6 um on 26
nets.
