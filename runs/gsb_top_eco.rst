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
margin, so the routed top read these paths about 22 ps worse than the
repair's estimate. Their capture clock reaches the slices through the channel
trunk and their launch clock through the north trunk and a clock gate, so an
error in either trunk's estimate moves them. The share of each trunk was not
traced.

Cause and fix
-------------

The paths are repaired where their real delays are known. A stage of its own,
the top's ``eco`` stage between routing and the final report, extracts the
routed top with the flow's rules in one session (``flow/scripts/eco_extract.tcl``),
and in a second (``flow/scripts/eco_hold.tcl``) reads the parasitics once for
each corner and repairs hold with the kit's hold cells and a margin of 8 ps
(``ECO_HOLD_MARGIN``). The new cells are legalized with every other cell
locked, their nets get guides from an incremental global route, and the whole
top is routed again on its guides.

The extraction has a session of its own because ``extract_parasitics``
writes every net's wiring again in connected order and drops the router's
min-area patches (net ``_00_`` loses its ``RECT ( -23 -9 0 9 )`` on M2). A
database written after it fails sign-off's routing rules on every via landing.

The 8 ps cover the change that the new routing brings and the 1.3 ps by
which flat timing read these paths worse than the top's sign-off in the
clean build.

Trials on the clean build's routed top
--------------------------------------

The stage was run on the routed top of the clean build at d866819, at eight
threads, while another eight-thread run shared the machine.

1. Extraction and repair in one session, the other nets' wiring kept: the
   router read the patch-less wiring back with about 261,000 markers in the
   first fifth of its first pass. Stopped.
2. As 1, with the whole top routed again on its guides: the router converged
   (6,688, 734, 319, 3 and 0 markers over five passes, 42 minutes), and the
   timing below was read. The database was written after a second extraction,
   and sign-off then failed its routing rules (20,657 min-area markers on M2,
   and more on M3 to M6) and four GDS wires at LVS. Its other checks up to
   then passed, apart from the stale pending row of the hold miss and the
   drop's tool row. Flat timing of this database passed (hold +7.3 ps at FF).
3. Extraction in its own session, the other nets' wiring kept with its
   patches: the router's first pass took 16 minutes, as long as a full one,
   and still reached 984 markers. Stopped.

The stage as committed is trial 2 with the extraction of trial 3 and the
database written before any later extraction.

.. list-table:: Trial 2, flow extraction at SS and FF
   :header-rows: 1
   :widths: 40 30 30

   * - figure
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
     - 0
