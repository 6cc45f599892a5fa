# ifakara-ste tracking domain

The tracking domain `ste_trk` of the ifakara-ste 4D echocardiography processor
follows up to 1,024 myocardial mesh nodes from volume to volume by speckle
tracking. Eight hardened tracking tiles (`ste_tile`) on the switched rail
VDD_TRK each match one node's 16 x 16 x 8 kernel against its 32 x 32 x 16
search region with a 64-lane sum-of-absolute-differences array, search a
coarse 7 x 7 x 3 grid and a 3 x 3 x 3 refinement, and fit each axis to 1/32
voxel. The always-on top holds the dispatcher, the position tables, a 256-bit
AXI4 manager, the register ring, the power sequencer, the tile clamps and the
two-stage beam-bus pipeline. The block is built in ASAP7 for 1.0 GHz.

![Routed top after change 1](doc/pictures/ste_trk_eco.png)

The picture shows the routed top of release 1.1: eight tiles in two rows of
four, the south row mirrored, with the spine between them, the AXI wires
coming down over tiles 1 and 2 and the position tables at the channels.

## Release 1.1

Release 1.1 is release 1.0 with change 1, made as an ECO of the routed top
(specification, section 13). A node whose new position reaches the volume
edge on any axis is written with lost set and is not dispatched again, and a
node is offered to a tile no earlier than 576 cycles after the previous node
was taken, in the whole volume. The tile, every port, the views' pins, the
power sequence and the clamps are those of release 1.0. The RTL, constraints
and layout scripts of release 1.0 stay as they were, so make still rebuilds
release 1.0 (level `ste_trk`); the change is a set of patches in `eco/`, and
the ECO level `ste_trk_eco` is a script on the routed top that copies 167
gates of the patched synthesis beside their registers, removes 168 cells
that lost their function and moves no placed cell. Its hand-off views are
those of release 1.1. Release 1.1 is tagged `v1.1`; release 1.0 stays tagged
`v1.0`.

The design is **not signed off**. Every figure below comes from one run of
`make signoff` (`RECORD=1 THREADS=8 ECO_DRC_SEEDS=""`) from a clean clone of
commit b74bbe2 with an empty build folder ([runs/signoff.rst](runs/signoff.rst),
section 7), unless the row names another run. The tile and the ECO level read
SIGNOFF OPEN, on the M4 spacing markers (rule M4.S.2) at the kit SRAMs' own
pins alone (`signoff/pending`, with `tool:`), and the ECO level's level check
is open with the tile's. The frozen top read SIGNOFF FAIL on one pending row
with nothing under it, written for a hold miss seen on a working build only;
the row was removed after the run (commit 9402250), and `--only slack` on the
same build then passed. The commits after b74bbe2 change documents, the
pending file and one comment. Figures on SRAM paths, power and IR drop are
estimates, since the kit's SRAM views are typical only.

## Targets and results

| Target | Specification | Frozen top `ste_trk` (1.0) | ECO level `ste_trk_eco` (1.1) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | FAIL on a stale pending row, else OPEN on M4.S.2 | OPEN on M4.S.2 and levels |
| Tile verdict | SIGNOFF PASS | OPEN on M4.S.2 at the kit SRAM pins | same tile |
| Cycles per node, load included | at most 6,500 | 6,346 (top bench) | 6,342; lost_runs 6,414 |
| Load spacing after lost runs | 576 cycles (change 1) | 492 in lost_runs, fails (ECO bench on 1.0 RTL) | 578 |
| Setup at SS, every mode | met at 1.0 GHz | +91.4 ps (tile +61.3 ps) | +87.4 ps |
| Hold at FF, every mode | met | +6.6 ps (tile +5.8 ps) | +6.6 ps |
| Flat timing, 8 tiles, SS and FF | met | +47.9 ps, +6.5 ps | +29.3 ps, +6.5 ps |
| Views against flat timing | | -3.5 ps (tile -0.4 ps) | -3.5 ps |
| Clock skew | | 27.0 ps (tile 20.5 ps) | 27.0 ps |
| Power, workload window | | 634.9 mW (tile 74.0 mW), estimate | 634.9 mW, estimate |
| Static IR drop | at most 1.9% (tile 0.5%) | 1.604% VDD (tile 0.455%) | 1.604% VDD |
| Cells at synthesis | about 222,000 in all | 17,607 (tile 22,374) | 17,541 |
| ECO: cells added, removed, moved, resized | goals 335, 175, 0, 0 | | 292, 168, 0, 0 |
| ECO: nets rerouted | goal 1,600 | | 1,420 |
| ECO: frozen pins, order, outline, placement, tree | kept | | kept |
| Equivalence with the RTL | proved | proved (placed top, tile) | proved by sign-off against the patched RTL |
| Mutants, all and control | 85% and 70% | 26 of 30, 19 of 20 (tile 26, 17 of 20) | 27 of 30, 19 of 20 |
| Scan chains | at most 800 flops | 104, up to 636 | 104, up to 636, 5,060 flops |
| Clamps, power intent, four-state resets | pass | pass | pass, on the final netlist |
| DRC beyond the kit SRAM gaps | none | none (772 markers in gaps) | none in 5 samples (772, 922, 996, and 914, 964 on a working build) |
| Die and tile outline | frozen | 684.72 x 422.01 um, tile 159.84 um | kept |
| CI | about 20 minutes | 18 passed, 30 min 49 s at 8 threads (clean clone of b74bbe2), over the aim | |

## Open items

- **M4.S.2 at the kit SRAM pins** (every level, pending with `tool:`;
  sign-off 1.6d still marks them). The kit's SRAM LEFs draw signal pins 24 nm
  from a supply bar of the same macro, against 40 nm. No wire, via, strap or
  fill of this design lies in a gap, and `make drc-pins-LEVEL` stands in and
  passes ([runs/drc_sram_pins.rst](runs/drc_sram_pins.rst)).
- **CI time**: 30 min 49 s in a clean clone, over the aim of 20 minutes,
  since the ECO level's lock, design, bench, mutant and coverage run came in.
- **Frozen top's verdict in the closing run**: FAIL on the stale pending row
  alone; not rerun as a whole run.
- **Seeded DRC of the ECO level**: seeds 1 and 2 ran on the release layout
  and on a working build; seeds 3 and 4 were stopped after about 100 of 594
  windows for lack of time and give no result
  ([runs/ste_trk_eco.rst](runs/ste_trk_eco.rst), section 5).
- **Changed paths**: the copied cone of `writer_entry[48]` is the block's
  worst register path in flat timing, +29.3 ps at SS against +47.9 ps in
  release 1.0; it meets timing.
- **Review case E5**: the fully dispatched 16-node volume against the volume
  bound was not added to the bench; the late-offer check on the first eight
  loads stands in part for it (`doc/design_review.rst`).
- **E1, a weakness of release 1.0 that 1.1 removes**: a run of lost seeds
  let two tiles take nodes a few cycles apart, so the second load waited
  behind the first; lost_runs fails on the 1.0 RTL with loads 492 cycles
  apart and node_cycles 6,506.
- **Patch by simulation**: the patch script finds changed points by random
  simulation and takes routed nets only where proved over a support of at
  most 16 leaves; a change seen in no pattern would be found only by
  sign-off's equivalence, which passes.
- **Top cell growth**: 30,479 placed cells against 17,607 at synthesis
  (1.73 times, aim 1.5) ([runs/ste_trk_growth.rst](runs/ste_trk_growth.rst)).
- **Workload windows below the peak workload**: the drop figures stay
  estimates of the peak (specification, section 8.3).
- **Verification**: surviving mutants change nothing at the ports; the four
  of the ECO bench are listed in the ECO record, the eleven of 1.0 in
  [runs/verification_closure.rst](runs/verification_closure.rst). The bench
  sees the loads' first read requests, not the offers, so a spacing one or
  two cycles short of 576 would pass. The four-state netlist runs leave the
  104 scan outputs out.
- **Thin hold**: +6.6 ps at FF at the top, +5.8 ps at the tile.
- The core reset's asynchronous assertion is a crossing of scheme other,
  which the sign-off command does not verify.

## Use

The test command is

    make ci

It runs the reference model's self-test, the lock, design, bench, mutant and
coverage checks of both levels, the patched tree of the ECO level
`ste_trk_eco` with the lock, design, bench, mutant and coverage checks of
its configuration, the tile flow through global placement with its equivalence
and floorplan checks, the four-state reset checks, the tile's
scan shift, the tile's views, the top's synthesis and floorplan, and the early
sign-off of every level (the ECO level on its synthesized netlist). In a clean clone of commit b74bbe2 with an empty HOME, at the 8 threads that
it pins, it took 30 minutes 49 seconds (18 passed, 0 failed), its first minutes
beside the end of two seeded DRC runs; the ECO level's function run is the
added time, over the aim of about 20 minutes.

`make signoff` takes the tile, the frozen top and the ECO level `ste_trk_eco`
to GDS and their hand-off views, runs the whole sign-off of each level, four
more DRC runs of the ECO level with other seeds (about 40 minutes each at 8
threads; `ECO_DRC_SEEDS=""` leaves them out, as the closing run did), and the project's own checks
(scan shift, four-state resets, clamps, power intent, flat timing, the views
against flat timing, level reports, bank read rates and the SRAM pin markers).
The checks read each level's final netlist, except for the bank read rates,
which come from the RTL's workload run, and the four-state reset check, which
runs on the RTL (the patched RTL at the ECO level) and once more on the final
netlists of the top and the ECO level, with the routed tile in every copy. It runs outside CI, and `RECORD=1` records the runs' figures. `make
handoff-ste_tile handoff-ste_trk handoff-ste_trk_eco` builds the views alone:

| View | Files in `build/LEVEL/views/` | Make target |
|---|---|---|
| GDS | `LEVEL.gds` | `gds-LEVEL` |
| LEF | `LEVEL.lef` | `views-LEVEL` |
| Liberty | `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` | `views-LEVEL` |
| Netlist | `LEVEL.v` | `route-LEVEL` |
| SPEF | `LEVEL_slow.spef`, `LEVEL_typical.spef`, `LEVEL_fast.spef` | `route-LEVEL` |
| SDC | `LEVEL_func.sdc`, `LEVEL_shift.sdc`, `LEVEL_trk_off.sdc` (not the tile) | `handoff-LEVEL` |
| UPF | `LEVEL.upf` | `handoff-LEVEL` |

The ECO level's files in `build/ste_trk_eco/views/` carry the name of the
block that they stand for, `ste_trk`, like its LEF and Liberty views.

The build folder `build/` may be a link to a cache folder. The equivalence
steps resolve it themselves (`tools/README.rst`), and `make
equivalence-ste_trk_eco` proves the ECO level's final netlist equal to the
patched RTL while working; the sign-off run's own equivalence is the one that
counts.

The project needs these tools:

- `signoff`, the project's sign-off command, configured in `signoff/`;
- synthesis, place and route, simulation and equivalence tools, named with
  their versions and the steps they run in `tools/README.rst`;
- OpenROAD and KLayout for pictures, checks and the GDS merge, Yosys, Python 3
  with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | RTL of the tile, the top, the wrappers and the macro models |
| `upf/` | power intent of the tile and of the block |
| `model/`, `tests/cases/` | reference model, vector generator and generated vectors |
| `tb/` | testbenches of both levels and of the project's own checks |
| `constraints/` | constraints of both levels by mode |
| `flow/` | layout scripts by level and stage, hand-off views, make settings |
| `tools/` | everything that names a tool |
| `scripts/` | the project's own checks and reports |
| `eco/` | patches of change 1 to the RTL, model, vectors and testbench |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run tables, run records and sign-off runs |
