# Songyuan-GSB

Songyuan-GSB is the grid-sample backward engine of one compute cluster of a
training accelerator, in ASAP7 at 850 MHz. It takes a stream of FP32 sample
coordinates and a stream of BF16 output gradients, and accumulates the FP32
gradient of a 16 x 16 input tile of sixteen channels and the FP32 gradient of
every sample's coordinates, at four channel updates a cycle. The block is built
as four hardened channel slices (`gsb_slice`) in a row above a band of top
logic and SRAMs (`gsb_top`), 52 SRAM macros in all. The specification is
`doc/plan.rst`, the port and register reference `doc/interface.rst`, and the
hand-off notes `doc/integration.rst`.

![gsb_top, routed, with the routed slice inside each slice](doc/images/gsb_top.png)

The slice passes sign-off (SIGNOFF PASS). The top passes every sign-off check
but the static drop, which sign-off reads at the middle of the slices' pin
straps (a tool row, for which the project's own drop check stands in and
passes; see Status). The trunk wiring and the cell estimates stay open.

The RTL was frozen at commit 9ae44c0. After it, the reset synchronizers, the
START and done accounting across the clock domains and one crossing bound were
changed for a review of the reset plan (cases C and D, findings F1 to F6 and G1
to G4 in `doc/design_review.rst`); the slice's RTL is unchanged.

## Release 1.0

Release 1.0 is built from commit d866819, the commit of the clean build whose
figures this page gives, and is described in `doc/release.rst`. It is not
signed off: it goes out from that build's routed databases with the open items
listed under Status. The hand-off views (GDS, LEF, Liberty at SS, TT and FF,
netlists, SPEF and the SDC of each mode) are built by `make views` and read
back by `make check-views`; the integration notes are `doc/integration.rst`.

## Targets and results

Figures are from the build of a clean clone by `make` (both levels at eight
flow threads), its `make -j2 signoff` at commit 7ff4f6e and the top's sign-off
run again at d9b4178 (`runs/closure_build2.rst`), unless a row names another
run.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, setup | 1.176 ns, slack >= 0 | slice +7.9 ps, top +47.8 ps (sign-off); flat +7.9 ps | sign-off, `scripts/flat_timing.sh` |
| hold at FF | slack >= 0 | slice +7.75 ps (sign-off, an estimate at SRAM inputs, whose view is typical only); top +8.9 ps (on the slices' timing views, after the hold repair on the routed top); flat +7.3 ps | as above |
| insertion delay through both levels | <= 595 ps | 515.8 ps at SS, 411.7 ps at TT, 357.6 ps at FF, over 19,601 register and SRAM clock pins | `scripts/flat_timing.sh` |
| clock skew through both levels | <= 100 ps | 48.6 ps at SS, 56.9 ps at TT, 66.4 ps at FF | as above |
| slew | <= 320 ps | clean at both levels (the top's worst was 537 ps on 21 pins before repeaters and margins were planned) | sign-off electrical |
| sustained rate | 4 channel updates a cycle | 4.000 (`FIGURE channel_updates_per_cycle`, test=workload) | sign-off bench |
| update latency to bank or entry | <= 8 cycles | entry at the end of cycle 6, bank write in cycle 7 | `scripts/latency_check.sh` |
| cells per slice | about 28,000 | 41,179 after synthesis, 42,493 placed (miss, see below) | sign-off size |
| cells at the top | about 17,000 | 19,611 after synthesis, 27,599 placed (miss) | sign-off size |
| SLVT share | <= 32% of cells | slice 20.08%, whole block 18.77% | `scripts/vt_share.py` |
| slice utilization | 54% at the start | 53.89% at the start, 60.29% placed | `scripts/check_floorplan.py` |
| outline | 2:1, channels <= 12 um | slice 91.692 x 143.640 um (13,171 um2), die 416.88 x 208.44 um (86,894 um2), fixed at RTL freeze | sign-off goals |
| scan chains | <= 350 flops, one domain each | slice 16 chains; block 80 chains, all flushed, none exempt | `scripts/scan_shift_sim.py` |
| static drop, each SRAM at 1.8 mW | <= 2.5% a rail over both levels (slice 1.0%, top 1.5%) | slice 0.62% (VDD), 0.54% (VSS); top 0.71% and 0.86%, both levels 1.32% and 1.40% (estimates, own check); sign-off reads the top at 3.93% and 3.71% at the middle of the slices' pin straps (tool) | sign-off ir, `scripts/top_ir.py` |
| power on the workload | | slice 39.6 mW, top with its slices 173.5 mW (estimates, SRAMs at 1.8 mW) | sign-off power |
| trunk layers | M5-M6 slice, M6-M7 top | 10.6 um off its layers on 26 slice nets, 18.3 um on 40 top nets, beyond 1 um of a pin (miss) | `scripts/route_rules.py` |
| reserved tracks | no shape of the level on them | clean at both levels (449 M6 tracks, 1,629 M7 tracks) | `scripts/route_rules.py` |
| DRC, LVS | clean | 0 markers beyond the kit's stock ones, LVS clean, at both levels | sign-off |
| hand-off views | built and read back | both levels, 52 checks | `scripts/check_views.sh` |
| sign-off | SIGNOFF PASS at every level | slice PASS (28 checks); top SIGNOFF OPEN, 29 checks passed, only ir open on its tool row (own check passes) | sign-off |

The cell estimates are missed because the nineteen FP32 arithmetic units of a
slice hold 32,897 of its standard cells after synthesis. `COALESCE_DEPTH` is set
to 6, the depth in the accepted range nearest the estimate and the smallest that
the pipeline allows; depth 8 gave 42,073 cells. Hold repair now uses the kit's
hold cells and, in the slice, a margin backed by the measured gap to sign-off,
and the slice's chains are stitched again after the clock tree: the block's hold
cells fell from 25,646 to 8,504 (`runs/hold_buffers.rst`). The routed top is
repaired for hold once more on its own extraction, which added 56 hold cells
(8,560 in the block, `runs/gsb_top_eco.rst`).

## Status

Open, in `signoff/pending` with its figure and cause:

- Top static drop: sign-off puts each slice's whole current on one node in the
  middle of each of its M5 pin straps and reads 3.93% (VDD) and 3.71% (VSS)
  there; run again on sign-off 1.6d, it read the same. The row's reason starts
  with 'tool:', and `scripts/top_ir.py` stands in: with each slice's current
  spread over the 1,104 (VDD) and 1,128 (VSS) via stacks that land on its pins,
  on sign-off's grid, resistances, sources and powers, the top reads at most
  0.86% and both levels 1.40% (estimates). While the row is open, sign-off
  cannot give the top SIGNOFF PASS.
- Trunk wiring off its layers beyond 1 um of a pin, at both levels; three
  attempts are recorded in `runs/trunk_layers.rst`.
- The cell estimates, which the locked cell limits (twice the estimates) do not show.

The figures come from one clean clone, built in steps
(`runs/closure_build2.rst`). Both levels were built through routing at 09b4ffd;
the clone was pulled to fd01c32, whose only flow change is the top's hold repair
after routing, and the content stamps kept every earlier stage. `make -j2
signoff` at 7ff4f6e gave SIGNOFF PASS at the slice and failed the top on one
recorded figure (its power had been recorded without the slices), besides the
drop's tool row. After the power was recorded again, the top's sign-off alone
was run again at d9b4178 with the same command: SIGNOFF OPEN, 29 checks passed
and only `ir` open on its tool row. One `make -j2 signoff` at 1b598cd in the
same clone, pulled clean, with every stage kept by its stamps, then gave the
same: SIGNOFF PASS at the slice and SIGNOFF OPEN at the top with only `ir` open.
`make -j2 signoff` as a whole exits non-zero while the drop's row and the trunk
rule stay open.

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
| `make bench` | the fourteen testbench runs (`tb/run.sh`); sign-off's bench runs the first twelve |
| `make model` | the bank-pipeline Murphi model and its faulty variants (outside CI) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make place` | both levels through detailed placement |
| `make -j2 signoff` | every level to GDS, the hand-off views, each level's sign-off (the slice's while the top is built) and the project's own checks |
| `make views` | the hand-off views under `build/views`: GDS (the top's with the slices' layout), LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode |
| `make check-views` | reads every view back and compares each LEF with its database (`scripts/check_views.sh`) |
| `make integration-tables` | the generated tables of `doc/integration.rst` |
| `make picture` | the layout pictures in `doc/images` |

Each flow stage reruns when the content of what it reads changes
(`scripts/stage_sum.sh`), so a change to one level's tree step reruns that
level from its tree step. `build/` holds every result and is not committed.
