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

![Block of release 1.3 with its spare cell clusters marked](doc/pictures/ste_trk_spare.png)

The picture shows the routed block of release 1.3 with its 31 spare cell
clusters marked in the always-on spine between the two rows of tiles, the
beam pipeline's strips at the west and east edges among them. The routed
tile with its 28 clusters is in
[doc/pictures/ste_tile_spare.png](doc/pictures/ste_tile_spare.png), and the
metal-only change in
[doc/pictures/ste_trk_metal_patch.png](doc/pictures/ste_trk_metal_patch.png).

## Release 1.3

Release 1.1 (tag `v1.1`) is release 1.0 with change 1, an ECO of the routed
top that writes a node reaching the volume edge as lost (specification,
section 13). Release 1.2 (tag `v1.2`) adds change 2, a clock gate on each of
the tile's SRAMs (section 14). Release 1.3 is release 1.2 with change 3
(section 15), in two steps.

First the routed tile and block receive spare cells in their free sites,
1% of their standard cells in clusters of ten (two inverters, a buffer, two
NAND2, a NOR2, an AOI21, an AOI22, an OAI21 and an XOR2, with their own tie
cells, all RVT): 280 spares in 28 clusters in the tile (level
`ste_tile_spare`) and 310 in 31 clusters at the top (level `ste_trk_spare`).
No placed cell moves or changes size, every spare input is tied and every
output open. Every register of the tile lies within 16.5 um of a free spare
(bound 29 um) and every register of the top within 33.6 um (bound 46 um).
These base layers are the ones a chip tapes out.

Then one function change is made with metal and via layers alone on the
spare block (level `ste_trk_metal`): read_error and write_error (top segment
bits 168 and 169) are cleared by an accepted seed load and by a core reset,
and no longer by an accepted start, so that they hold every error since the
seeds were loaded (interface, sections 6.4, 8.4 and 8.5). The change uses
four spares next to the dispatcher (two OAI21 and two inverters) and ties the
two gates that lost their function; no cell is added, removed, resized or
moved. What a chip sees is that clear rule and nothing else: ports, pins,
abstracts, clamps, power sequence, AXI transactions, result entries and
cycle counts are release 1.2's. Releases 1.0 to 1.2 still rebuild, and the
closing run rebuilt them byte for byte. Release 1.3 is tagged `v1.3`.

The design is **not signed off**. Every figure below comes from one run of
`RECORD=1 make signoff` from a clean clone of commit 3045b99 with an empty
build folder ([runs/signoff.rst](runs/signoff.rst), section 9), which had run for 266 minutes when this release was made, with 108 of its 111 steps passed, 1 failed and 2 not finished (signoff_spare_block_drc_seed1 still running, and the steps that wait for them). Every level that ended reads SIGNOFF OPEN:
the M4 spacing markers (rule M4.S.2) lie at the kit SRAMs' own pins, where
the kit's SRAM LEFs draw the gap, which the command's deck does not allow for
(`signoff/pending`, with `tool:`), and the block levels are open with them and on their level
checks, since a tile's report is OPEN. `ste_trk_lp` is also open on
`frozen`, since sign-off refuses a frozen start that equals the final layout
(`tool:`; `make frozen-ste_trk_lp` stands in). Both `tool:` rows were tried
again with sign-off 1.6d and still stand.

| Level | Verdict | Open |
|---|---|---|
| `ste_tile` (1.0 tile) | SIGNOFF OPEN, 26 passed | drc (M4.S.2) |
| `ste_trk` (1.0 top) | SIGNOFF OPEN, 26 passed | drc, levels |
| `ste_trk_eco` (1.1) | SIGNOFF OPEN, 27 passed | drc, levels |
| `ste_tile_lp` (1.2 tile) | SIGNOFF OPEN, 27 passed | drc (M4.S.2) |
| `ste_trk_lp` (1.2 block) | SIGNOFF OPEN, 26 passed | frozen (`tool:`), drc, levels |
| `ste_tile_spare` (1.3 tile) | SIGNOFF OPEN, 27 passed | drc (M4.S.2) |
| `ste_trk_spare` (1.3 base layers) | SIGNOFF OPEN, 27 passed | drc, levels |
| `ste_trk_metal` (1.3 block) | SIGNOFF OPEN, 27 passed | drc, levels |

## Targets and results

The next table gives the targets against release 1.2 and release 1.3, each
from its closing run.

| Target | Specification | Release 1.2 (`ste_trk_lp`, tile `ste_tile_lp`) | Release 1.3 (`ste_trk_metal`, tile `ste_tile_spare`) |
|---|---|---|---|
| Cycles per node, load included | at most 6,500 | 6,342; tile bench 6,356 | 6,342; tile bench 6,356 |
| Windows | tile 5,608 ns, block 2,296 ns at most | 5,608 ns, 2,296 ns | 5,608 ns, 2,296 ns |
| Error flags held from one seed load to the next | interface 6.4 | no (cleared at a start) | yes; the errors run fails on release 1.2's RTL |
| Power, workload window | block at most 602 mW | 482.4 mW (tile 54.99 mW), estimate | 482.4 mW (tile 54.99 mW), estimate |
| Tile power less macro estimates | at most 36.9 mW | 21.99 mW | 21.99 mW (`power_less_estimates_mw`, locked from 1.3) |
| Setup at SS, every mode | met at 1.0 GHz | +87.4 ps (tile +60.0 ps) | +87.5 ps (tile +59.9 ps) |
| Hold at FF, every mode | met | +6.6 ps (tile +6.0 ps) | +6.6 ps (tile +6.0 ps) |
| Flat timing, 8 tiles, SS and FF | met | +29.3 ps, +6.5 ps (flow's wires) | +70.6 ps, +5.8 ps (sign-off's wires; 1.2's block reads the same) |
| Cells added, removed, resized, moved | 0 at `ste_trk_metal`; moved and resized 0 at the spare levels | | 0, 0, 0, 0 (spare levels: 336 and 372 spare and tie cells added, 0 moved or resized) |
| Spare cells | about 1% | none | tile 280 in 28 clusters, block 310 in 31 |
| Spare reach | tile 29 um, block 46 um | | 16.5 um, 33.6 um; self-tests fail without a cluster and with a cut tie |
| Static IR drop, per rail | at most 1.9% (tile 0.5%) | VDD 1.604%, VDD_TRK 0.969%, VSS 1.478% (tile 0.429%) | VDD 1.604%, VDD_TRK 0.969%, VSS 1.478% (tile 0.430%) |
| Mutants, all and control | 85% and 70% | 28 of 30, 19 of 20 (tile 27, 17) | 28 of 30, 19 of 20 (tile 27, 17) |
| Scan chains | at most 800 flops | 104 (tile 12, up to 573) | 104 (tile 12, up to 573) |
| Clamps, power intent, four-state resets | pass | pass | pass, on the final netlists |
| DRC beyond the kit SRAM gaps | none | none (block 772; tile 24) | none (block 772, seed 922; tile 24, seed 16) |
| Tile views against release 1.0's tile | FF: inputs no later, outputs no earlier; SS within 10 ps; clock pins within 1 fF | fails: FF +12.50 / -2.97 ps, SS +28.40 ps | fails as in 1.2 (the spare tile keeps the low-power tile's tree) |
| Die and tile outline | frozen | 684.72 x 422.01 um, tile 159.84 um | kept |
| CI | about 20 minutes | 10 min 15 s (clean clone of 79b4baa) | passed, 38 steps, 33 min 31 s at lowest priority beside `make signoff` (clean clone of 3045b99); not timed alone |

## Open items

- **M4.S.2 at the kit SRAM pins** (every level, pending with `tool:`, tried
  again with sign-off 1.6d). The kit's SRAM LEFs draw signal pins 24 nm from
  a supply bar of the same macro, against 40 nm. No wire, via, strap or fill
  of this design lies in a gap, and `make drc-pins-LEVEL` stands in and
  passes on every run and seeded run
  ([runs/drc_sram_pins.rst](runs/drc_sram_pins.rst)).
- **Frozen check of `ste_trk_lp`** (pending with `tool:`, tried again):
  sign-off refuses a start equal to the final layout; `make
  frozen-ste_trk_lp` stands in and passes.
- **Tile views against release 1.0's** (`make view-check-ste_tile_lp`,
  pending under its own key): 1,037 faults, input-port registers clocked up
  to +12.50 ps later at FF and +28.40 ps at SS, nine output-port registers up
  to 2.97 ps earlier at FF, `clk_ring` pin capacitance up to 1.008 fF higher.
  The spare tile keeps that tree. The block reads +6.6 ps of hold with these
  views.
- **The power saving of change 2 rests on the kit's SRAM model** and is an
  estimate; the tile's own logic and clock power did not fall, and 201 more
  hold cells stand (design review, C8 and C10).
- **Spares**: no fix has been built from the tile's spares; the reach is a
  Manhattan distance between cell centres and ignores detours round the SRAMs
  and fences; at the top only 5 of 31 clusters follow register density, and
  some covering clusters serve 2 to 12 registers. The spares replace decap
  and filler, and the decap lost was not measured.
- **Metal-only mapping**: the patch finder rests on random simulation
  (131,072 patterns; 16,384 found nothing, design review S7), and sign-off's
  equivalence check is the proof. Spares are chosen by distance, not by
  timing, and the mapping's path for gates of more than four inputs has no
  committed test.
- **Bench**: sign-off takes at most twelve runs a bench, so change 3's checks
  run inside the errors run; the three surviving mutants of the block bench
  (all in the tile) stand as in release 1.2.
- **Flat timing** now reads sign-off's extraction of each level (the 58 ps
  gap of release 1.2 on `writer_entry[48]` came from the final stages' own
  extraction, [runs/flat_timing.rst](runs/flat_timing.rst)); the layout
  stages, the changed-path reports and the timing views still use the
  stages' extraction, about 10% heavier, and that error was not measured.
- **The spare block's seeded DRC run** (`signoff run signoff/ste_trk_spare.toml
  --only drc --seed 1`), the last step of the closing run, was still running
  when this release was made: a block-level DRC run takes about 76 minutes
  beside another, and the run had no room left for it. The metal-only
  level, which keeps every cell and the M2 to M7 wiring of the spare block
  but 32 nets, read 922 M4.S.2 markers with the same seed, all in kit SRAM
  pin gaps, and the spare block's own sample read 772.
- **CI** was timed only beside the closing `make signoff`, at the lowest
  priority (33 min 31 s, all 38 steps passed), not alone; the aim is about
  20 minutes.
- **Earlier open items** that stand: review case E5 (the fully dispatched
  16-node volume), the tile equivalence proof of change 2 (the lockstep run
  stands for it), top cell growth (1.73 times), workload windows below the
  peak workload, thin hold (+6.6 ps at the block, +5.8 to +6.0 ps in the
  tiles), and the core reset's asynchronous assertion as a crossing of
  scheme other, which sign-off does not verify.

## Use

The test command is

    make ci

It runs the reference model's self-test, builds the patched trees of the
three changes, and checks the sources of the 1.0 GHz levels of releases 1.0
to 1.3 against their recorded checksums. Then three lanes run side by side
at 7, 6 and 2 threads (15 in all). The first runs the lock, design, bench,
mutant and coverage checks of the 1.1 GHz grade, `ste_tile_1100` and then
`ste_trk_1100`. The second runs the grade tile's flow through placement with
equivalence and the floorplan and scan check, its views and the grade
block's synthesis, then the views and syntheses that the other levels' early
runs read. The early sign-off of every level runs as its input is written,
on a tile's placed DEF or a block's synthesized netlist; a step whose input
failed is not run and fails. The new lanes have not been timed alone yet.

The 1.0 GHz levels keep their early runs in CI, but their flows and their
lock, design, bench, mutant and coverage runs are not repeated there.
Instead, `scripts/frozen_sources.py --check` compares the files those runs
read (RTL, benches, vectors, the patches of changes 1 to 3, constraints and
the sign-off configurations with their includes) with the checksums recorded
in `signoff/frozen_sources.txt`. It fails on any change, so a change to those
files needs the full runs of `make signoff-earlier` or `make signoff` and a
new list written with `--write`.

`make signoff` takes every level of every release to GDS and its
hand-off views, compares the final DEF and netlist of each 1.0 GHz level with
`signoff/level_checksums.txt` (`make checksums-compare`), and runs the whole
sign-off and the project's own checks of the levels that a chip takes today:
`ste_tile_spare`, `ste_trk_metal`, `ste_tile_1100` and `ste_trk_1100`. The
own checks are scan shift, four-state resets, clamps, power intent, flat
timing on sign-off's extracted wires, the views against flat timing, level
reports with the spares counted apart, spare reach with its self-test, the
SLVT share and the SRAM pin markers. `make signoff-earlier` runs the whole
sign-off and own checks of the six earlier levels, and `make signoff-seeds`
the seeded DRC runs with their pin marker checks. Synthesis, layout stages
and views run at 6 threads whatever `THREADS` says, so that every level
rebuilds byte for byte. The steps run side by side within 15 threads, with at
most two block-level sign-off or DRC runs at once, and a step whose input
failed is not run and counts as failed (`scripts/signoff_steps.py`, whose
`--list` prints the steps and a plan from their estimates). They run outside
CI, and `RECORD=1` records the runs' figures. `make handoff-LEVEL` builds the views of one level:

| View | Files in `build/LEVEL/views/` | Make target |
|---|---|---|
| GDS | `TOP.gds` | `gds-LEVEL` |
| LEF | `TOP.lef` | `views-LEVEL` |
| Liberty | `TOP_slow.lib`, `TOP_typical.lib`, `TOP_fast.lib` | `views-LEVEL` |
| Netlist | `TOP.v` | `handoff-LEVEL` |
| SPEF | `TOP_slow.spef`, `TOP_typical.spef`, `TOP_fast.spef` | `handoff-LEVEL` |
| SDC | `TOP_func.sdc`, `TOP_shift.sdc`, `TOP_trk_off.sdc` (not the tiles) | `handoff-LEVEL` |
| UPF | `TOP.upf` | `handoff-LEVEL` |

TOP is the block that a level stands for: `ste_tile` for the tile levels and
`ste_trk` for the block levels. Release 1.3's hand-off is `make
handoff-ste_tile_spare handoff-ste_trk_metal`; `handoff-ste_trk_spare` gives
the base layers alone.

The build folder `build/` may be a link to a cache folder. The equivalence
steps resolve it themselves (`tools/README.rst`).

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
| `eco/` | patches of change 1 to the RTL, model, vectors and testbench, of change 2 to the tile's RTL (`eco/lp/`), and of change 3 to the dispatcher, model and block testbench (`eco/metal/`) |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run tables, run records and sign-off runs |
