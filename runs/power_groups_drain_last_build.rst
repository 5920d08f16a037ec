.. This file is written by scripts/power_groups.py. Edit the script, not the file.

Power by group
==============

Power by group of the sign-off run of 4c06316 (the build of 75bee91 with the top's route stage run
again; runs/drain_last_build.rst), on the workload's activity, from sign-off's instance power tables
``build/signoff/gsb_slice/power/instances.tsv`` (sha256 ``d99722bf0254``, 91,785 instances) and
``build/signoff/gsb_top/power/instances.tsv`` (sha256 ``e9f6e18eccb5``, 145,175 instances). The
power that signs off stays sign-off's ``power_mw`` of each level, which these groups only divide.

Clock-tree cells are found by the names that the tree step and the tree builder give them, at any
level of the hierarchy, and must be buffers or inverters. Clock gates include their clones. Hold
cells are the kit's hold buffers and the buffers that a hold repair names ``hold``. Registers are
flip-flops, scan flops and latches, synchronizers included. Physical-only cells are taps, fillers,
decaps and tie cells. The SRAM rows hold only the switching power of the nets that the SRAMs drive,
since sign-off reads SRAM views without power of their own and adds each SRAM's figure to the
level's power outside the table. Shares are of the table's total.

Slice
-----

One ``gsb_slice``.

====================================  =========  =============  ==============  ============  ==========  ======
group                                 instances  internal (mW)  switching (mW)  leakage (mW)  total (mW)  share
====================================  =========  =============  ==============  ============  ==========  ======
combinational logic                   36,080     4.024          4.688           0.101         8.813       57.9%
``clkbuf_*`` tree builder             20         0.050          0.071           0.000         0.121       0.8%
``clkleaf_*`` gated branch leaves     162        0.315          0.565           0.004         0.883       5.8%
``clkload*`` dummy loads              8          0.005          0.000           0.000         0.005       0.0%
``clkdelay_*`` branch balancing       222        0.183          0.082           0.000         0.265       1.7%
``clktrunk_*`` trunk                  3          0.025          0.020           0.000         0.045       0.3%
``clkregion_*`` region buffers        6          0.051          0.044           0.000         0.095       0.6%
``clktap_*`` taps                     24         0.148          0.149           0.001         0.299       2.0%
``clkmacro_*`` SRAM branches          32         0.180          0.297           0.001         0.478       3.1%
``clkfree_*`` free-running registers  6          0.010          0.006           0.000         0.017       0.1%
clock buffers (``clk*``)              483        0.967          1.234           0.007         2.208       14.5%
registers                             3,795      3.345          0.553           0.010         3.908       25.7%
clock gates                           118        0.115          0.021           0.000         0.137       0.9%
hold cells                            1,028      0.036          0.034           0.000         0.071       0.5%
SRAMs (their output nets)             12         0.000          0.079           0.000         0.079       0.5%
physical-only cells                   50,269     0.000          0.000           0.000         0.000       0.0%
total of the table                    91,785     8.488          6.609           0.118         15.216      100.0%
====================================  =========  =============  ==============  ============  ==========  ======

Top's own logic
---------------

The top without the logic inside its 4 slices, which have no power in its table.

=====================================  =========  =============  ==============  ============  ==========  =========
group                                  instances  internal (mW)  switching (mW)  leakage (mW)  total (mW)  share
=====================================  =========  =============  ==============  ============  ==========  =========
combinational logic                    17,168     0.917          1.221           0.042         2.180       35.0%
``clkregiondelay_*`` region balancing  11         0.019          0.005           0.000         0.025       0.4%
``clkbuf_*`` tree builder              57         0.097          0.122           0.001         0.220       3.5%
``clkleaf_*`` gated branch leaves      228        0.159          0.282           0.007         0.448       7.2%
``clkload*`` dummy loads               26         0.013          0.000           0.000         0.013       0.2%
``clkdelay_*`` branch balancing        440        0.137          0.056           0.001         0.194       3.1%
``clktrunk_*`` trunk                   14         0.129          0.128           0.001         0.258       4.1%
``clkregion_*`` region buffers         8          0.066          0.075           0.000         0.141       2.3%
``clktap_*`` taps                      38         0.246          0.209           0.002         0.456       7.3%
``clkblock_*`` slice clock pins        4          0.024          0.005           0.000         0.029       0.5%
``clkmacro_*`` SRAM branches           14         0.066          0.096           0.000         0.163       2.6%
``clkfree_*`` free-running registers   4          0.007          0.004           0.000         0.011       0.2%
clock buffers (``clk*``)               844        0.963          0.982           0.012         1.958       31.4%
registers                              4,491      1.630          0.234           0.013         1.877       30.1%
clock gates                            178        0.110          0.009           0.001         0.120       1.9%
hold cells                             2,068      0.055          0.037           0.001         0.092       1.5%
SRAMs (their output nets)              4          0.000          0.007           0.000         0.007       0.1%
physical-only cells                    120,418    0.000          0.000           0.000         0.000       0.0%
hardened slices                        4          0.000          0.000           0.000         0.000       own table
total of the table                     145,175    3.676          2.490           0.068         6.234       100.0%
=====================================  =========  =============  ==============  ============  ==========  =========

Block
-----

The top's own logic and 4 slices, each counted with the slice's table.

=====================================  =========  =============  ==============  ============  ==========  ======
group                                  instances  internal (mW)  switching (mW)  leakage (mW)  total (mW)  share
=====================================  =========  =============  ==============  ============  ==========  ======
combinational logic                    161,488    17.015         19.971          0.444         37.430      55.8%
``clkregiondelay_*`` region balancing  11         0.019          0.005           0.000         0.025       0.0%
``clkbuf_*`` tree builder              137        0.298          0.405           0.002         0.705       1.1%
``clkleaf_*`` gated branch leaves      876        1.418          2.543           0.021         3.982       5.9%
``clkload*`` dummy loads               58         0.032          0.000           0.000         0.032       0.0%
``clkdelay_*`` branch balancing        1,328      0.868          0.384           0.003         1.254       1.9%
``clktrunk_*`` trunk                   26         0.230          0.207           0.001         0.438       0.7%
``clkregion_*`` region buffers         32         0.270          0.250           0.002         0.522       0.8%
``clktap_*`` taps                      134        0.839          0.807           0.005         1.651       2.5%
``clkblock_*`` slice clock pins        4          0.024          0.005           0.000         0.029       0.0%
``clkmacro_*`` SRAM branches           142        0.786          1.283           0.005         2.074       3.1%
``clkfree_*`` free-running registers   28         0.048          0.029           0.000         0.078       0.1%
clock buffers (``clk*``)               2,776      4.833          5.918           0.039         10.790      16.1%
registers                              19,671     15.009         2.447           0.054         17.510      26.1%
clock gates                            650        0.572          0.095           0.002         0.669       1.0%
hold cells                             6,180      0.200          0.174           0.002         0.375       0.6%
SRAMs (their output nets)              52         0.000          0.323           0.000         0.323       0.5%
physical-only cells                    321,494    0.000          0.000           0.000         0.000       0.0%
total of the table                     512,311    37.629         28.927          0.541         67.097      100.0%
=====================================  =========  =============  ==============  ============  ==========  ======

Sign-off power
--------------

Sign-off's ``power_mw`` of each level (``build/signoff/gsb_slice/report.json``,
``build/signoff/gsb_top/report.json``) against the tables' totals. At the top each slice counts with
the slice's own ``power_mw``. What the tables leave out is the SRAMs' own figure. Sign-off's clock
and sequential figures of each level are given beside the groups that match them.

===============================================  ======  ===============  =======
figure                                           slice   top's own logic  block
===============================================  ======  ===============  =======
sign-off ``power_mw`` (mW)                       36.816  160.697          160.697
total of the table (mW)                          15.216  6.234            67.097
slices at the slice's ``power_mw`` (mW)                  147.263
left out of the tables (mW)                      21.600  7.200            93.600
SRAM instances                                   12      4                52
left out for each SRAM (mW)                      1.800   1.800            1.800
sign-off ``clock_power_mw`` (mW)                 2.345   2.079
clock buffers and clock gates of the table (mW)  2.345   2.078
sign-off ``sequential_power_mw`` (mW)            3.908   1.877
registers of the table (mW)                      3.908   1.877
===============================================  ======  ===============  =======

Sign-off's notes on the power of ``gsb_slice``:

- activity comes from a run without cell delays, so glitch power is left out
- the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

Sign-off's notes on the power of ``gsb_top``:

- activity comes from a run without cell delays, so glitch power is left out
- each gsb_slice counts with the 36.82 mW of its own run
- the power of fakeregfile_128x64, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

Clock buffers by master
-----------------------

The cells of the clock-tree groups above, by master, with the names that use each master.

========================  ===============================================================  =====  ==========  =========  ==============  =====  ==========
master                    names                                                            slice  slice (mW)  top's own  top's own (mW)  block  block (mW)
========================  ===============================================================  =====  ==========  =========  ==============  =====  ==========
``BUFx12f_ASAP7_75t_SL``  ``clktap_``, ``clkblock_``, ``clkmacro_``                        48     0.698       44         0.517           236    3.307
``BUFx16f_ASAP7_75t_SL``  ``clkleaf_``, ``clktrunk_``, ``clkregion_``, ``clkmacro_``       20     0.267       42         0.464           122    1.530
``BUFx10_ASAP7_75t_SL``   ``clkleaf_``                                                     40     0.272       52         0.158           212    1.246
``BUFx4_ASAP7_75t_L``     ``clkregiondelay_``, ``clkdelay_``, ``clkmacro_``, ``clkfree_``  158    0.238       375        0.207           1,007  1.160
``BUFx6f_ASAP7_75t_L``    ``clkbuf_``, ``clkleaf_``                                        30     0.162       11         0.044           131    0.694
``BUFx6f_ASAP7_75t_SL``   ``clkbuf_``, ``clkleaf_``                                        15     0.090       73         0.254           133    0.614
``BUFx10_ASAP7_75t_L``    ``clkleaf_``                                                     16     0.125       16         0.048           80     0.549
``BUFx16f_ASAP7_75t_L``   ``clkleaf_``, ``clkmacro_``                                      5      0.062       6          0.036           26     0.282
``BUFx2_ASAP7_75t_SL``    ``clkleaf_``, ``clkdelay_``                                      49     0.058       63         0.028           259    0.262
``BUFx12_ASAP7_75t_SL``   ``clkleaf_``                                                     10     0.061       6          0.008           46     0.253
``BUFx5_ASAP7_75t_SL``    ``clkleaf_``                                                     10     0.048       24         0.040           64     0.230
``BUFx5_ASAP7_75t_L``     ``clkleaf_``                                                     14     0.054       10         0.014           66     0.228
``BUFx2_ASAP7_75t_L``     ``clkleaf_``, ``clkdelay_``                                      54     0.047       63         0.015           279    0.201
``BUFx12f_ASAP7_75t_L``   ``clkmacro_``                                                    0      0.000       6          0.093           6      0.093
``BUFx3_ASAP7_75t_SL``    ``clkleaf_``                                                     4      0.014       12         0.008           28     0.064
``BUFx3_ASAP7_75t_L``     ``clkleaf_``                                                     2      0.008       11         0.004           19     0.037
``BUFx4_ASAP7_75t_SL``    ``clkload``                                                      1      0.003       5          0.005           9      0.015
``BUFx12_ASAP7_75t_L``    ``clkleaf_``                                                     0      0.000       4          0.008           4      0.008
``INVx3_ASAP7_75t_SL``    ``clkload``                                                      1      0.001       2          0.001           6      0.005
``INVx2_ASAP7_75t_L``     ``clkload``                                                      3      0.001       6          0.001           18     0.004
``INVx1_ASAP7_75t_SL``    ``clkload``                                                      3      0.001       5          0.001           17     0.004
``INVx4_ASAP7_75t_SL``    ``clkload``                                                      0      0.000       5          0.003           5      0.003
``INVx6_ASAP7_75t_L``     ``clkload``                                                      0      0.000       3          0.002           3      0.002
========================  ===============================================================  =====  ==========  =========  ==============  =====  ==========
