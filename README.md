# Songyuan-GSB

Songyuan-GSB is the grid-sample backward engine of one compute cluster of a
training accelerator, in ASAP7 at 850 MHz. It takes a stream of FP32 sample
coordinates and a stream of BF16 output gradients, and accumulates the FP32
gradient of a 16 x 16 input tile of sixteen channels and the FP32 gradient of
every sample's coordinates, at four channel updates a cycle. The block is built
as four hardened channel slices (`gsb_slice`) in a row above a band of top
logic and SRAMs (`gsb_top`), 52 SRAM macros in all. The specification is
`doc/plan.rst` and the port and register reference is `doc/interface.rst`.

![gsb_top, routed, with the routed slice inside each slice](doc/images/gsb_top.png)

The slice passes sign-off (SIGNOFF PASS, recorded in `runs/signoff.csv`). The top is
routed to GDS and has a full sign-off report with 28 checks passing, open on slew at 21
pins and on the static drop (see Status).

The RTL is frozen at commit 9ae44c0. Every later change is in the testbench, the
constraints, the flow and the checks.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, setup | 1.176 ns, slack >= 0 | slice +8.1 ps, top +31.6 ps (sign-off); flat +8.1 ps | [slice](runs/gsb_slice_final.rst), [top](runs/gsb_top_final.rst), e2457d7 |
| hold at FF | slack >= 0 | slice +12.3 ps, top +4.0 ps (sign-off, both estimates: the slice's at SRAM inputs on the typical-only SRAM view at twice the derate, the top's on the slice's timing model); flat -7.4 ps (miss, 117 paths into slice 2) | as above |
| insertion delay through both levels | <= 595 ps | 506.0 ps at SS, 347.6 ps at FF, 19,571 register and SRAM clock pins | `scripts/flat_timing.sh` |
| clock skew through both levels | <= 100 ps | 43.3 ps at SS, 58.5 ps at FF | as above |
| sustained rate | 4 channel updates a cycle | 4.000 (`FIGURE channel_updates_per_cycle`, test=workload) | bench, e2457d7 |
| update latency to bank or entry | <= 8 cycles | entry at the end of cycle 6, bank write in cycle 7, over 11,552 updates | `scripts/latency_check.sh`, f90b63b |
| cells per slice | about 28,000 | 41,179 after synthesis, 45,831 placed (miss, see below) | slice sign-off |
| cells at the top | about 17,000 | 19,546 after synthesis, 30,184 placed (miss) | top sign-off |
| SLVT share | <= 32% of cells | slice 18.61%, whole block 17.46% | `scripts/vt_share.py`, routed |
| slice utilization at the start | 54% | 53.89% | `scripts/check_floorplan.py`, e2ff107 |
| outline | 2:1, channels <= 12 um | 416.88 x 208.44 um (86,894 um2), channels 9.68 to 10.45 um | `scripts/check_floorplan.py` |
| scan chains | <= 350 flops, one domain each | slice 16 chains of 225 to 238; block 80 chains of 83 to 290, all flushed | `scripts/scan_shift_sim.py`, routed |
| static IR drop | <= 1.0% slice, 1.5% top | slice 0.63%; top 10.29% (estimates; miss, see Status) | sign-off (each SRAM at its kit power plus an estimated 1.8 mW) |
| trunk layers | M5-M6 slice, M6-M7 top | 29.5 um of 3,669 um off its layers in the slice, 23.7 um of 6,550 um at the top (miss) | `scripts/route_rules.py` |
| reserved tracks | no shape of the level on them | clean at both levels (449 M6 tracks, 1,629 M7 tracks) | `scripts/route_rules.py` |
| DRC, LVS | clean | clean at both levels | sign-off |
| sign-off | SIGNOFF PASS at every level | slice PASS; top open on electrical and ir, 28 checks passed | [slice](runs/gsb_slice_final.rst), [top](runs/gsb_top_final.rst) |

The cell estimates are missed because the nineteen FP32 arithmetic units of a
slice hold 32,897 of its standard cells after synthesis. `COALESCE_DEPTH` is set
to 6, the depth in the accepted range nearest the estimate and the smallest that
the pipeline allows; depth 8 gave 42,073 cells. Hold repair adds about 7,800
buffers at the top, nearly all on scan inputs.

## Status

Open, in `signoff/pending` with its figure and cause:

- Top slew over the limit at 21 pins (worst 0.54 ns against 0.32 ns), on the
  dispatch's drivers of the update lanes and on long band nets, which the repair
  after global route met only on its estimates.
- Top static drop. Sign-off feeds each slice's current into the middle of its M5 pin
  straps, where the drop reaches 10.3% (estimate); the top's own cells read at most 1.46% and the
  band's SRAMs 3.40% (estimates, with the SRAMs' estimated power), which is a real miss of the top grid.
- Flat hold of -7.4 ps on paths from the top's tile-load registers into slice 2, which
  the top's view of the slice passes.
- Trunk wiring off its layers for short track changes at both levels.
- The cell estimates, which the locked cell limits (twice the estimates) do not show.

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
| `make signoff` | every level to GDS, sign-off and the project's own checks (floorplan, scan shift, four-state reset, SLVT share, routing rules, latency, and flat timing with insertion delay and skew) |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/views` |
| `make picture` | the layout pictures in `doc/images` |

`build/` holds every result and is not committed.
