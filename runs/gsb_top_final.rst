Top to GDS and its full sign-off
================================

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

Tree step fixes
---------------

The tree step was then changed as above and the top was built again from its placed
database (``do-cts do-route do-finish do-gds`` at 8 threads, on a copy of the build
folder, whose results then replaced the first ones). The placed database is the first
build's, placed while the functional scan budget was still 0; a build from synthesis
reads the 118 ps of the committed SDC. After the tree, ``repair_design``
with ``test_mode`` and the scan enable freed inserted 46 buffers on 25 nets, and the
hold repair put 7,868 buffers in with the 30 ps margin on the top's own scan inputs.
The APB clock now has 16 trunk nets, the read-data gate's output among them. Detailed
routing ended with no marker.

``signoff run signoff/gsb_top.toml -j 10`` on the new layout: 26 checks passed, and
slack and clocks failed only because their pending rows were still in place, which a
run of those two checks alone then confirmed. Open: electrical, ir and record.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20 20

   * - mode
     - corner
     - setup, first
     - hold, first
     - setup, second
     - hold, second
   * - func
     - SS
     - +44.0
     - -9.4
     - +31.6
     - +31.1
   * - func
     - TT
     - +228.6
     - -7.9
     - +220.3
     - +19.2
   * - func
     - FF
     - +281.4
     - -10.6
     - +287.5
     - +4.0
   * - shift
     - SS
     - +4,805.0
     - -9.4
     - +4,791.3
     - +31.1
   * - shift
     - TT
     - +4,912.2
     - -7.9
     - +4,906.1
     - +19.2
   * - shift
     - FF
     - +4,974.4
     - -10.6
     - +4,969.4
     - +4.0

Figures in ps. The second layout's clock slew is 45.8 ps at TT (limit 60), its mean
clock latency 443.5 ps at SS and skew 34.8 ps, with no DRC marker beyond the 67,142 stock
ones. Slew is still over the limit on 21 pins at SS (worst 0.54 ns on the dispatch's
inverters that drive the update lanes to the slices, and on placement buffers of long
band nets), which the repair after global route met on its estimates. The static drop
is unchanged at 10.29% (VDD) and 9.07% (VSS), with the top's own cells at 1.23% and
1.46% and the band SRAMs at 2.60% and 3.40%.

Flat timing of the second layout: setup +8.1 ps at SS and +307.2 ps at FF in
functional mode, hold +31.1 ps at SS and -7.4 ps at FF on 117 paths from the top's
tile-load registers into slice 2, which the top's view of the slice passes. Insertion
delay and skew through both levels: 506.0 ps and 43.3 ps at SS, 347.6 ps and 58.5 ps at
FF.

Project checks
--------------

On the second layout:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - script
     - result on the routed levels
   * - ``scripts/route_rules.py gsb_top``
     - reserved M7 tracks clean (1,629 tracks, 29,918 shapes, 28,278 of them supply
       vias); 23.1 um of 6,435 um of trunk wiring off M6-M7 on 44 of 706 trunk nets and
       0.6 um on 1 of the APB clock's 16 (fail)
   * - ``scripts/scan_shift_sim.py``
     - pass, 80 chains, 19,600 of 19,604 flops, 4 exempted, lengths 83 to 290
   * - ``scripts/xcheck_reset.sh``
     - pass
   * - ``scripts/vt_share.py``
     - pass, SLVT 17.46% of the whole block (30,184 top cells and four slices)
   * - ``scripts/flat_timing.sh``
     - fail: hold -7.4 ps at FF (first layout -4.1 ps on 14 paths); insertion and skew
       pass

Not checked: the flat run in shift mode at FF has the same hold miss, and the flat
script also fails on check_setup warnings for ``rst_n`` and ``presetn``, which sign-off
accepts because they are bounded by ``set_max_delay``.
