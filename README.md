# ifakara-ste tracking domain

The tracking domain `ste_trk` of the ifakara-ste 4D echocardiography processor
follows up to 1,024 myocardial mesh nodes from volume to volume by speckle
tracking. Eight hardened tracking tiles (`ste_tile`) on the switched rail
VDD_TRK each match one node's 16 x 16 x 8 kernel against its 32 x 32 x 16
search region with a 64-lane sum-of-absolute-differences array, and fit each
axis to 1/32 voxel. The always-on top holds the dispatcher, the position
tables, a 256-bit AXI4 manager, the register ring, the power sequencer, the
tile clamps and the beam-bus pipeline. The block is built in ASAP7 in two
speed grades with the statement's memories, 1.0 GHz and 1.1 GHz, which a
chip takes in the same place (integration notes, section 14), and as a
derivative on the kit's 64x256 SRAM, which takes a slot of its own
(integration notes, section 15).

![Routed block of the derivative on the 64x256 SRAM](doc/pictures/ste_trk_w256.png)

The picture shows the routed derivative block (`ste_trk_w256`): eight tiles
in two rows, and the spine between them with two pairs of position tables on
each of two channels and the spare cell clusters marked.

## Releases

| Release | Tag | Change | Levels |
|---|---|---|---|
| 1.0 | `v1.0` | first release, 1.0 GHz | `ste_tile`, `ste_trk` |
| 1.1 | `v1.1` | change 1: a node that reaches the volume edge is written as lost (ECO of the routed top) | `ste_trk_eco` |
| 1.2 | `v1.2` | change 2: clock gates on the tile's SRAMs | `ste_tile_lp`, `ste_trk_lp` |
| 1.3 | `v1.3` | change 3: spare cells, and a metal-only change of the error flags' clear rule | `ste_tile_spare`, `ste_trk_spare`, `ste_trk_metal` |
| 1.4 | `v1.4` | change 4: a 1.1 GHz grade of release 1.3's function, pin-compatible with it | `ste_tile_1100`, `ste_trk_1100` |
| 1.5 | `v1.5` | change 5: a derivative of release 1.3's function in which every SRAM is a fakeram7_64x256; at every block that a chip takes, power requests accepted while VDD_TRK stays on (metal-only at the 1.0 GHz block) and bumps on one 50 um lattice | `ste_tile_w256`, `ste_trk_w256`, and new layouts of `ste_trk_metal` and `ste_trk_1100` |

A chip takes the 1.0 GHz grade as `ste_tile_spare` with `ste_trk_metal`, or
the 1.1 GHz grade as `ste_tile_1100` with `ste_trk_1100` (specification,
section 16), or the derivative as `ste_tile_w256` with `ste_trk_w256`
(specification, section 17).

The derivative departs from the statement of work in its memories alone: 88
macros, all fakeram7_64x256, in place of 84 (eight 256x64 banks and two
64x256 kernel macros a tile, four 256x128 position tables), and 4,217 more
cells a tile at synthesis for the banks' holding registers and lane
multiplexers. Every level of releases 1.0 to 1.4 stays open on rule M4.S.2
at the signal pins of the kit's fakeram_256x64 and fakeram_256x128, which
fakeram7_64x256 does not draw. The levels with the statement's memories
(releases 1.3 and 1.4) stay the design of record; the derivative is offered
beside them, on a new outline of 857.52 x 508.41 um.

## Targets and results

The next table gives the specification's targets against the closing run of
release 1.5 (`RECORD=1 make signoff` from a clean clone of commit 78b3d4b,
[runs/signoff.rst](runs/signoff.rst), section 12), except where a cell names
another run. The derivative block's layout changed after that run, to mend
two slack misses that it read. Its column comes from the whole sign-off run on the mended layout
(working build, commit e4cdedf), which read SIGNOFF FAIL on the record check
alone (its setup slack, +17.7 ps, differs from the -5.4 ps that the closing
run recorded in `runs/signoff.csv`) with the port wire slew open, and every
other check passed; the workload-window drop is the closing run's. The drops at the peak workload come from
the peak configurations (`signoff/peak/`, power and ir checks alone) on
layouts equal to the closing run's ([runs/power_ir.rst](runs/power_ir.rst),
section 4).

| Target | Specification | 1.0 GHz (`ste_trk_metal`, tile `ste_tile_spare`) | 1.1 GHz (`ste_trk_1100`, tile `ste_tile_1100`) | Derivative (`ste_trk_w256`, tile `ste_tile_w256`) |
|---|---|---|---|---|
| Setup at SS, every mode | met at the grade's period | +87.4 ps (tile +59.9 ps) | +56.8 ps (tile +63.6 ps) | +17.7 ps at e4cdedf (closing run at 78b3d4b: -5.4 ps) (tile +93.3 ps) |
| Hold at FF, every mode | met | +6.6 ps (tile +6.0 ps) | +5.4 ps (tile +5.4 ps) | +1.1 ps at e4cdedf (closing run: -0.4 ps at SS) (tile +9.4 ps) |
| Slew at port buffers | at most 320 ps | met | met | **9 AXI read data inputs over, worst 430 ps** (tile met) |
| Cycles per node, load included | at most 6,500 | 6,342 (tile bench 6,356) | 6,342 (tile bench 6,356) | 6,342 (tile bench 6,356) (tile bench 6,356) |
| Power, workload window | block 602 mW; derivative tile 69.9 mW | 482.4 mW (tile 55.0 mW) | 531.1 mW (tile 60.6 mW) | 584.0 mW (tile 67.4 mW) |
| Static IR drop at the workload window, per rail | at most 1.9% (tile 0.5%) | VDD 1.518%, VDD_TRK 1.370%, VSS 1.575% (tile 0.430%) | VDD 1.666%, VDD_TRK 1.509%, VSS 1.725% (tile 0.183%) | VDD 1.400%, VDD_TRK 1.158%, VSS 1.316% at 78b3d4b (tile 0.208%) |
| Static IR drop at the peak workload, per rail | at most 1.9% (tile 0.5%) | VDD 1.584%, VDD_TRK 1.818%, VSS 1.686% (tile 0.434%) | VDD 1.738%, **VDD_TRK 2.006%**, VSS 1.861% (tile 0.236%) | VDD 1.521%, VDD_TRK 1.479%, VSS 1.682% (tile 0.268%) |
| Power requests with VDD_TRK kept on | power-up completes | `make power-kept-on` passes (metal tree) | same RTL | `make power-kept-on` passes (derivative tree) |
| Bumps | one 50 um lattice | 112 bumps, checked in the grid stage | the 1.0 GHz bumps | 160 bumps, checked in the grid stage |
| Mutants, all and control | 85% and 70% | 93.3%, 95% (tile 90%, 85%) | 93.3%, 95% (tile 90%, 85%) | 90%, 95% (tile 90%, 90%) |
| DRC beyond the kit SRAM pin gaps | none | none (block 772, tile 24 in pin gaps) | none (block 772, tile 18 in pin gaps) | none, and no pin gap marker (tile none) |
| Outline | 1.6 to 1.9 : 1; derivative tile 42,000 um2, block 443,400 um2 | 684.72 x 422.01 um | the 1.0 GHz outline | 857.52 x 508.41 um (1.69 : 1), tile 203.04 um square |

The peak workload is the one that the limit names: in a tile, four cycles of
coarse search in which all eight banks read at every edge; at a block, the
last tile's first load, with a read beat at every edge and the beam bus bits
changing at 50%, and every tile at its own peak power.

## Sign-off

`make signoff` builds every level of every release to GDS and hand-off
views, compares the final DEF and netlist of each level that stays as it
was with `signoff/level_checksums.txt`, and runs the whole sign-off, the
peak configurations and the project's own checks of the three pairs that a
chip takes: `ste_tile_spare` with `ste_trk_metal` and `ste_tile_1100` with
`ste_trk_1100` (the statement's memories), and `ste_tile_w256` with
`ste_trk_w256` (the derivative). The six earlier levels keep their whole
sign-off in `make signoff-earlier`. Seeded DRC runs of the grade's and the
derivative's levels are in `make signoff-seeds`.

The design is **not signed off**, and release 1.5 is not tagged. In the closing run at 78b3d4b the 1.0 GHz pair reads SIGNOFF OPEN on its `tool:` rows alone (M4.S.2 at the kit SRAMs' own pin gaps, and the block's levels check, which reads the tile's OPEN), with every own check passed; the derivative tile reads **SIGNOFF PASS**; the 1.1 GHz pair reads SIGNOFF OPEN on the same `tool:` rows alone, with every own check passed but the reach checks, which failed on a recorded bound that the new layout's spare stage derives 2 um larger (mended at 050061d, both pass on the same layout); the derivative block read SIGNOFF FAIL on slack at SS, mended at e4cdedf. On the mended layout, in the working build, the derivative block's own checks passed (scan, four-state, clamps, power intent, flat timing, views, level report, reach, SLVT share), and its whole sign-off run passed every check but the record check (the recorded setup slack is the old layout's) and the listed slew.

## Open items

- Release 1.5 is not tagged: no `make signoff` run has given SIGNOFF PASS or OPEN on `tool:` rows alone at every level at one commit. In the closing run at 78b3d4b the derivative block failed on slack; its layout was mended at e4cdedf and signed off again only in the working build.
- `ste_trk_1100`: static drop on VDD_TRK at the peak workload, 2.006% against the block's 1.9% share, at tile 7 (17.7 um from a bump column); the rail's sum with the tile, 2.242%, is within the 2.4% allowed at the peak itself (pending row, [runs/power_ir.rst](runs/power_ir.rst), section 4).
- `ste_trk_w256`: slew at 9 AXI read data input buffers over 320 ps (worst 430 ps at `axi_rdata[51]`), on wires that cross a north tile, which no buffer may break; hold +1.1 ps is thin, and its record check reads the old layout's setup slack until the next `RECORD=1` run.
- M4.S.2 at the kit SRAM pins, every level with the statement's memories, and the `ste_trk_lp` frozen check (`tool:` rows): tried again with sign-off 1.6d in this release, with the same markers and the same refusal; see [runs/drc_sram_pins.rst](runs/drc_sram_pins.rst).
- The drops at the peak workload come from the peak configurations run with their power and ir checks alone, on layouts equal to the closing run's; `make signoff` runs them from commit e178bee on, after the closing run's commit.
- The kept-on bench's check that the clamps stay engaged until the tile reset has ended was not seen to fail (the status crossing hides an early release); the earlier block levels' benches passed with the new locked testbench, but their mutant and coverage runs were not repeated.
- The block testbench's jitter run failed at some random seeds in scratch runs (its slow third volume outlasts the 31 status reads); interface section 9.1, step 4, is exact only when no volume runs.
- CI at the final commit was not timed alone; it now runs the function checks of the 1.0 GHz and 1.1 GHz blocks too, and may take longer than its 20 minute aim. No seeded DRC run of the grade or the derivative.
- The derivative departs from the statement's memories (88 macros, 4,217 more cells a tile, against about 2,100 planned).
- Carried over: the low-power tile's view check (1,037 faults); change 2's power saving rests on the kit's SRAM model; spares have never been used by a fix of the tile; the metal-only patch finder rests on random simulation; three tile mutants that survive the block bench (written proofs in [runs/w256_bench.rst](runs/w256_bench.rst)); the change 2 tile equivalence proof; top cell growth; the core reset crossing of scheme other.

## Use

The test command is

    make ci

It checks the reference model, the patched trees and the recorded checksums
of the earlier levels' sources, then runs in three lanes within 15 threads:
the kept-on power request runs (`make power-kept-on`) and the bump lattice
check (`make bump-lattice-refusal`), the lock, design, bench, mutant and
coverage checks of the derivative's tile and block and of the 1.0 GHz and
1.1 GHz blocks, the derivative tile's flow through global placement with
equivalence and the floorplan and scan check, and the early sign-off of
every level. `make
signoff`, `make signoff-earlier` and `make signoff-seeds` run outside CI
(`scripts/signoff_steps.py --list` prints their steps), and `RECORD=1`
records their figures in `runs/signoff.csv`. Synthesis, layout stages and
views run at 6 threads whatever `THREADS` says, so that every level rebuilds
byte for byte. `make handoff-LEVEL` writes a level's GDS, LEF, Liberty of
each corner, netlist, parasitics, constraints by mode and power intent into
`build/LEVEL/views/`, named after the block it stands for (`ste_tile` or
`ste_trk`). The build folder `build/` may be a link to a cache folder.

The project needs these tools:

- `signoff`, the project's sign-off command, configured in `signoff/`;
- synthesis, place and route, simulation and equivalence tools, named with
  their versions and the steps they run in [tools/README.rst](tools/README.rst);
- OpenROAD and KLayout for pictures, checks and the GDS merge, Yosys, Python 3
  with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/`, `upf/` | RTL of the tile, the top and the macro models; power intent |
| `model/`, `tests/cases/`, `tb/` | reference model, vectors and testbenches |
| `constraints/` | constraints of both levels by mode, for each grade and the derivative |
| `flow/` | layout scripts by level and stage, hand-off views, make settings |
| `eco/` | patches of changes 1 to 3 and 5 to the RTL, model, vectors and testbench |
| `scripts/` | the project's own checks and reports |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations, locked limits, checksum lists, open items |
| `runs/` | run records and sign-off runs |
