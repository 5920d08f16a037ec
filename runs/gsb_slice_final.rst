Slice rebuild and sign-off pass
===============================

The slice was rebuilt from its routed stage on with the stitch script's scan-output
buffers (``make final-gsb_slice THREADS=8``, about 60 minutes, most of it in detailed
routing). The router went from 12,737 markers in its first pass to 1,589, 1,202, 28, 2,
2 and 0. The views were then written from the routed slice, one corner a session, with
the clock propagated and the SPEF read (``make abstract-gsb_slice``).

``signoff run signoff/gsb_slice.toml -j 6 --record`` ended in ``SIGNOFF PASS gsb_slice:
27 passed``, and its figures stand in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - first routed run
     - rebuild
   * - setup slack, SS
     - +1.8 ps
     - +8.1 ps
   * - hold slack, FF
     - +11.8 ps
     - +12.3 ps
   * - clock latency, SS
     - 201.4 ps
     - 200.8 ps
   * - clock skew
     - 17.1 ps
     - 17.2 ps
   * - static drop
     - 0.63%
     - 0.63%
   * - placed cells
     - not read
     - 45,831
   * - DRC and router markers beyond the stock ones
     - 0
     - 0
   * - electrical
     - 16 scan outputs without a port buffer
     - pass

Mutants were 30 of 30 and 19 of 20 in the rebuild's run, coverage 100% of lines and
branches. The control survivor (``gsb_offgrad.sv:178``, an extra issue of the corner
adder one cycle after a sample's final add) loads the adder with held operands whose
result lands in a cycle that no read uses and is replaced before the next read. A
differential simulation of ``gsb_offgrad`` against a mutated copy over 2 million cycles,
with realistic and with free update timing, showed no difference at ``offs_valid`` or
``offs_data``. No formal proof was completed.

The slice's timing views after the rebuild carry a clock-tree latency of 177.0 to
208.4 ps at SS (``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk``).

Routing rules
-------------

``scripts/route_rules.py gsb_slice`` on the rebuilt database:

::

    clock clk: 923 nets, 423 trunk, 500 leaf
      trunk wiring: M2 162.171 um, M3 191.100 um, M4 210.183 um, M5 2156.068 um, M6 949.344 um
    FAIL clk trunk wiring off M5-M6 outside pin access = 29.548 um on 25 nets
    reserved M6 tracks: 449 (every 5 of 2244)
    PASS shapes on reserved M6 tracks = 0

The reserved tracks are clean. The trunk rule fails. The global route guides of the trunk
nets lie on M5 and M6 except in the pin cells, but the detailed router leaves them for
short track changes on M4 (most under 1 um) and, on one SRAM column net
(``clkmacro_3_column_clk``), for 15.5 um of M3 beside the SRAM column. This is 0.8% of
the 3,669 um of trunk wiring (M5 2,156 um, M6 949 um, and 563 um on M2 to M4, nearly all
of it within 1 um of a pin). It is open in ``signoff/pending`` under ``trunk_layers``.
