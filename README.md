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

The slice passes sign-off (SIGNOFF PASS). The top passes every sign-off check but the static drop, which sign-off reads at the middle of the slices' pin straps (a tool row, for which the project's own drop check stands in and passes; see Status). The clock trunks are
routed first, on their layers, and fixed before the other nets; none runs off its layers beyond
1 um of a pin at either level. The cell estimates stay open.

The RTL was frozen at commit 9ae44c0. After it, the reset synchronizers, the
START and done accounting across the clock domains and one crossing bound were
changed for a review of the reset plan (cases C and D, findings F1 to F6 and G1
to G4 in `doc/design_review.rst`); the slice's RTL is unchanged. After release
1.1, `drain_last` changed in `gsb_drain`, in the top's band (see Since release 1.1).

## Release 1.1

Release 1.1 is built from commit 635f2db, by one `make -j2 signoff THREADS=6`
in a fresh clone with an empty build folder, in a single invocation (flow stages
at eight threads), and is described in `doc/release.rst` beside release 1.0 as it
went out (d866819). It is not signed off at the top: the top's verdict is SIGNOFF OPEN, with only the static drop's tool row open, and under `signoff run --release` the top reads SIGNOFF FAIL on that row alone (30 checks passed); the slice reads SIGNOFF PASS in both runs. The hand-off views (GDS, LEF, Liberty at SS, TT
and FF, netlists, SPEF and the SDC of each mode) are built by `make views` and
read back by `make check-views`; the integration notes are `doc/integration.rst`.

The build was paused twice, once before each level's sign-off, while the
level's new figures were recorded from it (`signoff run --only ... --record`)
and committed (7bdda0c for the slice, 635f2db for the top); the clone
was then brought to that commit, whose changes are the record and the pending
list only, and the same make invocation went on. Sign-off's `record` check compares
each run with `runs/signoff.csv`, and the trunk route changed the slack, wire
length and power that the file held (`runs/release_1_1.rst`).

## Since release 1.1

Release 1.1 carries a reset defect: its `drain_last` can be 1 while
`drain_valid` is low, through a core reset and the sweep after it, until the
next drain beat (`runs/drain_last_build.rst`). Since a6102ea `drain_last` is
ANDed with the drain queue's valid register (the interface specification,
Streams), and the bench checks both last outputs in and after every reset
(`tb/README.rst`).

The current commit also carries the clock-power work toward release 1.2: each
gated branch is driven through one level of leaf buffers sized to its load
instead of a tree of BUFx16f, the top's scan chains are stitched again after its
tree with hold margins set by endpoint class, every stage of the top lists the
slice's views in its stamp, and `scripts/power_groups.py` divides sign-off's
power by group. Release 1.2 is not declared.

Both levels were built from an empty build folder with the stage inputs of
75bee91; the top's route stage and the stages after it were then run again with
a third trunk repair round (afbbaf4), the only stage input changed since. The
figures below are that build's (`runs/drain_last_build.rst`).

## Targets and results

Figures are from the `make -j2 signoff` run at commit 4c06316 (both levels'
sign-off, the project scripts and the view check) on the build described above
(`runs/drain_last_build.rst`), unless a row names another run. Release 1.1's figures are in
`doc/release.rst` and `runs/release_1_1.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, setup | 1.176 ns, slack >= 0 | slice +29.4 ps, top +39.4 ps (sign-off); flat +29.4 ps | sign-off, `scripts/flat_timing.sh` |
| hold at FF | slack >= 0 | slice +7.1 ps (sign-off, an estimate at SRAM inputs, whose view is typical only); top +4.6 ps (on the slices' timing views, after the hold repair on the routed top); flat +4.6 ps | as above |
| insertion delay through both levels | <= 595 ps | 550.5 ps at SS, 427.0 ps at TT, 363.9 ps at FF, over 19,601 register and SRAM clock pins (537.8, 431.0 and 375.0 ps in release 1.1) | `scripts/flat_timing.sh` |
| clock skew through both levels | <= 100 ps | 79.7 ps at SS, 67.9 ps at TT, 68.4 ps at FF (64.9, 70.8 and 78.6 ps in release 1.1) | as above |
| slew | <= 320 ps | clean at both levels | sign-off electrical |
| sustained rate | 4 channel updates a cycle | 4.000 (`FIGURE channel_updates_per_cycle`, test=workload) | sign-off bench |
| update latency to bank or entry | <= 8 cycles | entry at the end of cycle 6, bank write in cycle 7 | `scripts/latency_check.sh` |
| cells per slice | about 28,000 | 41,179 after synthesis, 41,805 placed (miss, see below) | sign-off size |
| cells at the top | about 17,000 | 19,611 after synthesis, 24,894 placed (miss) | sign-off size |
| SLVT share | <= 32% of cells | slice 19.36%, whole block 18.18% | `scripts/vt_share.py` |
| slice utilization | 54% at the start | 53.89% at the start, 58.34% placed | `scripts/check_floorplan.py` |
| outline | 2:1, channels <= 12 um | slice 91.692 x 143.640 um (13,171 um2), die 416.88 x 208.44 um (86,894 um2), fixed at RTL freeze | sign-off goals |
| scan chains | <= 350 flops, one domain each | slice 16 chains; block 80 chains, all flushed, none exempt | `scripts/scan_shift_sim.py` |
| static drop, each SRAM at 1.8 mW | <= 2.5% a rail over both levels (slice 1.0%, top 1.5%) | slice 0.63% (VDD), 0.57% (VSS); top 0.70% and 0.85%, both levels 1.33% and 1.42% (estimates, own check); sign-off reads the top at 3.66% and 3.45% at the middle of the slices' pin straps (tool) | sign-off ir, `scripts/top_ir.py` |
| power on the workload | | slice 36.8 mW, top with its slices 160.7 mW (estimates, SRAMs at 1.8 mW); release 1.1 39.6 and 173.4 mW; by group in `runs/power_groups_drain_last_build.rst` | sign-off power |
| trunk layers | M5-M6 slice, M6-M7 top | slice 0.000 um off its layers beyond 1 um of a pin; top 0.000 um off M6-M7 for both clocks | `scripts/route_rules.py` |
| reserved tracks | no shape of the level on them | clean at both levels (449 M6 tracks, 1,629 M7 tracks) | `scripts/route_rules.py` |
| placement kept by routing | no instance of the tree step added, removed, moved, resized or swapped | PLACEMENT KEPT at both levels from the tree step to the final database, with the global route's repair (slice 37 cells added and 1 resized, top 496 added, 4 removed and 29 resized) and the top's hold repair (32 cells) reported apart | `scripts/compare_placement.py` |
| DRC, LVS | clean | 0 markers beyond the kit's stock ones, LVS clean, router and sign-off routing 0 violations, at both levels | sign-off |
| hand-off views | built and read back | both levels, 51 checks passed, none failed | `scripts/check_views.sh` |
| sign-off | SIGNOFF PASS at every level | slice PASS (29 checks, the lock among them); top SIGNOFF OPEN, 30 checks passed, only `ir` open on its tool row (own check passes) | sign-off |

The cell estimates are missed because the nineteen FP32 arithmetic units of a
slice hold 32,897 of its standard cells after synthesis. `COALESCE_DEPTH` is set
to 6, the depth in the accepted range nearest the estimate and the smallest that
the pipeline allows; depth 8 gave 42,073 cells. Hold repair uses the kit's hold
cells and, in the slice, a margin backed by the measured gap to sign-off, and the
slice's chains are stitched again after the clock tree (`runs/hold_buffers.rst`).
The routed top is repaired for hold once more on its own extraction
(`runs/gsb_top_eco.rst`). Hold cells in this build: slice 1,028 (995 from the tree step, 33 from the global route's repair; 1,068 in release 1.1), top 2,068 (1,680, 356 and 32 from the hold repair on the routed top; 4,358 in release 1.1).

## Status

Open, in `signoff/pending` with its figure and cause:

- Top static drop: sign-off puts each slice's whole current on one node in the
  middle of each of its M5 pin straps and reads 3.66% (VDD) and 3.45% (VSS)
  there (1.6d, sign-off runs of 75bee91 and 4c06316). The row's reason starts with 'tool:', and
  `scripts/top_ir.py` stands in: with each slice's current spread over the
  1,104 (VDD) and 1,128 (VSS) via stacks that land on its pins, on sign-off's
  grid, resistances, sources and powers, the top reads at most 0.85% and both
  levels 1.42% (estimates). While the row is open, sign-off cannot give the top
  SIGNOFF PASS.
- The trunks are routed without the tree's double-spacing rule (`doc/plan.rst`);
  putting it back is open work.
- The cell estimates, which the locked cell limits (twice the estimates) do not show.

The flat skew at SS is 79.7 ps, within its limit; its latest sink is
`u_offset/drain_mem` at the top, behind a second clock gate that synthesis made
(`runs/leaf_tree_build.rst`).

`make -j2 signoff` exits 0 when every project script passes and each level's
sign-off exits 0 (SIGNOFF OPEN does). At 4c06316 it exited 0.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang` built in), Verilator, Icarus Verilog, KLayout, Python 3 and the
Debian package `rumur` for the bank-pipeline model. `.ci/run` installs what the
machine lacks.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: every testbench run (`tb/run.sh`), sign-off's lock, design, bench, coverage and mutant checks at both levels, the slice through placement, the early sign-off run at both levels, and the floorplan and scan check |
| `make bench` | the fifteen testbench runs (`tb/run.sh`); sign-off's bench takes at most twelve runs and runs all but `test=reset_idle` and the two with `+sync_late` |
| `make model` | the bank-pipeline Murphi model and its faulty variants (outside CI) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make place` | both levels through detailed placement |
| `make -j2 signoff` | every level to GDS, the hand-off views, each level's sign-off (the slice's while the top is built) and the project's own checks |
| `make views` | the hand-off views under `build/views`: GDS (the top's with the slices' layout), LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode |
| `make check-views` | reads every view back and compares each LEF with its database (`scripts/check_views.sh`) |
| `make compare-placement` | compares each level's tree-step database with its final one (`scripts/compare_placement.py`): instances, masters, places, orientations and supply wiring, with fillers, the global route's repair and the top's hold repair reported apart |
| `make power-groups` | sign-off's instance power of both levels by group (`scripts/power_groups.py`), written to `runs/power_groups.rst`; `make signoff` writes it under `build/signoff` |
| `make integration-tables` | the generated tables of `doc/integration.rst` |
| `make picture` | the layout pictures in `doc/images` |

Each flow stage reruns when the content of what it reads changes
(`scripts/stage_sum.sh`), so a change to one level's tree step reruns that
level from its tree step. `build/` holds every result and is not committed.
