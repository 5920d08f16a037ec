Songyuan-GSB integration notes
==============================

The engine is handed to chip integration as one hard macro, ``gsb_top``, which is placed once
in each compute cluster. It contains four placed copies of the hardened channel slice
``gsb_slice`` and the band of top logic and SRAMs along its south edge. The chip sees only
``gsb_top``. The slice's views are delivered as well, for flat timing and for reference. The
ports and their behaviour are specified in the interface specification, and the floorplan,
clock tree and power grid in the specification (sections Floorplan, Clock tree and Power grid
and IR drop).

The tables marked as generated come from ``scripts/integration_tables.py``, which reads the
views and the sign-off results of the final databases and writes ``integration_tables.rst``.
They are written again with ``make integration-tables`` after every rebuild.

.. include:: integration_tables.rst
   :start-after: .. begin sources
   :end-before: .. end sources

Hand-off views
--------------

``make views`` writes the views of both levels into ``build/views/LEVEL`` from the final
databases. ``make check-views``, and ``make signoff`` among its own checks, reads every one of
them back with ``scripts/check_views.sh``, which fails on a view that is missing or
unreadable, or on a LEF whose outline or pins differ from its database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``LEVEL.gds``
     - the final layout. The top's GDS holds the slice's layout in each slice instance.
   * - ``LEVEL.lef``
     - the abstract: outline, signal and supply pins, and obstructions (see Abstract)
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), each
       written in a session with only that corner's libraries loaded, without a driving cell
       on the clock pins, and with the clock tree latency at each clock pin
   * - ``LEVEL.v``
     - the final netlist. The top's netlist instantiates ``gsb_slice`` as a cell.
   * - ``LEVEL.spef``
     - the parasitics of the level's own nets, extracted by OpenRCX from the final database
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of the functional and the scan shift mode, as written by OpenSTA after
       the clock tree

ASAP7 has one set of extraction rules, with one corner, so a level has one SPEF, and the same
file serves the SS, TT and FF corners. The slice's LEF and Liberty are those of its abstract
stage, on which the top was built. For flat timing, the top's SPEF is read with the top's
netlist and the slice's SPEF once for each instance (``read_spef -path u_sliceN``).

Outline and pins
----------------

The block is a 2:1 rectangle with its origin at the southwest corner. Signal pins are on M4 on
the west and east edges and on M5 on the north and south edges. The grid, output-gradient and
APB streams enter from the west, the tile load from the north, and the gradient drain and
offset streams leave to the south. The scan and test pins are on the
east edge. Each slice's 64 bits of ``act_data`` and ``drain_data`` sit above and below that
slice (generated).

.. include:: integration_tables.rst
   :start-after: .. begin outline
   :end-before: .. end outline

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Clock
-----

``clk`` is placed on the north edge at the northeast corner, where the cluster's clock spine
arrives. From the pin, the block's trunk runs down the east strip on M7 and along the channel
above the band on M6 to a balanced tree at the middle of the die, which feeds the four slice
clock pins and the band's registers. Sign-off takes a ``BUFx4_ASAP7_75t_L`` as the spine's
driver, and the pin's capacitance is given in the Liberty.

The spine must expect the insertion delays below from ``clk`` to the registers and SRAMs of
both levels. The specification limits the insertion delay through both levels to 595 ps and the
skew to 100 ps. ``pclk`` (APB, 100 MHz, asynchronous)
enters on the west edge and clocks only the top's APB registers (generated).

.. include:: integration_tables.rst
   :start-after: .. begin clock
   :end-before: .. end clock

The port budgets are counted from the mean clock arrival at the block's registers, not from
``clk`` (see Port budgets), so the chip's registers that exchange data with the block are
timed against the arrival at ``clk`` plus the block's insertion delay.

Resets
------

``rst_n`` resets the core clock domain, slices included, and ``presetn`` the APB domain. Both
are active low, and both edges of each pass through a two-flop synchronizer of their own
domain's clock, so the logic and the ready and valid outputs change only at a clock edge and
neither pin needs a timed edge at the chip's side. The clocks must run while a pin is low.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - port
     - domain
     - edge
     - minimum low time
   * - ``rst_n``
     - ``clk``
     - west
     - 40 ns from the first ``clk`` edge at which it is low, which is 35 ``clk`` edges
   * - ``presetn``
     - ``pclk``
     - west
     - 40 ns from the first ``pclk`` edge at which it is low, which is four ``pclk`` edges

Both clocks must run from the fall of either pin until 200 ns after it rises (136 ``clk``
cycles for the core's clearing sweep and four ``pclk`` cycles). After power-up the pins may be
asserted and released in any order and may overlap, with one condition at power-up:
``rst_n`` must be low, with ``clk`` running, from at least 20 ns before ``presetn`` rises, so
that the APB side sees the core's reset before its own registers leave reset.

At power-up the ready and valid outputs and ``apb_pready`` are known, and low, from the second
rising edge of their clock with the pin low, and ``drain_last`` and ``offs_last`` from the
third. The neighbours must ignore these ports until then. After ``rst_n`` falls, the core's
logic is in reset from the third ``clk`` edge, and its ready and valid outputs fall at the
second; transfers at the first two edges are accepted and then lost with the reset state.
After ``rst_n`` rises, the core clears every gradient and offset SRAM in a sweep of 128 cycles
with every ready output low. The interface specification (section Reset behaviour at the
ports, and Registers for ``STATUS``, ``HELD``, ``DONE_COUNT`` and ``ABORTED``) governs every
reset figure here.

While ``test_mode`` is high, both pins drive their domain's resets directly, past the
synchronizers, so that the tester controls reset.

Inside the block the path from each reset pin is bounded to one core period of the mode
(1.176 ns in ``func``, 10 ns in ``shift``) and is not checked for hold. The SDCs give each pin
a zero input delay on the clock of the domain that it resets (``rst_n`` on ``core_clk``,
``presetn`` on ``apb_clk``), so that the bound starts at the pin's edge and replaces the clock's
own requirement: in ``func`` it times the wire and buffers from the pin to the synchronizer's
first flop, and in ``shift`` the reset distribution from the pin to every register of the
domain. The bound is a limit on the block's internal delay only; the pins keep no timing
requirement at the chip's side, since the synchronizers take both edges at a clock edge.

Port budgets
------------

Each budget is the input or output delay that the chip may use outside the block, counted from
the mean clock arrival at the block's registers. The same figure applies to the minimum, which
is 0. Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver and every output with a load of
10 fF. The functional figures are the specification's, and the scan figures are the block's own
(interface specification, section Port budgets).

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - interface
     - edge
     - ``func``
     - ``shift``
     - clock
   * - grid and output-gradient streams
     - west
     - 520 ps
     - 520 ps
     - ``core_clk``
   * - tile load
     - north
     - 590 ps
     - 590 ps
     - ``core_clk``
   * - gradient drain and offset streams
     - south
     - 470 ps
     - 470 ps
     - ``core_clk``
   * - APB
     - west
     - 4.5 ns
     - 4.5 ns
     - ``apb_clk``
   * - ``scan_in``, ``scan_out`` 0 to 14 and 16 to 79
     - east
     - 118 ps
     - 4.5 ns
     - ``core_clk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - east
     - 118 ps
     - 4.5 ns
     - ``apb_clk``
   * - ``scan_en``, ``test_mode``
     - east
     - held at 0
     - held at 1
     -
   * - ``rst_n``, ``presetn``
     - west
     - asynchronous; 0 ps, bounded to 1.176 ns inside
     - asynchronous; 0 ps, bounded to 10 ns inside
     - ``core_clk``, ``apb_clk``

``core_clk`` runs at 1.176 ns in ``func`` and 10 ns in ``shift``, and ``apb_clk`` at 10 ns in
both. Paths between the two clocks stay inside the block. The scan pins keep a tenth of the
period in ``func`` because nothing outside reads them there.

Scan
----

The block has 80 scan chains of at most 350 flops, each in one clock domain. Chains 0 to 15 are
the top's own, and chain 15 holds the APB domain's flops and shifts on ``pclk``. Chains 16+16s
to 31+16s pass through slice ``s``. Every chain runs from ``scan_in[n]`` to ``scan_out[n]`` on
the east edge, and every clock gate is transparent while ``scan_en`` is high.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - operation
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk`` at 850 MHz, ``pclk`` at 100 MHz
   * - shift
     - 1
     - 1
     - both at 100 MHz
   * - capture
     - 0
     - 1
     - the functional clocks

Chain lengths and the flush of every chain are reported by ``scripts/scan_shift_sim.py`` in
``make signoff``. No test patterns are delivered.

Power
-----

The block's supply pins are the M9 straps below, in pairs of ``VDD`` and ``VSS``. Under them,
M8 straps of 1.76 um on a 6.0 um pitch reach down to the M5 straps of the band and the slices
through single-cut via stacks. The block is fed from the chip's bump array above it. ``VDD`` and
``VSS`` bumps each stand on a 40 um square grid, the two grids offset by 20 um in both directions,
and each bump joins the M9 straps of its net under its 16 um pad (generated).

.. include:: integration_tables.rst
   :start-after: .. begin power pins
   :end-before: .. end power pins

Sign-off takes every bump as an ideal source at the supply of the typical corner (0.7 V), so no
drop is assumed at the chip's side. The specification's 2.5% a rail is spent inside the block,
1.0% in a slice and 1.5% from the bumps to the slices' pins, and any drop in the chip's grid,
bumps and package comes on top of it. The block has no power switch and one supply.

SRAM power
~~~~~~~~~~

The kit's SRAM models are abstract and typical only, so each SRAM is taken at the
specification's 1.8 mW. This figure is set as ``macro_mw`` in ``signoff/gsb_slice.limits.toml``
and ``signoff/gsb_top.limits.toml``, and sign-off adds it to the power that it computes for each
SRAM instance from the kit's Liberty on the workload's activity. The sum enters the power figure
of the level, and the same power, drawn as current at the macro, enters the static drop. At the
top, each slice counts with the power of its own sign-off run (generated).

.. include:: integration_tables.rst
   :start-after: .. begin sram power
   :end-before: .. end sram power

Every power and drop figure that includes the SRAMs is therefore an estimate (generated).

.. include:: integration_tables.rst
   :start-after: .. begin power figures
   :end-before: .. end power figures

The SRAM timing rests on the same kit, whose SRAM Liberty exists at the typical corner only. It
is used at every corner with twice the on-chip variation (10%), so every slack of a path that
starts or ends at an SRAM is an estimate as well.

Routing rules and reserved tracks
---------------------------------

Every fourth M7 track over the block is left to the chip's cross-cluster buses. The top's LEF
blocks M7 only in the strips between these tracks, each strip ending a wire's half width and
one spacing (48 nm) short of a reserved track, so that a minimum-width wire fits on every
reserved track. The other layers are blocked whole (generated).

.. include:: integration_tables.rst
   :start-after: .. begin tracks
   :end-before: .. end tracks

The chip may route only minimum-width (32 nm) wires on these tracks, since a wider wire needs
72 nm of spacing. The block's own M7 wiring, the clock trunk in the east strip included, and
the via landings of its supply stacks lie between the reserved tracks.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - rule
     - as applied
   * - routing layers
     - M1 to M6 in the slices, M1 to M7 at the top, M8 and M9 for supply only
   * - reserved tracks
     - every fourth M7 track over the block for the chip, every fifth M6 track over each slice
       for the top. Each level's floorplan draws a one-track obstruction on its reserved tracks,
       and the slice's abstract leaves them open for the top.
   * - clock trunks
     - on M6 and M7 at the top and on M5 and M6 in the slices, above the leaf buffers
   * - padding
     - one site on each side of every cell with five or more signal pins, and of every scan
       flop and clock gate, at every legalization

``scripts/route_rules.py`` reads both rules from each level's routed database in
``make signoff``. Its figures for this release are given in the release note.

Abstract
--------

The views describe the block's boundary only.

- The LEF carries no internal routing, no antenna data and no density data. Every layer except
  M7 is blocked over the whole outline, the pin layers included.
- The timing models hold setup and hold checks at the inputs, clock-to-output arcs at the
  outputs and the clock latency. They hold no internal paths and no power data.
  ``write_timing_model`` sets the SDC's derates aside, so the top's models carry no on-chip
  variation, and the chip must apply its own. The slice's models have their input setup and
  hold checks measured again under the slice's derates.
- ``write_timing_model`` leaves a slice's own latency out of the clock tree paths at ``clk``, so
  the top's models are given those paths again from the latency report of the same session,
  which counts it.
- The SDC names one of the block's register clock pins as the reference of every port delay,
  the one nearest the mean arrival. It is meant for timing the block with its own netlist. The
  chip's constraints take the budgets from the table above instead.
- The kit ships no layout for ``fakeregfile_64x64`` and ``fakeregfile_128x64``, so their cells
  in the GDS are empty, and the chip's checks of the memory areas need the real memories.
- The top's GDS holds the slice's layout with the same shapes and placements as the slice's
  own GDS, but the merge writes every cell that both levels use (standard cells and vias) with
  each shape twice, one copy on the other.

What was not checked
--------------------

``scripts/check_views.sh`` reads every view back with OpenROAD, OpenSTA or KLayout, compares
each LEF's outline, pins (names, layers, edges, shapes, directions and uses) and reserved-track
obstructions with its database, compares the GDS outline and the merged slice with the slice's
own GDS, and times each level at each corner from the views. It does not check:

- the Liberty arcs against flat timing, beyond the clock latency
- the LEF against the GDS, beyond the outline
- antennas at the block's pins, for which ASAP7 has no rules
- the drop on the chip's side of the bumps, and current density
- any corner other than SS, TT and FF, and any mode other than ``func`` and ``shift``
