Top to GDS and its first full sign-off
======================================

The top was built from synthesis to GDS on the routed slice's views, with the drain
queue and the scan-pin constraints of this pass and the trunk script as its tree step
(``make final-gsb_top THREADS=8``). The slice's views carry its own clock latency, 177.0
to 208.4 ps at SS, which the trunk script read from the slow view.

The trunk step balanced the six trees and blocks from 289.4 to 471.7 ps of mean arrival
to 468.6 to 475.0 ps, and the 182 branches to 504.8 to 516.5 ps with 295 buffers. Repair
after the tree inserted 7,823 hold buffers, nearly all on scan inputs, and global route
250 more; setup was +2.8 ps in the flow's view after global route, with no overflow.
Detailed routing took 59 minutes on 8 threads and went from 7,627 markers to 798, 503, 4,
3 and 0. The GDS merge first stopped on the slice's missing layout
(``LEF Cell 'gsb_slice' has no matching GDS``); the slice's GDS is now merged in.

Sign-off
--------

``signoff run signoff/gsb_top.toml -j 8`` on this layout gave the figures below. Three
failures needed no new layout and were fixed in the constraints, the sign-off
configuration and the testbench. A second full run on the same layout
(``signoff run signoff/gsb_top.toml -j 5``) ended in ``SIGNOFF OPEN gsb_top: 26 passed;
open: ir, slack, clocks, electrical, record``, every open item standing in
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - check
     - result
     - figure or cause
   * - setup
     - pass
     - +44.0 ps worst over both modes and corners
   * - hold
     - fail
     - -10.6 ps at FF, -9.4 ps at SS, five paths from scan inputs to the first flops of
       the top's chains
   * - electrical
     - fail
     - slew up to 2.98 ns on ``test_mode`` to the reset synchronizers, 1.25 ns on the
       scan enable at the drain queue's clock-gate clones
   * - clocks
     - fail
     - slew 100.0 ps at TT (limit 60) at 44 APB read-data registers
   * - ir
     - fail
     - 10.29% VDD, 9.07% VSS at the slices; the top's own cells 1.23%, the band SRAMs 2.6%
   * - gatesim
     - fail, then pass
     - the slices' RTL assertions judged random start values before the reset reached
       them; the testbench now keeps assertions off until then (24 of 24)
   * - structure
     - fail, then pass
     - 19 reserved APB write-data bits unread and 8 read-data bits constant, now listed
   * - sdc
     - fail, then pass
     - the functional scan budget of 0 was refused; the scan pins keep 118 ps outside
   * - DRC, LVS, routing, placement, macros, grid, equivalence, crossings, power,
       corners, mutants, faults, levels
     - pass
     - power 419.9 mW in the workload, each slice at its own run's 96.5 mW

Worst slack of the second run by mode and corner, in ps:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - mode
     - corner
     - setup
     - hold
     - hold, flat
   * - func
     - SS
     - +44.0
     - -9.4
     - +2.2
   * - func
     - TT
     - +228.6
     - -7.9
     - not run
   * - func
     - FF
     - +281.4
     - -10.6
     - -4.1
   * - shift
     - SS
     - +4,805.0
     - -9.4
     - +2.2
   * - shift
     - TT
     - +4,912.2
     - -7.9
     - not run
   * - shift
     - FF
     - +4,974.4
     - -10.6
     - -4.1

Sign-off, with the slices as their timing views, gave a mean clock latency of 444.6 ps
at SS and a skew of 33.8 ps at the top's registers, no DRC marker beyond the 67,076
stock ones, no router marker, 264,750 um of signal wire, and LVS clean.

The hold misses come from the port budget, which counts from the mean clock arrival.
The first flop of chain 1 is clocked 45 ps after the reference register at FF, and the
flow's estimate of that difference was 25 ps smaller than the extracted one, so the flow
left +15 ps where sign-off reads -10.6 ps. ``test_mode`` and the scan enable are held by
case analysis in the functional SDC, which keeps ``repair_design`` off them after
placement, and the tree step cloned the drain queue's clock gates along the band. The
APB read-data gate's output was not in the tree builder's net list, so its 44 registers
hang on one unbuffered net.

The static drop concentrates where sign-off puts each slice's current: the current
converges on the middle node of each slice's 141 um M5 pin strap (3.4 mA in each M5
segment next to it), while the real slice draws along the whole strap through about
1,100 via stacks a net. Away from the slices the top's cells see at most 1.23%, and the
band's SRAMs, fed the same way at the middle of their pins, 2.6%.

Fixes for the next layout are in the tree step: the scan enable and ``test_mode`` freed
for ``repair_design`` after the tree, 30 ps more hold margin on the top's own scan inputs,
and the outputs of the APB clock gates listed for the tree builder. The band's grid and
feed need a second look for the SRAMs' 2.6%.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - script
     - result on the routed levels
   * - ``scripts/route_rules.py gsb_top``
     - reserved M7 tracks clean (1,629 tracks, 29,906 shapes, 28,278 of them supply
       vias); 30.2 um of 6,398 um of trunk wiring off M6-M7 on 46 of 706 trunk nets
       (fail); the APB clock's 8 trunk nets are all on M6-M7
   * - ``scripts/scan_shift_sim.py``
     - pass, 80 chains, 19,600 of 19,604 flops, 4 exempted, lengths 83 to 290
   * - ``scripts/xcheck_reset.sh``
     - pass
   * - ``scripts/vt_share.py``
     - pass, SLVT 17.47% of the whole block (30,213 top cells and four slices)
   * - ``scripts/flat_timing.sh``
     - fail: setup +8.1 ps at SS, hold -4.1 ps at FF on 14 paths from the top's
       tile-load registers into slice 2; insertion 506.0 ps and skew 39.7 ps at SS,
       347.5 ps and 55.2 ps at FF over 19,571 clock pins (pass)

Not checked: the flat run in shift mode at FF has the same hold miss, and the flat
script also fails on check_setup warnings for ``rst_n`` and ``presetn``, which sign-off
accepts because they are bounded by ``set_max_delay``.
