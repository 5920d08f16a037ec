# Songyuan-GSB

Songyuan-GSB is the grid-sample backward engine of one compute cluster of a
training accelerator, in ASAP7 at 850 MHz. It takes a stream of FP32 sample
coordinates and a stream of BF16 output gradients, and accumulates the FP32
gradient of a 16 x 16 input tile of sixteen channels and the FP32 gradient of
every sample's coordinates, at four channel updates a cycle. The block is built
as four hardened channel slices (`gsb_slice`) in a row above a band of top
logic and SRAMs (`gsb_top`), 52 SRAM macros in all. The specification is
`doc/plan.rst` and the port and register reference is `doc/interface.rst`.

![gsb_top after detailed placement](doc/images/gsb_top.png)

The design is not signed off. Both levels are placed at full size and the
slice is routed to GDS; the top's clock tree, routing and GDS and the full
sign-off of the top are still open (see Status).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, setup | 1.176 ns, slack >= 0 | slice routed +1.8 ps (sign-off); top placed -2.7 ps with ideal clocks, against the placement target of -59 ps | [slice sign-off](runs/gsb_slice_signoff.rst), layout of f09e180; [top placement](runs/depth6.rst), e2ff107 |
| hold at FF | slack >= 0 | slice routed +11.8 ps (sign-off); top not routed | slice sign-off, f09e180 |
| insertion delay through both levels | <= 595 ps | slice alone 201.4 ps at SS (sign-off); top trunk tried on a copy, 588.5 ps with a stand-in slice latency, not yet the top's tree step | slice sign-off; [top trunk](runs/gsb_top_cts.rst) |
| clock skew through both levels | <= 100 ps | slice alone 17.1 ps (sign-off); top trunk try 38.7 ps | as above |
| sustained rate | 4 channel updates a cycle | 4.000 (`FIGURE channel_updates_per_cycle`, test=workload) | bench, e2ff107 |
| update latency to bank or entry | <= 8 cycles | entry at the end of cycle 6, bank write in cycle 7, over 11,552 updates | `scripts/latency_check.sh`, f90b63b |
| cells per slice | about 28,000 | 41,191 after synthesis (miss, see below) | slice synthesis, e2ff107 |
| cells at the top | about 17,000 | 21,173 after synthesis (miss) | top synthesis, e2ff107 |
| SLVT share | <= 32% of cells | routed slice 18.6%; whole placed block 18.9% | `scripts/vt_share.py`, f90b63b |
| slice utilization at the start | 54% | 53.89% | `scripts/check_floorplan.py`, e2ff107 |
| outline | 2:1, channels <= 12 um | 416.88 x 208.44 um, channels 9.68 to 10.45 um | `scripts/check_floorplan.py`, e2ff107 |
| scan chains | <= 350 flops, one domain each | slice 16 of at most 259; top 15 of at most 289 and one APB chain of 83 | `scripts/scan_shift_sim.py` on the placed databases |
| static IR drop | <= 2.5% a rail (1.0% slice, 1.5% top) | slice 0.63% (estimate: each SRAM at 1.8 mW); top not routed | slice sign-off |
| reserved tracks and trunk layers | reports from the routed database | not written yet | open |
| sign-off | SIGNOFF PASS at every level | slice: every layout, timing, equivalence and deck check passed in its first routed run; gatesim, unread inputs and scan-port buffers failed and are fixed, the last shown only after a rebuild; top: placed only | [slice sign-off](runs/gsb_slice_signoff.rst), CI |

The cell estimates are missed because the nineteen FP32 arithmetic units of a
slice hold 32,897 of its 41,179 standard cells. `COALESCE_DEPTH` is set to 6,
the depth in the accepted range nearest the estimate and the smallest that the
pipeline allows; depth 8 gave 42,073 cells.

## Status

Open, in `signoff/pending` with its reason: the top's clock tree, routing, GDS,
parasitics and every check that reads them; the slice's scan-port buffers until
a rebuilt slice shows them; the recorded sign-off figures; the two rule
reports on the routed databases; flat timing across the levels; and RTL
freeze. The project's own netlist checks (`scripts/scan_shift_sim.py`,
`scripts/xcheck_reset.sh`, `scripts/check_floorplan.py`,
`scripts/clock_report.tcl`) run on placed databases today and join
`make signoff` on the final ones.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang` built in), Verilator, Icarus Verilog, KLayout, Python 3 and the
Debian package `rumur` for the bank-pipeline model. `.ci/run` installs what the
machine lacks.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the slice through placement, the early sign-off run at both levels, and the floorplan and scan check |
| `make bench` | the twelve testbench runs (`tb/run.sh`) |
| `make model` | the bank-pipeline Murphi model and its faulty variants (outside CI) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make place` | both levels through detailed placement |
| `make signoff` | every level to GDS, sign-off and the project's own checks |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/views` |
| `make picture` | the layout pictures in `doc/images` |

`build/` holds every result and is not committed.
